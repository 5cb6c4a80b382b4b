// Self-checking top-level testbench of uwb_acq
`timescale 1ns/1ps

module uwb_acq_tb;

    localparam int FIXED_LATENCY = 178;
    localparam int PASS_CYCLES = 128;
    localparam int WATCHDOG_MARGIN = 2000;
    localparam int PRINT_LIMIT = 20;

    typedef struct {
        int         delay;
        int         bin;
        bit [31:0]  statistic;
        bit [15:0]  status;
        int         t_last;
        int         t_report;
    } report_t;

    // ports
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

    // run settings
    string   test_name;
    string   case_name;
    string   case_folder;
    realtime period_ns = 0.889;
    int      period_ps = 0;
    int      seed = 0;
    bit      verbose = 1'b0;

    // stimulus and expected reports
    bit [31:0] word_at [int];
    bit        reset_level_from [int];
    bit        ready_level_from [int];
    int        last_cycle = -1;
    report_t   expected [$];

    // per-cycle record
    bit reset_level [];
    bit internal_reset [];
    bit valid_seen [];
    bit ready_driven [];
    int judge_from = -1;

    // results
    int    failures = 0;
    string first_failure = "";
    int    reports_taken = 0;
    int    pass_measured = 0;
    int    pass_worst = PASS_CYCLES;
    int    grid_measured = 0;
    int    grid_longest = 0;
    bit    run_done = 1'b0;

    // report being offered
    int        offer_start = -1;
    bit        timing_failed = 1'b0;
    bit        offer_held = 1'b0;
    bit [6:0]  held_delay = '0;
    bit [2:0]  held_bin = '0;
    bit [31:0] held_statistic = '0;
    bit [15:0] held_status = '0;

    // feedthrough record
    bit [159:0] feed_history [4] = '{default: '0};
    bit [159:0] feed_out_previous = '0;
    bit [159:0] rise_seen = '0;
    bit [159:0] fall_seen = '0;
    int         feed_mismatches = 0;

    // context decode, for code length per block
    bit [6:0] shadow_length = '0;
    bit [7:0] shadow_symbols = '0;
    bit [6:0] active_length = '0;
    bit       shadow_locked = 1'b0;
    bit       search_active = 1'b0;
    bit       sample_last_cycle = 1'b0;
    int       block_start_cycle [$];
    int       block_start_length [$];

    function automatic string strip(string line);
        int last = line.len() - 1;

        while (last >= 0 && (line[last] == "\n" || line[last] == "\r"))
            last--;
        return line.substr(0, last);
    endfunction

    function automatic void fail(string message);
        if (failures == 0)
            first_failure = message;
        failures++;
        if (failures <= PRINT_LIMIT)
            $display("FAIL: %s", message);
    endfunction

    // clock
    initial begin
        wait (period_ps > 0);
        forever begin
            #((period_ps / 2) * 1ps) clk = 1'b0;
            #((period_ps - period_ps / 2) * 1ps) clk = 1'b1;
        end
    end

    // stimulus file
    function automatic bit load_stimulus(string path);
        int    file;
        int    count;
        int    cycle;
        int    value;
        string line;
        string kind;

        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return 1'b0;
        end
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "%s", kind) != 1 || kind[0] == "#")
                continue;
            case (kind)
                "L": begin
                    count = $sscanf(line, "L %d %d", cycle, value);
                    reset_level_from[cycle] = value[0];
                end
                "W": begin
                    count = $sscanf(line, "W %d %h", cycle, value);
                    word_at[cycle] = value;
                end
                "R": begin
                    count = $sscanf(line, "R %d %d", cycle, value);
                    ready_level_from[cycle] = value[0];
                end
                "E": begin
                    count = $sscanf(line, "E %d", cycle) + 1;
                    last_cycle = cycle;
                end
                default: count = 0;
            endcase
            if (count != 2)
                fail($sformatf("%s: unreadable line '%s'", path, strip(line)));
        end
        $fclose(file);
        if (last_cycle < 0)
            fail($sformatf("%s has no E line", path));
        return last_cycle >= 0;
    endfunction

    // expected reports
    function automatic bit load_expected(string path);
        int      file;
        string   line;
        string   kind;
        report_t report;

        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot open %s", path));
            return 1'b0;
        end
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "%s", kind) != 1 || kind[0] == "#")
                continue;
            if ($sscanf(line, "P %d %d %h %h %d %d", report.delay, report.bin, report.statistic,
                        report.status, report.t_last, report.t_report) != 6) begin
                fail($sformatf("%s: unreadable line '%s'", path, strip(line)));
                continue;
            end
            if (report.t_report < 0)
                fail($sformatf("%s: report %0d is written into a non-empty queue", path, expected.size()));
            expected.push_back(report);
        end
        $fclose(file);
        return 1'b1;
    endfunction

    // reset windows from the rst_n levels
    // The internal reset acts at the edges ending t0 + 2 to t1 + 1 (rst_n first low in t0, first high
    // again in t1), so report_valid is 0 in cycles t0 + 2 to t1 + 2.
    function automatic void plan_cycles();
        bit level = 1'b1;
        int low_from = -1;

        reset_level = new[last_cycle + 1];
        internal_reset = new[last_cycle + 4];
        valid_seen = new[last_cycle + 1];
        ready_driven = new[last_cycle + 1];
        foreach (internal_reset[c])
            internal_reset[c] = 1'b0;
        foreach (valid_seen[c]) begin
            valid_seen[c] = 1'b0;
            ready_driven[c] = 1'b0;
        end
        for (int c = 0; c <= last_cycle; c++) begin
            if (reset_level_from.exists(c))
                level = reset_level_from[c];
            reset_level[c] = level;
            if (!level && (c == 0 || reset_level[c - 1]))
                low_from = c;
            if (!level && judge_from < 0)
                judge_from = c + 3;
            if (low_from >= 0 && c >= low_from + 2)
                internal_reset[c] = 1'b1;
            if (level && c > 0 && !reset_level[c - 1]) begin
                for (int r = c; r <= c + 2 && r <= last_cycle + 3; r++)
                    if (r >= low_from + 2)
                        internal_reset[r] = 1'b1;
                low_from = -1;
            end
        end
        if (judge_from < 0)
            fail("rst_n is never asserted");
    endfunction

    function automatic int ceil_passes(int length);
        return (length + 15) / 16;
    endfunction

    // context decode
    // Only what sets the code length of a block is followed: writes to length and symbols, the commit lock
    // and the swap at a flagged sample.
    function automatic void decode_word(int cycle, bit valid, bit [31:0] word);
        bit sample_taken = 1'b0;

        if (internal_reset[cycle]) begin
            shadow_length = '0;
            shadow_symbols = '0;
            active_length = '0;
            shadow_locked = 1'b0;
            search_active = 1'b0;
            sample_last_cycle = 1'b0;
            return;
        end
        if (valid) begin
            case (word[31:30])
                2'd0: begin
                    if (!sample_last_cycle) begin
                        sample_taken = 1'b1;
                        if (word[29] && shadow_locked) begin
                            active_length = shadow_length;
                            shadow_locked = 1'b0;
                            search_active = 1'b1;
                        end
                        if (word[29] && search_active) begin
                            block_start_cycle.push_back(cycle);
                            block_start_length.push_back(int'(active_length));
                        end
                    end
                end
                2'd1: begin
                    if (!shadow_locked && word[29:24] == 6'h02)
                        shadow_length = word[6:0];
                    if (!shadow_locked && word[29:24] == 6'h03)
                        shadow_symbols = word[7:0];
                end
                2'd2: begin
                    if (!shadow_locked && shadow_length != 0 && shadow_symbols != 0)
                        shadow_locked = 1'b1;
                end
                default: ;
            endcase
        end
        sample_last_cycle = sample_taken;
    endfunction

    function automatic int length_of_block(int t_last);
        int length = 0;

        foreach (block_start_cycle[i])
            if (block_start_cycle[i] <= t_last)
                length = block_start_length[i];
        return length;
    endfunction

    // drive one cycle
    bit level_ready = 1'b0;

    task automatic drive(int cycle);
        bit [159:0] feed;

        rst_n = reset_level[cycle];

        if (word_at.exists(cycle)) begin
            rx_valid = 1'b1;
            rx_data = word_at[cycle];
        end else begin
            rx_valid = 1'b0;
            rx_data = $urandom;
        end
        decode_word(cycle, rx_valid, rx_data);

        if (ready_level_from.exists(cycle))
            level_ready = ready_level_from[cycle];
        report_ready = level_ready;
        ready_driven[cycle] = level_ready;

        // every bit rises in cycles 1 and 3 and falls in cycle 2 of the feedthrough run
        for (int i = 0; i < 5; i++)
            feed[32 * i +: 32] = $urandom;
        if (test_name == "feedthrough" && cycle < 4)
            feed = cycle[0] ? '1 : '0;
        feedthrough_in = feed;
        feed_history[3] = feed_history[2];
        feed_history[2] = feed_history[1];
        feed_history[1] = feed_history[0];
        feed_history[0] = feed;

        scan_en = 1'b0;
        scan_in = $urandom;
    endtask

    // feedthrough check
    function automatic void check_feedthrough(int cycle);
        bit [159:0] sent;
        bit [159:0] older;

        if (cycle < 2)
            return;
        sent = feed_history[2];
        older = feed_history[3];
        if ($isunknown(feedthrough_out) || feedthrough_out !== sent) begin
            feed_mismatches++;
            fail($sformatf("cycle %0d: feedthrough_out %h, expected %h from cycle %0d",
                           cycle, feedthrough_out, sent, cycle - 2));
        end else if (cycle >= 3) begin
            rise_seen |= feedthrough_out & ~feed_out_previous & sent & ~older;
            fall_seen |= ~feedthrough_out & feed_out_previous & ~sent & older;
        end
        feed_out_previous = feedthrough_out;
    endfunction

    // stalled cycles from the ports: advance(t) is 0 when report_valid(t - 1) and not report_ready(t - 2)
    function automatic int stalled_cycles(int first, int last);
        int stalls = 0;

        for (int t = first; t <= last; t++)
            if (t >= 2 && valid_seen[t - 1] && !ready_driven[t - 2])
                stalls++;
        return stalls;
    endfunction

    // pass and grid lengths of a report written into an empty queue
    function automatic void measure(int index, int t_last, bit [15:0] status, int offered);
        int stalls;
        int cycles;
        int passes;
        int length;
        int length_up;
        int code_length;

        stalls = stalled_cycles(t_last + 2, offered - 1);
        cycles = offered - t_last - FIXED_LATENCY - stalls;
        passes = int'(status[8:5]);
        if (passes == 0) begin
            fail($sformatf("cycle %0d: report %0d carries 0 passes run", offered, index));
            return;
        end
        length = cycles / passes;
        length_up = (cycles + passes - 1) / passes;
        if (length_up - PASS_CYCLES > PASS_CYCLES - length)
            length = length_up;
        if (length != PASS_CYCLES || cycles % passes != 0)
            fail($sformatf("cycle %0d: report %0d gives %0d cycles for %0d passes (%0d stalled), not %0d a pass",
                           offered, index, cycles, passes, stalls, PASS_CYCLES));
        if ((length - PASS_CYCLES) * (length - PASS_CYCLES) > (pass_worst - PASS_CYCLES) * (pass_worst - PASS_CYCLES))
            pass_worst = length;
        pass_measured++;
        if (verbose)
            $display("report %0d: t_last %0d, offered %0d, %0d stalled, %0d passes, %0d cycles", index, t_last,
                     offered, stalls, passes, cycles);

        code_length = length_of_block(t_last);
        if (code_length > 0 && passes == ceil_passes(code_length)) begin
            grid_measured++;
            if (cycles > grid_longest)
                grid_longest = cycles;
        end
    endfunction

    // report check
    function automatic void check_report(int cycle);
        report_t want;
        bit      valid;

        if (cycle < judge_from)
            return;

        if ($isunknown(report_valid)) begin
            fail($sformatf("cycle %0d: report_valid is unknown", cycle));
            valid = 1'b0;
        end else begin
            valid = report_valid;
        end
        valid_seen[cycle] = valid;

        if (internal_reset[cycle]) begin
            if (valid)
                fail($sformatf("cycle %0d: report_valid is 1 during reset", cycle));
            offer_start = -1;
            offer_held = 1'b0;
            return;
        end

        // a report once offered stays, unchanged, until taken
        if (offer_held) begin
            if (!valid)
                fail($sformatf("cycle %0d: report_valid fell before the report was taken", cycle));
            else if (report_delay !== held_delay || report_bin !== held_bin ||
                     report_statistic !== held_statistic || report_status !== held_status)
                fail($sformatf("cycle %0d: offered report changed before it was taken", cycle));
        end
        if (!valid) begin
            offer_start = -1;
            offer_held = 1'b0;
        end else if (offer_start < 0) begin
            offer_start = cycle;
        end

        // The queue has one entry, so a report may only be written at an edge where none is offered.
        foreach (expected[i]) begin
            if (expected[i].t_report > cycle + 1)
                break;
            if (expected[i].t_report == cycle + 1 && valid)
                fail($sformatf("cycle %0d: report %0d is written at the edge that ends this cycle while report %0d is offered",
                               cycle, reports_taken + i, reports_taken));
        end

        // the next report is due in this cycle
        if (expected.size() > 0 && expected[0].t_report == cycle && offer_start != cycle && !timing_failed) begin
            timing_failed = 1'b1;
            if (valid)
                fail($sformatf("cycle %0d: report %0d due from this cycle, but offered since cycle %0d",
                               cycle, reports_taken, offer_start));
            else
                fail($sformatf("cycle %0d: report %0d due from this cycle (delay %0d bin %0d statistic %08h status %04h), but report_valid is 0",
                               cycle, reports_taken, expected[0].delay, expected[0].bin, expected[0].statistic,
                               expected[0].status));
        end
        if (!valid)
            return;
        if ($isunknown({report_delay, report_bin, report_statistic, report_status}))
            fail($sformatf("cycle %0d: offered report has unknown bits", cycle));
        held_delay = report_delay;
        held_bin = report_bin;
        held_statistic = report_statistic;
        held_status = report_status;
        offer_held = !report_ready;
        if (!report_ready)
            return;

        // taken at the edge that ends this cycle
        if (expected.size() == 0) begin
            fail($sformatf("cycle %0d: extra report delay %0d bin %0d statistic %08h status %04h",
                           cycle, report_delay, report_bin, report_statistic, report_status));
        end else begin
            want = expected.pop_front();
            if (report_delay !== want.delay[6:0] || report_bin !== want.bin[2:0] ||
                report_statistic !== want.statistic || report_status !== want.status)
                fail($sformatf("cycle %0d: report %0d expected delay %0d bin %0d statistic %08h status %04h, got delay %0d bin %0d statistic %08h status %04h",
                               cycle, reports_taken, want.delay, want.bin, want.statistic, want.status,
                               report_delay, report_bin, report_statistic, report_status));
            if (want.t_report >= 0 && offer_start != want.t_report && !timing_failed)
                fail($sformatf("cycle %0d: report %0d first offered in cycle %0d, expected %0d",
                               cycle, reports_taken, offer_start, want.t_report));
            if (want.t_report >= 0)
                measure(reports_taken, want.t_last, report_status, offer_start);
        end
        reports_taken++;
        offer_start = -1;
        timing_failed = 1'b0;
    endfunction

    // main sequence
    initial begin
        bit loaded;

        void'($value$plusargs("period_ns=%f", period_ns));
        period_ps = int'(period_ns * 1000.0);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("case=%s", case_name))
            case_name = test_name;
        if (!$value$plusargs("cases=%s", case_folder))
            case_folder = "tests/cases";
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        verbose = $test$plusargs("verbose");

        loaded = load_stimulus({case_folder, "/", case_name, ".in"});
        loaded = load_expected({case_folder, "/", case_name, ".out"}) && loaded;
        if (!loaded) begin
            finish_run();
        end else begin
            plan_cycles();
            $display("run %s: %0d cycles, %0d words, %0d reports expected", test_name, last_cycle + 1,
                     word_at.size(), expected.size());

            for (int cycle = 0; cycle <= last_cycle; cycle++) begin
                #((period_ps / 8) * 1ps);
                drive(cycle);
                @(negedge clk);
                check_report(cycle);
                check_feedthrough(cycle);
                @(posedge clk);
            end
            finish_run();
        end
    end

    // watchdog
    initial begin
        realtime limit;

        wait (last_cycle >= 0);
        limit = real'(last_cycle + WATCHDOG_MARGIN) * period_ps * 1ps;
        #(limit);
        if (!run_done) begin
            fail($sformatf("watchdog: run passed cycle %0d", last_cycle + WATCHDOG_MARGIN));
            finish_run();
        end
    end

    // results
    task automatic finish_run();
        if (run_done)
            return;
        run_done = 1'b1;

        foreach (expected[i])
            fail($sformatf("report %0d missing: delay %0d bin %0d statistic %08h status %04h t_last %0d",
                           reports_taken + i, expected[i].delay, expected[i].bin, expected[i].statistic,
                           expected[i].status, expected[i].t_last));

        $display("%0d reports taken, %0d measured for pass length, %0d full grids", reports_taken,
                 pass_measured, grid_measured);
        if (pass_measured > 0)
            $display("FIGURE pass_cycles %0d", pass_worst);
        if (test_name == "workload") begin
            if (grid_measured > 0)
                $display("FIGURE grid_cycles %0d", grid_longest);
            else
                fail("workload has no full grid whose report went into an empty queue");
        end
        if (test_name == "feedthrough") begin
            if (feed_mismatches == 0 && rise_seen == '1 && fall_seen == '1)
                $display("FIGURE feedthrough_latency 2");
            else
                fail($sformatf("feedthrough latency not shown: %0d mismatches, %0d bits rose and %0d fell two cycles later",
                               feed_mismatches, $countones(rise_seen), $countones(fall_seen)));
        end

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d failures, first: %s", failures, first_failure);
            $display("BENCH FAIL");
            $error("%s", first_failure);
        end
        $finish;
    endtask

endmodule
