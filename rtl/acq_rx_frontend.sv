// Receive front end of uwb_acq.
// Every rx word is registered at the port and decoded in the next cycle, so the
// word at cycle t acts at the edge that ends t + 1. We apply the spacing rule,
// frame the samples into blocks (chip position and symbol of the next sample)
// and flag the block's last sample as closing. Dropped words are counted in a
// saturating counter that restarts when a report is written.
module acq_rx_frontend (
    input  logic        clk,
    input  logic        reset,

    input  logic        rx_valid,
    input  logic [31:0] rx_data,

    input  logic        commit_pending,
    input  logic        search_active,
    input  logic        config_error,
    input  logic [6:0]  active_length,
    input  logic [7:0]  active_symbols,
    input  logic        start_length_one,
    input  logic        start_symbols_one,
    input  logic        report_written,

    output logic        word_write,
    output logic        word_commit,
    output logic [5:0]  word_address,
    output logic [23:0] word_value,
    output logic        swap,
    output logic        sample_enter,
    output logic        sample_first,
    output logic [7:0]  sample_i,
    output logic [7:0]  sample_q,
    output logic [6:0]  sample_row,
    output logic        sample_symbol_zero,
    output logic        sample_row_wrap,
    output logic        closing,
    output logic [6:0]  error_count
);

    logic        word_valid;
    logic [31:0] word;
    logic        sample_word;
    logic        reserved_word;
    logic        spaced;
    logic        entered_last_cycle;
    logic        taken;
    logic        block_open;
    logic [6:0]  position;
    logic [7:0]  symbol;
    logic [7:0]  sample_symbol;
    logic        row_end;
    logic        symbol_end;
    logic        row_wrap;
    logic        block_end;
    logic        spacing_error;
    logic        framing_error;
    logic        word_error;

    // input register
    always_ff @(posedge clk) begin
        if (reset)
            word_valid <= 1'b0;
        else
            word_valid <= rx_valid;
    end

    always_ff @(posedge clk) begin
        word <= rx_data;
    end

    // word decode
    assign sample_word = word_valid & (word[31:30] == 2'd0);
    assign word_write = word_valid & (word[31:30] == 2'd1);
    assign word_commit = word_valid & (word[31:30] == 2'd2);
    assign reserved_word = word_valid & (word[31:30] == 2'd3);
    assign word_address = word[29:24];
    assign word_value = word[23:0];
    assign sample_first = word[29];
    assign sample_i = word[15:8];
    assign sample_q = word[7:0];

    // spacing
    // Only a sample that entered a block in the previous cycle drops this one,
    // so an ignored or misframed sample never causes a spacing error.
    assign spaced = sample_word & ~entered_last_cycle;
    assign spacing_error = sample_word & entered_last_cycle;

    always_ff @(posedge clk) begin
        if (reset)
            entered_last_cycle <= 1'b0;
        else
            entered_last_cycle <= sample_enter;
    end

    // swap and framing
    assign swap = spaced & sample_first & commit_pending;
    assign taken = spaced & (search_active | swap);
    assign sample_enter = taken & (sample_first | block_open);
    assign framing_error = taken & (sample_first ~^ block_open);

    assign row_end = position == active_length - 7'd1;
    assign symbol_end = symbol == active_symbols - 8'd1;
    assign sample_row = sample_first ? 7'd0 : position;
    assign sample_symbol = sample_first ? 8'd0 : symbol;
    assign sample_symbol_zero = sample_symbol == 8'd0;
    assign row_wrap = sample_first ? start_length_one : row_end;
    assign block_end = sample_first ? start_symbols_one : symbol_end;
    assign closing = sample_enter & row_wrap & block_end;
    assign sample_row_wrap = row_wrap;

    always_ff @(posedge clk) begin
        if (reset)
            block_open <= 1'b0;
        else if (sample_enter)
            block_open <= ~closing;
    end

    // position and symbol of the next sample
    always_ff @(posedge clk) begin
        if (sample_enter) begin
            if (row_wrap) begin
                position <= 7'd0;
                symbol <= sample_symbol + 8'd1;
            end
            else begin
                position <= sample_row + 7'd1;
                symbol <= sample_symbol;
            end
        end
    end

    // protocol error counter
    assign word_error = reserved_word | config_error | spacing_error | framing_error;

    always_ff @(posedge clk) begin
        if (reset)
            error_count <= 7'd0;
        else if (report_written)
            error_count <= {6'd0, word_error};
        else if (word_error & ~&error_count)
            error_count <= error_count + 7'd1;
    end

endmodule
