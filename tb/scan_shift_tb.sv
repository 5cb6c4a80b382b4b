// Scan shift through every chain of the uwb_acq netlist, with scan_en held high
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 32;
    localparam int EXTRA_CYCLES = 32;
    localparam int MINIMUM_MATCH = 32;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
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
    logic         scan_en = 1'b1;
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

    // 100 MHz shift clock
    always #5 clk = ~clk;

    int length [CHAINS];
    bit inverted [CHAINS];
    int flops = -1;
    int cycles;
    bit sent [CHAINS][];
    bit seen [CHAINS][];

    // table written by the chain trace: "flops N", then "chain length inverted"
    function automatic bit read_chains(string path);
        int    file;
        int    chain;
        int    chain_length;
        int    chain_inverted;
        int    count;
        bit    ok = 1'b1;
        string line;

        foreach (length[i])
            length[i] = -2;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("cannot open %s", path);
            return 1'b0;
        end
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "flops %d", count) == 1) begin
                flops = count;
            end else if ($sscanf(line, "%d %d %d", chain, chain_length, chain_inverted) == 3
                         && chain >= 0 && chain < CHAINS) begin
                length[chain] = chain_length;
                inverted[chain] = chain_inverted[0];
            end
        end
        $fclose(file);
        foreach (length[i])
            if (length[i] == -2) begin
                $display("chain %0d is missing from %s", i, path);
                ok = 1'b0;
            end
        return ok && flops >= 0;
    endfunction

    // first number of cycles after which the output repeats the input, of either polarity
    function automatic int lag_seen(int chain, output bit polarity);
        for (int lag = 0; lag + MINIMUM_MATCH <= cycles; lag++)
            for (int flip = 0; flip < 2; flip++) begin
                bit match = 1'b1;

                for (int t = lag; t < cycles && match; t++)
                    match = seen[chain][t] == (sent[chain][t - lag] ^ flip[0]);
                if (match) begin
                    polarity = flip[0];
                    return lag;
                end
            end
        return -1;
    endfunction

    initial begin
        string path;
        int    longest = 0;
        int    stitched = 0;
        int    failures = 0;

        if (!$value$plusargs("chains=%s", path))
            path = "build/checks/scan/chains.txt";
        if (!read_chains(path)) begin
            $display("SCAN FAIL: chain table %s unreadable", path);
            $fatal(1);
        end
        foreach (length[i]) begin
            if (length[i] > longest)
                longest = length[i];
            stitched += length[i] > 0 ? length[i] : 0;
        end

        // every chain is filled, then read out completely
        cycles = 2 * longest + EXTRA_CYCLES;
        foreach (sent[i]) begin
            sent[i] = new[cycles];
            seen[i] = new[cycles];
            foreach (sent[i][t])
                sent[i][t] = 1'($urandom);
        end

        @(posedge clk);
        for (int t = 0; t < cycles; t++) begin
            #2;
            foreach (sent[i])
                scan_in[i] = sent[i][t];
            #6;
            foreach (seen[i])
                seen[i][t] = scan_out[i];
            @(posedge clk);
        end

        for (int i = 0; i < CHAINS; i++) begin
            int    errors;
            int    lag;
            bit    polarity;
            string kind;

            errors = 0;
            if (length[i] < 0) begin
                $display("chain %2d: not traced, FAIL", i);
                failures++;
                continue;
            end
            for (int t = length[i]; t < cycles; t++)
                if (seen[i][t] != (sent[i][t - length[i]] ^ inverted[i]))
                    errors++;
            if (errors == 0) begin
                kind = inverted[i] ? "inverting" : "not inverting";
                $display("chain %2d: %4d flops, %s, PASS", i, length[i], kind);
            end else begin
                lag = lag_seen(i, polarity);
                if (lag < 0)
                    $display("chain %2d: %4d flops, %0d of %0d bits wrong, the pattern never comes out, FAIL", i,
                             length[i], errors, cycles - length[i]);
                else begin
                    kind = polarity ? "inverted" : "as sent";
                    $display("chain %2d: %4d flops, %0d of %0d bits wrong, the pattern comes out %s after %0d cycles, FAIL",
                             i, length[i], errors, cycles - length[i], kind, lag);
                end
                failures++;
            end
        end

        if (stitched != flops) begin
            $display("chains hold %0d of the %0d scan flops", stitched, flops);
            failures++;
        end
        if (failures > 0) begin
            $display("SCAN FAIL: %0d misses over %0d chains, %0d cycles shifted", failures, CHAINS, cycles);
            $fatal(1);
        end
        $display("SCAN PASS: %0d chains, %0d flops, longest %0d, %0d cycles shifted", CHAINS, stitched, longest, cycles);
        $finish;
    end

endmodule
