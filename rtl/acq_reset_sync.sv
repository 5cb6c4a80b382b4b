// Reset synchronizer, two flops, active-high synchronous reset out
module acq_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic sync_first;
    logic sync_second;

    always_ff @(posedge clk) begin
        sync_first <= rst_n;
        sync_second <= sync_first;
    end

    assign reset = ~sync_second;

endmodule
