// Four-state run of uwb_acq for Icarus: no control output may be unknown once the reset has acted
`timescale 1ns/1ps

module fourstate_tb;

    localparam int PRINT_LIMIT = 10;

    logic         clk = 1'b1;
    logic         rst_n = 1'b0;
    logic         rx_valid = 1'b0;
    logic [31:0]  rx_data = '0;
    logic         report_valid;
    logic         report_ready = 1'b0;
    logic [6:0]   report_delay;
    logic [2:0]   report_bin;
    logic [31:0]  report_statistic;
    logic [15:0]  report_status;
    logic [159:0] feedthrough_in = '0;
    logic [159:0] feedthrough_out;
    logic         scan_en = 1'b0;
    logic [31:0]  scan_in = '0;
    logic [31:0]  scan_out;

    uwb_acq dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .rx_valid         (rx_valid),
        .rx_data          (rx_data),
        .report_valid     (report_valid),
        .report_ready     (report_ready),
        .report_delay     (report_delay),
        .report_bin       (report_bin),
        .report_statistic (report_statistic),
        .report_status    (report_status),
        .feedthrough_in   (feedthrough_in),
        .feedthrough_out  (feedthrough_out),
        .scan_en          (scan_en),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    always #5 clk = ~clk;

    string  case_path;
    integer stimulus;
    integer expected_file;
    integer status;
    string  line;
    string  kind;
    integer event_cycle;
    integer event_value;
    bit     event_pending;
    integer last_cycle = -1;
    integer reset_from = -1;
    integer reports_expected = 0;
    integer reports_taken = 0;
    integer misses = 0;
    integer cycle;

    // next event line of the stimulus, skipping comments
    task automatic next_event();
        event_pending = 1'b0;
        while (!event_pending && $fgets(line, stimulus) > 0) begin
            status = $sscanf(line, "%s %d %h", kind, event_cycle, event_value);
            if (status >= 2 && kind != "#")
                event_pending = 1'b1;
        end
    endtask

    task automatic miss(string message);
        if (misses < PRINT_LIMIT)
            $display("cycle %0d: %s", cycle, message);
        misses = misses + 1;
    endtask

    // unknown bits, judged in the middle of each cycle
    // The internal reset first acts at the edge that ends cycle t + 2, with rst_n first low in cycle t.
    // The report fields are datapath flops without reset, so they are judged only while a report is offered.
    always @(negedge clk) begin
        if (reset_from >= 0 && cycle >= reset_from + 3) begin
            if ($isunknown(report_valid))
                miss($sformatf("report_valid is %b", report_valid));
            else if (report_valid && $isunknown({report_delay, report_bin, report_status}))
                miss($sformatf("report offered with delay %b bin %b status %b", report_delay, report_bin,
                               report_status));
            if ($isunknown(scan_out))
                miss($sformatf("scan_out is %b", scan_out));
        end
        if (cycle >= 2 && $isunknown(feedthrough_out))
            miss($sformatf("feedthrough_out is %h", feedthrough_out));
        if (report_valid === 1'b1 && report_ready === 1'b1)
            reports_taken = reports_taken + 1;
    end

    initial begin
        if (!$value$plusargs("case=%s", case_path))
            case_path = "tests/cases/small";
        stimulus = $fopen({case_path, ".in"}, "r");
        expected_file = $fopen({case_path, ".out"}, "r");
        if (stimulus == 0 || expected_file == 0) begin
            $display("FOURSTATE FAIL: cannot open %s.in and .out", case_path);
            $fatal(1);
        end
        while ($fgets(line, expected_file) > 0)
            if (line.len() > 1 && line.substr(0, 1) == "P ")
                reports_expected = reports_expected + 1;
        $fclose(expected_file);

        next_event();
        for (cycle = 0; last_cycle < 0 || cycle <= last_cycle; cycle = cycle + 1) begin
            #1;
            rx_valid = 1'b0;
            rx_data = $random;
            feedthrough_in = {$random, $random, $random, $random, $random};
            scan_in = $random;
            while (event_pending && event_cycle == cycle) begin
                if (kind == "L") begin
                    rst_n = event_value[0];
                    if (!rst_n && reset_from < 0)
                        reset_from = cycle;
                end
                else if (kind == "R") begin
                    report_ready = event_value[0];
                end
                else if (kind == "W") begin
                    rx_valid = 1'b1;
                    rx_data = event_value;
                end
                else if (kind == "E") begin
                    last_cycle = cycle;
                end
                next_event();
            end
            if (last_cycle < 0 && !event_pending) begin
                $display("FOURSTATE FAIL: %s.in has no E line", case_path);
                $fatal(1);
            end
            @(posedge clk);
        end
        $fclose(stimulus);

        if (reset_from < 0)
            miss("rst_n is never asserted");
        if (reports_taken != reports_expected)
            miss($sformatf("%0d reports taken, %0d expected", reports_taken, reports_expected));
        if (misses > 0) begin
            $display("FOURSTATE FAIL: %0d misses in %0d cycles of %s", misses, last_cycle + 1, case_path);
            $fatal(1);
        end
        $display("FOURSTATE PASS: %0d cycles of %s, %0d reports, no unknown control output",
                 last_cycle + 1, case_path, reports_taken);
        $finish;
    end

endmodule
