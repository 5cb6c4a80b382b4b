// Configuration contexts of uwb_acq.
// Writes go to the shadow context, one field per address. A commit locks the
// shadow until the next flagged sample, where the whole shadow is copied into
// the active context and the search identifier steps. The close_* outputs are
// the search fields of the block that closes in this cycle. They come from the
// active context, or from the shadow when the closing sample is the swap itself.
module acq_contexts (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         word_write,
    input  logic         word_commit,
    input  logic [5:0]   word_address,
    input  logic [23:0]  word_value,
    input  logic         swap,

    output logic         commit_pending,
    output logic         search_active,
    output logic         config_error,
    output logic [6:0]   active_length,
    output logic [7:0]   active_symbols,
    output logic         start_length_one,
    output logic         start_symbols_one,
    output logic [23:0]  carrier_seed,
    output logic [15:0]  carrier_spacing,
    output logic [23:0]  start_seed,
    output logic [15:0]  start_spacing,
    output logic [253:0] close_code,
    output logic [6:0]   close_length,
    output logic [23:0]  close_lower,
    output logic [23:0]  close_upper,
    output logic [4:0]   close_shift,
    output logic [23:0]  close_bias,
    output logic         close_report_every,
    output logic [1:0]   close_search_id
);

    localparam logic [5:0] ADDRESS_SEED = 6'h00;
    localparam logic [5:0] ADDRESS_SPACING = 6'h01;
    localparam logic [5:0] ADDRESS_LENGTH = 6'h02;
    localparam logic [5:0] ADDRESS_SYMBOLS = 6'h03;
    localparam logic [5:0] ADDRESS_LOWER = 6'h04;
    localparam logic [5:0] ADDRESS_UPPER = 6'h05;
    localparam logic [5:0] ADDRESS_SHIFT = 6'h06;
    localparam logic [5:0] ADDRESS_BIAS = 6'h07;
    localparam logic [5:0] ADDRESS_REPORT = 6'h08;

    logic         field_valid;
    logic         write_accepted;
    logic         commit_accepted;
    logic         shadow_empty;
    logic [23:0]  shadow_data;
    logic [1:0]   search_id;

    logic [23:0]  shadow_seed;
    logic [15:0]  shadow_spacing;
    logic [6:0]   shadow_length;
    logic [7:0]   shadow_symbols;
    logic [23:0]  shadow_lower;
    logic [23:0]  shadow_upper;
    logic [4:0]   shadow_shift;
    logic [23:0]  shadow_bias;
    logic         shadow_report_every;
    logic [253:0] shadow_code;

    logic [23:0]  active_seed;
    logic [15:0]  active_spacing;
    logic [23:0]  active_lower;
    logic [23:0]  active_upper;
    logic [4:0]   active_shift;
    logic [23:0]  active_bias;
    logic         active_report_every;
    logic [253:0] active_code;

    logic         load_seed;
    logic         load_spacing;
    logic         load_lower;
    logic         load_upper;
    logic         load_bias;
    logic         seed_clk;
    logic         spacing_clk;
    logic         lower_clk;
    logic         upper_clk;
    logic         bias_clk;
    logic         active_clk;

    // write and commit decode
    assign field_valid = (word_address <= ADDRESS_REPORT) | (word_address[5:4] == 2'b01);
    assign shadow_empty = (shadow_length == 7'd0) | (shadow_symbols == 8'd0);
    assign write_accepted = word_write & ~commit_pending & field_valid;
    assign commit_accepted = word_commit & ~commit_pending & ~shadow_empty;
    assign config_error = (word_write & ~write_accepted) | (word_commit & ~commit_accepted);

    always_ff @(posedge clk) begin
        if (reset)
            commit_pending <= 1'b0;
        else if (commit_accepted)
            commit_pending <= 1'b1;
        else if (swap)
            commit_pending <= 1'b0;
    end

    // search identifier
    always_ff @(posedge clk) begin
        if (reset) begin
            search_active <= 1'b0;
            search_id <= 2'd0;
        end
        else if (swap) begin
            search_active <= 1'b1;
            search_id <= search_id + 2'd1;
        end
    end

    // shadow context
    // Every field loads from the same zero-forced value bus, so a reset clears
    // the whole shadow with one gate per bit of the bus.
    assign shadow_data = word_value & {24{~reset}};
    assign load_seed = reset | (write_accepted & (word_address == ADDRESS_SEED));
    assign load_spacing = reset | (write_accepted & (word_address == ADDRESS_SPACING));
    assign load_lower = reset | (write_accepted & (word_address == ADDRESS_LOWER));
    assign load_upper = reset | (write_accepted & (word_address == ADDRESS_UPPER));
    assign load_bias = reset | (write_accepted & (word_address == ADDRESS_BIAS));

    acq_clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (load_seed),
        .test_enable (scan_en),
        .gated_clk   (seed_clk)
    );

    acq_clock_gate u_spacing_gate (
        .clk         (clk),
        .enable      (load_spacing),
        .test_enable (scan_en),
        .gated_clk   (spacing_clk)
    );

    acq_clock_gate u_lower_gate (
        .clk         (clk),
        .enable      (load_lower),
        .test_enable (scan_en),
        .gated_clk   (lower_clk)
    );

    acq_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (load_upper),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
    );

    acq_clock_gate u_bias_gate (
        .clk         (clk),
        .enable      (load_bias),
        .test_enable (scan_en),
        .gated_clk   (bias_clk)
    );

    always_ff @(posedge seed_clk) begin
        shadow_seed <= shadow_data;
    end

    always_ff @(posedge spacing_clk) begin
        shadow_spacing <= shadow_data[15:0];
    end

    always_ff @(posedge lower_clk) begin
        shadow_lower <= shadow_data;
    end

    always_ff @(posedge upper_clk) begin
        shadow_upper <= shadow_data;
    end

    always_ff @(posedge bias_clk) begin
        shadow_bias <= shadow_data;
    end

    // narrow fields
    always_ff @(posedge clk) begin
        if (reset | (write_accepted & (word_address == ADDRESS_LENGTH)))
            shadow_length <= shadow_data[6:0];
        if (reset | (write_accepted & (word_address == ADDRESS_SYMBOLS)))
            shadow_symbols <= shadow_data[7:0];
        if (reset | (write_accepted & (word_address == ADDRESS_SHIFT)))
            shadow_shift <= shadow_data[4:0];
        if (reset | (write_accepted & (word_address == ADDRESS_REPORT)))
            shadow_report_every <= shadow_data[0];
    end

    // code, eight chips per address; chip 127 is never used and not kept
    for (genvar a = 0; a < 16; a++) begin : g_code
        localparam int LOW = 16 * a;
        localparam int HIGH = (a == 15) ? 253 : 16 * a + 15;

        logic               load_code;
        logic               code_clk;
        logic [HIGH-LOW:0]  code_word;

        assign load_code = reset | (write_accepted & (word_address == 6'h10 + 6'(a)));

        acq_clock_gate u_code_gate (
            .clk         (clk),
            .enable      (load_code),
            .test_enable (scan_en),
            .gated_clk   (code_clk)
        );

        always_ff @(posedge code_clk) begin
            code_word <= shadow_data[HIGH-LOW:0];
        end

        assign shadow_code[HIGH:LOW] = code_word;
    end

    // active context
    // No reset: nothing reads it before the first swap loads it.
    acq_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (swap),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
        active_seed <= shadow_seed;
        active_spacing <= shadow_spacing;
        active_length <= shadow_length;
        active_symbols <= shadow_symbols;
        active_lower <= shadow_lower;
        active_upper <= shadow_upper;
        active_shift <= shadow_shift;
        active_bias <= shadow_bias;
        active_report_every <= shadow_report_every;
        active_code <= shadow_code;
    end

    // settings of a block that starts with this sample
    assign start_length_one = swap ? (shadow_length == 7'd1) : (active_length == 7'd1);
    assign start_symbols_one = swap ? (shadow_symbols == 8'd1) : (active_symbols == 8'd1);
    assign start_seed = swap ? shadow_seed : active_seed;
    assign start_spacing = swap ? shadow_spacing : active_spacing;
    assign carrier_seed = active_seed;
    assign carrier_spacing = active_spacing;

    // search fields of a block that closes with this sample
    // A block can close at the swap only when it is one sample long (L = 1),
    // and then only chip 0 of its code is ever read, so the other chips skip
    // the shadow multiplexer.
    assign close_code = {active_code[253:2], swap ? shadow_code[1:0] : active_code[1:0]};
    assign close_length = swap ? shadow_length : active_length;
    assign close_lower = swap ? shadow_lower : active_lower;
    assign close_upper = swap ? shadow_upper : active_upper;
    assign close_shift = swap ? shadow_shift : active_shift;
    assign close_bias = swap ? shadow_bias : active_bias;
    assign close_report_every = swap ? shadow_report_every : active_report_every;
    assign close_search_id = search_id + {1'b0, swap};

endmodule
