// Correlator lane: one code delay, eight complex accumulators
//
// Each advancing cycle the lane adds the broadcast row, inverted for a -1
// chip and cleared for a 0 chip, into its eight complex accumulators and
// passes its chip on to the next lane. A zero chip holds the sums through the
// clock gate, except at the first position of a pass, which loads chip times
// operand. One cycle after the last position the sums are copied into the
// result registers, which the detector drains one bin at a time.
module acq_lane (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         advance,

    input  logic [191:0] broadcast,
    input  logic         row_active,
    input  logic         row_first,
    input  logic         row_last,
    input  logic [1:0]   chip_preload,
    input  logic [1:0]   chip_in,
    output logic [1:0]   chip_out,

    input  logic [2:0]   drain_bin,
    output logic [18:0]  drain_i,
    output logic [18:0]  drain_q
);

    logic         input_clk;
    logic         accumulate_clk;
    logic         result_clk;

    logic [1:0]   chip_next;
    logic [191:0] operand;
    logic [1:0]   chip;
    logic         active;
    logic [7:0]   first;
    logic         last;
    logic         copy;

    logic [15:0][18:0] accumulator;
    logic [15:0][18:0] accumulator_next;
    logic [15:0][18:0] result;

    // stage 4: operand and chip
    acq_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (advance & row_active),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    // The chip is applied as the operand is loaded, which keeps the chip
    // register's large fanout out of the accumulate loop. A -1 chip inverts
    // the operand here and adds the missing 1 as the adders' carry in.
    assign chip_next = row_first ? chip_preload : chip_in;

    always_ff @(posedge input_clk) begin
        operand <= (broadcast ^ {192{chip_next[1]}}) & {192{chip_next[0]}};
        chip <= chip_next;
    end

    assign chip_out = chip;

    // stage 4: row flags
    // Every lane loads the same flags, and flat synthesis would merge them
    // into one flop that drives all sixteen lanes. Keep holds a set in each
    // lane. First steers the base of every accumulator, so each bin has its
    // own copy, in its own block because synthesis trims equal bits of one
    // register.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            last <= 1'b0;
            copy <= 1'b0;
        end
        else if (advance) begin
            active <= row_active;
            last <= row_last;
            copy <= last & active;
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_first
        (* keep *)
        always_ff @(posedge clk) begin
            if (reset)
                first[b] <= 1'b0;
            else if (advance)
                first[b] <= row_first;
        end
    end

    // stage 5: accumulate
    // Chips are kept as {negative, nonzero}, so a zero chip leaves the gate
    // shut except at the first position, where the load must clear the sum.
    acq_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (advance & active & (chip[0] | first[0])),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    // Accumulator 2b holds I and 2b + 1 holds Q of bin b, matching the
    // order of the 12-bit values in the broadcast row.
    for (genvar j = 0; j < 16; j++) begin : g_accumulator
        logic [19:0] base;
        logic [19:0] addend;
        logic [19:0] sum;

        assign base = first[j / 2] ? 20'd0 : {accumulator[j][18], accumulator[j]};
        assign addend = {{8{operand[12 * j + 11]}}, operand[12 * j +: 12]};
        assign sum = base + addend + {19'd0, chip[1]};
        assign accumulator_next[j] = (sum[19] == sum[18]) ? sum[18:0] : {sum[19], {18{sum[18]}}};
    end

    always_ff @(posedge accumulate_clk) begin
        accumulator <= accumulator_next;
    end

    // result copy, one cycle after the last position
    acq_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (advance & copy),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        result <= accumulator;
    end

    // drain
    assign drain_i = result[{drain_bin, 1'b0}];
    assign drain_q = result[{drain_bin, 1'b1}];

endmodule
