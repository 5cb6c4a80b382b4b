// Stage-3 broadcast register: 12-bit operands of the eight bins, zero past L
module acq_broadcast (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         row_valid,
    input  logic         row_in_code,
    input  logic [255:0] read_data,
    output logic [191:0] broadcast
);

    logic         broadcast_clk;
    logic [191:0] operand;
    logic [63:0]  unused_low_bits;

    acq_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance & row_valid),
        .test_enable (scan_en),
        .gated_clk   (broadcast_clk)
    );

    // The read row holds I then Q of each bin in 16 bits; the operand keeps
    // the top 12 in the same order.
    for (genvar j = 0; j < 16; j++) begin : g_operand
        assign operand[12 * j +: 12] = read_data[16 * j + 4 +: 12];
        assign unused_low_bits[4 * j +: 4] = read_data[16 * j +: 4];
    end

    // rows at or above L may hold an older search's sums
    always_ff @(posedge broadcast_clk) begin
        if (row_in_code)
            broadcast <= operand;
        else
            broadcast <= '0;
    end

endmodule
