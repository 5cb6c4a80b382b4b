// One-entry report queue; the entry drives the report ports from flops
//
// A report is written only into an empty queue. Reports are at least 144
// advancing cycles apart, and a report that is not taken stops the search
// within two cycles, so a second entry would never be filled. The testbench
// asserts this at every report it expects.
module acq_report_queue (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        write,
    input  logic [6:0]  write_delay,
    input  logic [2:0]  write_bin,
    input  logic [31:0] write_statistic,
    input  logic [15:0] write_status,

    output logic        report_valid,
    input  logic        report_ready,
    output logic [6:0]  report_delay,
    output logic [2:0]  report_bin,
    output logic [31:0] report_statistic,
    output logic [15:0] report_status,

    output logic        ready_registered
);

    logic taken;
    logic holding;
    logic entry_clk;

    // The reset synchronizer's output masks the entry at once, so that no
    // report is offered in the cycle before the queue is emptied.
    assign report_valid = holding & ~reset;
    assign taken = report_valid & report_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            holding <= 1'b0;
            ready_registered <= 1'b0;
        end
        else begin
            holding <= write | (holding & ~taken);
            ready_registered <= report_ready;
        end
    end

    acq_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        report_delay <= write_delay;
        report_bin <= write_bin;
        report_statistic <= write_statistic;
        report_status <= write_status;
    end

endmodule
