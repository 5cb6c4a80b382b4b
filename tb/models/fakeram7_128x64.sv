// Simulation model of the coherent buffer macro; a write replaces the word
module fakeram7_128x64 (
    output logic [63:0] rd_out,
    input  logic [6:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:127];

    // an unknown address or write enable corrupts the whole array
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (int j = 0; j < 128; j++)
                    mem[j] <= 'x;
            end
            else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end
        else begin
            rd_out <= 'x;
        end
    end

endmodule
