// Two-entry report queue; the head drives the report ports from flops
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

    logic        taken;
    logic        head_valid;
    logic        second_valid;
    logic [6:0]  second_delay;
    logic [2:0]  second_bin;
    logic [31:0] second_statistic;
    logic [15:0] second_status;
    logic        head_from_write;
    logic        head_from_second;
    logic        second_from_write;
    logic        head_clk;
    logic        second_clk;

    // The reset synchronizer's output masks the head at once, so that no report
    // is offered in the cycle before the queue is emptied.
    assign report_valid = head_valid & ~reset;
    assign taken = report_valid & report_ready;

    // A write lands in the head when the head is empty or leaves with nothing
    // behind it, and in the second entry otherwise.
    assign head_from_second = taken & second_valid;
    assign head_from_write = write & (~head_valid | (taken & ~second_valid));
    assign second_from_write = write & head_valid & ~(taken & ~second_valid);

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
            second_valid <= 1'b0;
            ready_registered <= 1'b0;
        end
        else begin
            head_valid <= head_from_second | head_from_write | (head_valid & ~taken);
            second_valid <= second_from_write | (second_valid & ~taken);
            ready_registered <= report_ready;
        end
    end

    acq_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_from_second | head_from_write),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (head_from_second) begin
            report_delay <= second_delay;
            report_bin <= second_bin;
            report_statistic <= second_statistic;
            report_status <= second_status;
        end
        else begin
            report_delay <= write_delay;
            report_bin <= write_bin;
            report_statistic <= write_statistic;
            report_status <= write_status;
        end
    end

    acq_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_from_write),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_delay <= write_delay;
        second_bin <= write_bin;
        second_statistic <= write_statistic;
        second_status <= write_status;
    end

endmodule
