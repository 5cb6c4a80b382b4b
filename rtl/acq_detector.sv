// Detector: drain, energy, statistic update, alive flags and decisions
//
// Six cycles after a pass's last address the lanes hold its sums, and we
// drain them one cell a cycle in lane then bin order through an eight-stage
// pipeline: energy, shift and bias, then the read-modify-write of the
// statistic word that holds four bins of a delay. The pass's alive flag, and
// for the last pass of a grid its decision and report, take effect 287
// advancing cycles after the pass's first address, which is where the
// controller's pending window for that pass closes.
module acq_detector #(
    parameter int LANES     = 16,
    parameter int PASSES    = (126 + LANES) / LANES,
    parameter int PASS_BITS = $clog2(PASSES)
) (
    input  logic                   clk,
    input  logic                   reset,
    input  logic                   scan_en,
    input  logic                   advance,

    input  logic                   pass_done,
    input  logic [PASS_BITS-1:0]   pass_index,
    input  logic                   pass_first,
    input  logic                   pass_last,
    input  logic [3:0]             passes_run,

    input  logic                   grid_request,
    input  logic [6:0]             field_length,
    input  logic [31:0]            field_lower,
    input  logic [31:0]            field_upper,
    input  logic [4:0]             field_shift,
    input  logic [23:0]            field_bias,
    input  logic                   field_report_every,
    input  logic                   field_first,
    input  logic [1:0]             field_search_id,

    output logic [2:0]             drain_bin,
    input  logic [LANES-1:0][18:0] lane_i,
    input  logic [LANES-1:0][18:0] lane_q,

    output logic [PASSES-1:0]      alive,
    output logic                   search_end,
    output logic [1:0]             search_end_id,
    output logic                   ended_valid,
    output logic [1:0]             ended_id,

    output logic                   report_write,
    output logic [6:0]             report_delay,
    output logic [2:0]             report_bin,
    output logic [31:0]            report_statistic,
    output logic [1:0]             report_outcome,
    output logic [1:0]             report_search_id,
    output logic [3:0]             report_passes
);

    localparam int CELLS     = 8 * LANES;
    localparam int LANE_BITS = $clog2(LANES);
    localparam int TAIL_WAIT = 146 - CELLS;
    localparam int TAIL_BITS = $clog2(TAIL_WAIT + 1);

    // grid fields
    logic [6:0]            grid_length;
    logic [31:0]           grid_lower;
    logic [31:0]           grid_upper;
    logic [4:0]            grid_shift;
    logic [23:0]           grid_bias;
    logic                  grid_report_every;
    logic                  grid_fresh;
    logic [1:0]            grid_search_id;
    logic                  grid_cancel;

    // pass records: after its reads, while draining, at the update stage
    logic [PASS_BITS-1:0]  pipe_pass;
    logic                  pipe_first;
    logic                  pipe_last;
    logic [3:0]            pipe_passes;
    logic [PASS_BITS-1:0]  drain_pass;
    logic                  drain_first;
    logic                  drain_last;
    logic [3:0]            drain_passes;
    logic [PASS_BITS-1:0]  decide_pass;
    logic                  decide_first;
    logic                  decide_last;
    logic [3:0]            decide_passes;

    // drain
    logic [5:1]            drain_wait;
    logic                  drain_active;
    logic [6:0]            drain_index;
    logic [LANE_BITS-1:0]  drain_lane;
    logic [7:0]            drain_delay;
    logic                  drain_valid;

    // pipeline tags
    logic [8:1]            present;
    logic [8:1]            valid;
    logic [8:1][6:0]       index;

    // pipeline data
    logic                  pipe_clk;
    logic signed [18:0]    drained_i;
    logic signed [18:0]    drained_q;
    logic [18:0]           magnitude_i;
    logic [18:0]           magnitude_q;
    logic [16:0]           high_i;
    logic [13:0]           middle_upper_i;
    logic [13:0]           middle_lower_i;
    logic [19:0]           low_i;
    logic [16:0]           high_q;
    logic [13:0]           middle_upper_q;
    logic [13:0]           middle_lower_q;
    logic [19:0]           low_q;
    logic [17:0]           high_sum;
    logic [18:0]           middle_sum;
    logic [20:0]           low_sum;
    logic [37:0]           energy;
    logic [37:0]           shifted;
    logic [32:0]           scaled;
    logic signed [34:0]    step;
    logic signed [31:0]    stored;
    logic                  pruned;
    logic signed [35:0]    total;
    logic signed [31:0]    saturated;
    logic signed [31:0]    statistic;
    logic                  updated;

    // statistic memory
    logic                  statistic_clk;
    logic                  prior_clk;
    logic                  write_clk;
    logic                  read_pending;
    logic                  read_request;
    logic                  read_done;
    logic [7:0]            read_address;
    logic                  write_request;
    logic [7:0]            write_address;
    logic                  group_updated;
    logic                  group_updated_next;
    logic [127:0]          prior_word;
    logic [127:0]          write_word;
    logic [127:0]          statistic_rdata;

    // decision
    logic [LANE_BITS-1:0]  decide_lane;
    logic [6:0]            decide_delay;
    logic                  pass_start;
    logic                  grid_start;
    logic                  cell_alive;
    logic                  cell_upper;
    logic                  pass_alive;
    logic                  pass_alive_next;
    logic [1:0]            upper_count;
    logic [1:0]            upper_base;
    logic [6:0]            upper_delay;
    logic [2:0]            upper_bin;
    logic signed [31:0]    upper_statistic;
    logic                  largest_valid;
    logic                  largest_base;
    logic [6:0]            largest_delay;
    logic [2:0]            largest_bin;
    logic signed [31:0]    largest_statistic;

    // tail
    logic                  tail_active;
    logic [TAIL_BITS-1:0]  tail_count;
    logic [PASS_BITS-1:0]  tail_pass;
    logic                  tail_alive;
    logic                  tail_last;
    logic                  tail_cancel;
    logic                  tail_report_every;
    logic                  decision_due;
    logic                  fire;
    logic                  hold_report;
    logic                  hold_end;

    logic                  end_here;
    logic                  end_pending_grid;
    logic                  field_clk;
    logic                  decision_clk;

    // A square needs about half the partial products of a general multiply:
    // row i holds x[i] at bit 2i and x[i]x[j], j > i, at bit i + j + 1.
    function automatic logic [19:0] square(input logic [9:0] value);
        logic [19:0] sum;
        sum = '0;
        for (int i = 0; i < 10; i++)
            sum = sum + ({20{value[i]}} & ((20'd1 << (2 * i)) | ((20'(value) >> (i + 1)) << (2 * i + 2))));
        return sum;
    endfunction

    // pass record and grid fields, reloaded at every pass's last address cycle
    // Passes of one grid load the same values, and the previous grid's
    // cells have left the pipeline by the time the next grid's first pass
    // ends its reads.
    acq_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (advance & pass_done),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
        pipe_pass <= pass_index;
        pipe_first <= pass_first;
        pipe_last <= pass_last;
        pipe_passes <= passes_run;
        grid_length <= field_length;
        grid_lower <= field_lower;
        grid_upper <= field_upper;
        grid_shift <= field_shift;
        grid_bias <= field_bias;
        grid_report_every <= field_report_every;
        grid_fresh <= field_first;
        grid_search_id <= field_search_id;
    end

    // cancellation of a grid of the ended search
    assign end_here = search_end & (field_search_id == search_end_id);
    assign end_pending_grid = search_end & (grid_search_id == search_end_id);

    always_ff @(posedge clk) begin
        if (reset)
            grid_cancel <= 1'b0;
        else if (advance & pass_done)
            grid_cancel <= end_here;
        else if (end_pending_grid)
            grid_cancel <= 1'b1;
    end

    // pass records for the drain and the update stage
    always_ff @(posedge clk) begin
        if (advance & drain_wait[5]) begin
            drain_pass <= pipe_pass;
            drain_first <= pipe_first;
            drain_last <= pipe_last;
            drain_passes <= pipe_passes;
        end

        if (advance & present[7] & (index[7] == 7'd0)) begin
            decide_pass <= drain_pass;
            decide_first <= drain_first;
            decide_last <= drain_last;
            decide_passes <= drain_passes;
        end
    end

    // drain
    // The lanes copy their sums at the edge that ends the fifth advancing
    // cycle after the last address, so the drain starts one cycle later.
    always_ff @(posedge clk) begin
        if (reset) begin
            drain_wait <= '0;
            drain_active <= 1'b0;
            drain_index <= 7'd0;
        end
        else if (advance) begin
            drain_wait <= {drain_wait[4:1], pass_done};
            if (drain_wait[5]) begin
                drain_active <= 1'b1;
                drain_index <= 7'd0;
            end
            else if (drain_active) begin
                drain_active <= drain_index != 7'(CELLS - 1);
                drain_index <= drain_index + 7'd1;
            end
        end
    end

    assign drain_lane = LANE_BITS'(drain_index >> 3);
    assign drain_bin = drain_index[2:0];
    assign drain_delay = 8'(LANES) * 8'(drain_pass) + 8'(drain_lane);
    assign drain_valid = drain_active & (drain_delay < {1'b0, grid_length});

    // pipeline tags
    always_ff @(posedge clk) begin
        if (reset)
            present <= '0;
        else if (advance)
            present <= {present[7:1], drain_active};
    end

    // pipeline data, with the tags that only matter beside a present cell
    acq_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (advance & (drain_active | (|present[7:1]))),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    always_ff @(posedge pipe_clk) begin
        valid <= {valid[7:1], drain_valid};
        index <= {index[7:1], drain_index};
    end

    // stage 1: drained cell
    always_ff @(posedge pipe_clk) begin
        drained_i <= lane_i[drain_lane];
        drained_q <= lane_q[drain_lane];
    end

    // stage 2: magnitudes
    always_ff @(posedge pipe_clk) begin
        magnitude_i <= drained_i[18] ? 19'(-drained_i) : drained_i;
        magnitude_q <= drained_q[18] ? 19'(-drained_q) : drained_q;
    end

    // stage 3: partial products
    // A magnitude m is split as h * 2^10 + l, so that
    // m^2 = h^2 * 2^20 + h * l * 2^11 + l^2, and h * l is taken in two
    // halves of l to keep each product small.
    always_ff @(posedge pipe_clk) begin
        high_i <= 17'(square({1'b0, magnitude_i[18:10]}));
        middle_upper_i <= 14'(magnitude_i[18:10]) * 14'(magnitude_i[9:5]);
        middle_lower_i <= 14'(magnitude_i[18:10]) * 14'(magnitude_i[4:0]);
        low_i <= square(magnitude_i[9:0]);
        high_q <= 17'(square({1'b0, magnitude_q[18:10]}));
        middle_upper_q <= 14'(magnitude_q[18:10]) * 14'(magnitude_q[9:5]);
        middle_lower_q <= 14'(magnitude_q[18:10]) * 14'(magnitude_q[4:0]);
        low_q <= square(magnitude_q[9:0]);
    end

    // stage 4: sums of I and Q terms
    always_ff @(posedge pipe_clk) begin
        high_sum <= {1'b0, high_i} + {1'b0, high_q};
        middle_sum <= {middle_upper_i, 5'd0} + {5'd0, middle_lower_i} + {middle_upper_q, 5'd0} + {5'd0, middle_lower_q};
        low_sum <= {1'b0, low_i} + {1'b0, low_q};
    end

    // stage 5: energy
    always_ff @(posedge pipe_clk) begin
        energy <= {high_sum, 20'd0} + {8'd0, middle_sum, 11'd0} + {17'd0, low_sum};
    end

    // stage 6: energy shift
    // Anything at or above 2^33 saturates the statistic whatever its old
    // value and the bias, so the shifted energy is clamped to 33 bits.
    assign shifted = energy >> grid_shift;

    always_ff @(posedge pipe_clk) begin
        if (|shifted[37:33])
            scaled <= {33{1'b1}};
        else
            scaled <= shifted[32:0];
    end

    // stage 7: bias
    always_ff @(posedge pipe_clk) begin
        step <= $signed({2'b00, scaled}) - $signed({11'd0, grid_bias});
    end

    // stage 8: statistic update with pruning
    assign stored = grid_fresh ? 32'sd0 : $signed(prior_word[31:0]);
    assign pruned = ~grid_fresh & (stored < $signed(grid_lower));
    assign total = 36'(stored) + 36'(step);

    always_comb begin
        if ((total[35:31] == 5'b00000) | (total[35:31] == 5'b11111))
            saturated = total[31:0];
        else if (total[35])
            saturated = 32'sh8000_0000;
        else
            saturated = 32'sh7FFF_FFFF;
    end

    always_ff @(posedge pipe_clk) begin
        statistic <= pruned ? stored : saturated;
        updated <= valid[7] & ~pruned;
    end

    // statistic memory
    // A word holds bins 0 to 3 or 4 to 7 of one delay. It is read two cycles
    // after the drain passes its fourth cell, captured one cycle later and
    // written back from the update stage, so reads and writes fall on
    // different cycles of every four. The captured word moves down one slot
    // per cell, so the cell being updated always finds its value in bits 31:0.
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
            read_request <= 1'b0;
            read_done <= 1'b0;
            write_request <= 1'b0;
        end
        else if (advance) begin
            read_pending <= drain_valid & (drain_index[1:0] == 2'd3) & ~grid_fresh & ~grid_cancel;
            read_request <= read_pending;
            read_done <= read_request;
            write_request <= present[8] & (index[8][1:0] == 2'd3) & group_updated_next & ~grid_cancel;
        end
    end

    assign group_updated_next = ((index[8][1:0] == 2'd0) ? 1'b0 : group_updated) | updated;

    always_ff @(posedge clk) begin
        if (advance & drain_active & (drain_index[1:0] == 2'd3))
            read_address <= {drain_delay[6:0], drain_index[2]};

        if (advance & present[8]) begin
            group_updated <= group_updated_next;
            write_address <= {decide_delay, index[8][2]};
        end
    end

    acq_clock_gate u_prior_gate (
        .clk         (clk),
        .enable      (advance & (read_done | present[7])),
        .test_enable (scan_en),
        .gated_clk   (prior_clk)
    );

    always_ff @(posedge prior_clk) begin
        if (read_done)
            prior_word <= statistic_rdata;
        else
            prior_word <= {32'd0, prior_word[127:32]};
    end

    acq_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (advance & present[8]),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_word <= {statistic, write_word[127:32]};
    end

    acq_clock_gate u_statistic_gate (
        .clk         (clk),
        .enable      (advance & (read_request | write_request)),
        .test_enable (scan_en),
        .gated_clk   (statistic_clk)
    );

    acq_sram_256x128 u_statistic (
        .clk   (statistic_clk),
        .ce    (read_request | write_request),
        .we    (write_request),
        .addr  (write_request ? write_address : read_address),
        .wdata (write_word),
        .rdata (statistic_rdata)
    );

    // decision state
    assign decide_lane = LANE_BITS'(index[8] >> 3);
    assign decide_delay = 7'(LANES) * 7'(decide_pass) + 7'(decide_lane);
    assign pass_start = index[8] == 7'd0;
    assign grid_start = pass_start & decide_first;
    assign cell_alive = valid[8] & (statistic >= $signed(grid_lower));
    assign cell_upper = cell_alive & (statistic >= $signed(grid_upper));
    assign pass_alive_next = (pass_start ? 1'b0 : pass_alive) | cell_alive;
    assign upper_base = grid_start ? 2'd0 : upper_count;
    assign largest_base = grid_start ? 1'b0 : largest_valid;

    always_ff @(posedge clk) begin
        if (advance & present[8]) begin
            pass_alive <= pass_alive_next;

            if (cell_upper & (upper_base != 2'd2))
                upper_count <= upper_base + 2'd1;
            else
                upper_count <= upper_base;

            if (cell_upper & (upper_base == 2'd0)) begin
                upper_delay <= decide_delay;
                upper_bin <= index[8][2:0];
                upper_statistic <= statistic;
            end

            if (cell_alive & (~largest_base | (statistic > largest_statistic))) begin
                largest_valid <= 1'b1;
                largest_delay <= decide_delay;
                largest_bin <= index[8][2:0];
                largest_statistic <= statistic;
            end
            else begin
                largest_valid <= largest_base;
            end
        end
    end

    // tail: from the last cell's update to 287 cycles after the first address
    always_ff @(posedge clk) begin
        if (reset) begin
            tail_active <= 1'b0;
            tail_count <= '0;
            tail_cancel <= 1'b0;
            tail_last <= 1'b0;
            decision_due <= 1'b0;
        end
        else if (advance) begin
            decision_due <= 1'b0;
            if (present[8] & (index[8] == 7'(CELLS - 1))) begin
                tail_active <= 1'b1;
                tail_count <= TAIL_BITS'(TAIL_WAIT);
                tail_cancel <= grid_cancel;
                tail_last <= decide_last;
                decision_due <= decide_last;
            end
            else if (fire) begin
                tail_active <= 1'b0;
            end
            else if (tail_active) begin
                tail_count <= tail_count - 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance & present[8] & (index[8] == 7'(CELLS - 1))) begin
            tail_pass <= decide_pass;
            tail_alive <= pass_alive_next;
            tail_report_every <= grid_report_every;
            report_search_id <= grid_search_id;
            report_passes <= decide_passes;
        end
    end

    // grid decision, held until the tail ends
    acq_clock_gate u_decision_gate (
        .clk         (clk),
        .enable      (advance & decision_due),
        .test_enable (scan_en),
        .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
        hold_end <= (upper_count == 2'd1) | ~largest_valid;
        hold_report <= (upper_count == 2'd1) | ~largest_valid | tail_report_every;
        if (upper_count == 2'd1) begin
            report_outcome <= 2'd1;
            report_delay <= upper_delay;
            report_bin <= upper_bin;
            report_statistic <= upper_statistic;
        end
        else if (~largest_valid) begin
            report_outcome <= 2'd2;
            report_delay <= 7'd0;
            report_bin <= 3'd0;
            report_statistic <= 32'd0;
        end
        else begin
            report_outcome <= 2'd3;
            report_delay <= largest_delay;
            report_bin <= largest_bin;
            report_statistic <= largest_statistic;
        end
    end

    assign fire = advance & tail_active & (tail_count == '0);
    assign search_end = fire & tail_last & ~tail_cancel & hold_end;
    assign search_end_id = report_search_id;
    assign report_write = fire & tail_last & ~tail_cancel & hold_report;

    // alive flags
    always_ff @(posedge clk) begin
        if (reset)
            alive <= '0;
        else if (fire & ~tail_cancel)
            alive[tail_pass] <= tail_alive;
    end

    // ended search
    // A decision and the acceptance of a new first-of-search grid with the
    // same identifier can meet at one edge; the decision wins, so the new
    // search is never run from a statistic that its cancelled grid did not
    // write.
    always_ff @(posedge clk) begin
        if (reset) begin
            ended_valid <= 1'b0;
            ended_id <= 2'd0;
        end
        else if (search_end) begin
            ended_valid <= 1'b1;
            ended_id <= report_search_id;
        end
        else if (grid_request & field_first & (field_search_id == ended_id)) begin
            ended_valid <= 1'b0;
        end
    end

endmodule
