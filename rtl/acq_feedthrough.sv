// Channel-estimate feedthrough, two flop stages, no reset
module acq_feedthrough (
    input  logic         clk,
    input  logic [159:0] din,
    output logic [159:0] dout
);

    logic [159:0] stage_one;
    logic [159:0] stage_two;

    always_ff @(posedge clk) begin
        stage_one <= din;
        stage_two <= stage_one;
    end

    assign dout = stage_two;

endmodule
