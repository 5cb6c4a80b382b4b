// Search controller: grid and pass timeline, code feed, advance register
//
// A grid starts with a 16-cycle preload of the first pass to run, then reads
// the 128 rows of each pass in turn. At row 112 of a pass we choose the next
// pass from the alive flags and the pending windows and fill the preload
// chain for it in the 16 cycles that follow. Everything here moves only in
// advancing cycles, and a decision that ends the search stops a grid of the
// same identifier at once.
module acq_search_ctrl #(
    parameter int LANES     = 16,
    parameter int PASSES    = (126 + LANES) / LANES,
    parameter int PASS_BITS = $clog2(PASSES)
) (
    input  logic                 clk,
    input  logic                 reset,

    input  logic                 closing,
    input  logic                 grid_request,
    input  logic [253:0]         field_code,
    input  logic [6:0]           field_length,
    input  logic                 field_first,
    input  logic [1:0]           field_search_id,

    input  logic                 queue_holds,
    input  logic                 ready_registered,

    input  logic [PASSES-1:0]    alive,
    input  logic                 search_end,
    input  logic [1:0]           search_end_id,

    output logic                 grid_request_live,
    output logic                 advance,
    output logic                 advance_array,
    output logic                 advance_search,
    output logic                 search_busy,
    output logic                 read_valid,
    output logic [6:0]           read_row,

    output logic                 pass_done,
    output logic [PASS_BITS-1:0] pass_index,
    output logic                 pass_first,
    output logic                 pass_last,
    output logic [3:0]           passes_run,

    output logic                 stage2_valid,
    output logic                 stage2_in_code,
    output logic                 stage3_first,
    output logic                 stage3_last,
    output logic [1:0]           stage3_chip,
    output logic [LANES-1:0]     stage3_active,
    output logic [2*LANES-1:0]   preload_chips
);

    localparam int PENDING_LAST = 287;
    localparam int COUNT_BITS   = $clog2(LANES + 1);

    logic                 end_seen;
    logic [1:0]           end_seen_id;
    logic                 start_pending;
    logic                 grid_active;
    logic                 starting;
    logic                 cancel;
    logic                 last_address;
    logic                 grid_stop;
    logic                 choosing;

    logic [PASS_BITS-1:0] pass;
    logic                 have_next;
    logic [PASS_BITS-1:0] next_pass;
    logic [6:0]           next_start;

    logic [PASSES-1:0]    in_code;
    logic [PASSES-1:0]    pending;
    logic [PASSES-1:0]    candidate;
    logic                 choice_found;
    logic [PASS_BITS-1:0] choice_pass;
    logic [6:0]           choice_offset;
    logic [6:0]           choice_start;

    logic [PASSES-1:0][8:0] window;

    logic [255:0]         code;
    logic [6:0]           feed_index;
    logic [1:0]           feed_raw;
    logic [6:0]           preload_index;
    logic [1:0]           preload_raw;
    logic [COUNT_BITS-1:0] fill_left;
    logic [LANES-1:0][1:0] preload;

    logic [7:0]           lanes_left;
    logic [COUNT_BITS-1:0] lanes_in_pass;

    logic                  report_stall;
    logic                  buffer_idle;
    logic                  advance_next;

    logic                  valid_1;
    logic                  in_code_1;
    logic                  first_1;
    logic                  last_1;
    logic [1:0]            chip_1;
    logic [COUNT_BITS-1:0] lanes_1;
    logic                  valid_2;
    logic                  in_code_2;
    logic                  first_2;
    logic                  last_2;
    logic [1:0]            chip_2;
    logic [COUNT_BITS-1:0] lanes_2;
    logic                  valid_3;
    logic                  first_3;
    logic                  last_3;
    logic [1:0]            chip_3;
    logic [COUNT_BITS-1:0] lanes_3;

    // pass choice
    // A pass is pending from its first address cycle through 287 advancing
    // cycles later, which is when the detector writes its alive flag.
    always_comb begin
        for (int k = 0; k < PASSES; k++) begin
            in_code[k] = (LANES * k) < int'(field_length);
            pending[k] = window[k] != 9'd0;
            candidate[k] = in_code[k] & (field_first | alive[k] | pending[k]) & (~grid_active | (k > int'(pass)));
        end
    end

    always_comb begin
        choice_found = 1'b0;
        choice_pass = '0;
        for (int k = PASSES - 1; k >= 0; k--) begin
            if (candidate[k]) begin
                choice_found = 1'b1;
                choice_pass = PASS_BITS'(k);
            end
        end
    end

    assign choice_offset = 7'(LANES) * 7'(choice_pass);
    assign choice_start = (choice_pass == '0) ? 7'd0 : field_length - choice_offset;

    // A block that closed in the cycle of a decision ending its search was
    // cancelled at that edge, but its request arrives one cycle later.
    always_ff @(posedge clk) begin
        if (reset) begin
            end_seen <= 1'b0;
            end_seen_id <= 2'd0;
        end
        else begin
            end_seen <= search_end;
            end_seen_id <= search_end_id;
        end
    end

    assign grid_request_live = grid_request & ~(end_seen & (field_search_id == end_seen_id));

    // timeline
    assign starting = advance_search & (grid_request_live | start_pending);
    assign cancel = search_end & (field_search_id == search_end_id) & (grid_active | starting);
    assign last_address = grid_active & read_valid & (read_row == 7'd127) & ~have_next;
    assign grid_stop = advance_search & (cancel | (starting & ~choice_found) | last_address);
    assign choosing = advance_search & ~cancel & (starting | (grid_active & read_valid & (read_row == 7'd112)));

    always_ff @(posedge clk) begin
        if (reset) begin
            start_pending <= 1'b0;
            grid_active <= 1'b0;
            read_valid <= 1'b0;
            read_row <= 7'd0;
            have_next <= 1'b0;
            passes_run <= 4'd0;
            fill_left <= '0;
        end
        else if (advance_search) begin
            start_pending <= 1'b0;

            if (cancel) begin
                grid_active <= 1'b0;
                read_valid <= 1'b0;
                have_next <= 1'b0;
            end
            else if (starting) begin
                grid_active <= choice_found;
                read_row <= 7'd113;
                have_next <= choice_found;
                passes_run <= 4'd0;
            end
            else if (grid_active) begin
                read_row <= read_row + 7'd1;
                if (read_row == 7'd127) begin
                    grid_active <= have_next;
                    read_valid <= have_next;
                    have_next <= 1'b0;
                    passes_run <= passes_run + 4'd1;
                end
                else if (choosing) begin
                    have_next <= choice_found;
                end
            end

            if (choosing & choice_found)
                fill_left <= COUNT_BITS'(LANES);
            else if (fill_left != '0)
                fill_left <= fill_left - 1'b1;
        end
        else if (grid_request_live) begin
            start_pending <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            search_busy <= 1'b0;
        else if (grid_stop)
            search_busy <= 1'b0;
        else if (grid_request_live)
            search_busy <= 1'b1;
    end

    // next pass and its code offsets
    always_ff @(posedge clk) begin
        if (advance_search) begin
            if (choosing) begin
                next_pass <= choice_pass;
                next_start <= choice_start;
            end

            if (grid_active & (read_row == 7'd127) & have_next)
                pass <= next_pass;
        end
    end

    // pending windows
    for (genvar k = 0; k < PASSES; k++) begin : g_window
        always_ff @(posedge clk) begin
            if (reset)
                window[k] <= 9'd0;
            else if (advance_search) begin
                if (read_valid & (read_row == 7'd0) & (pass == PASS_BITS'(k)))
                    window[k] <= 9'(PENDING_LAST);
                else if (window[k] != 9'd0)
                    window[k] <= window[k] - 9'd1;
            end
        end
    end

    // code feed for lane 0 and preload chain
    // Chips leave here as {negative, nonzero}, so the code 10 reads as 0.
    assign code = {2'b00, field_code};
    assign feed_raw = code[2 * feed_index +: 2];
    assign preload_raw = code[2 * preload_index +: 2];

    always_ff @(posedge clk) begin
        if (advance_search) begin
            if (grid_active & (read_row == 7'd127))
                feed_index <= next_start;
            else if (read_valid & (feed_index == field_length - 7'd1))
                feed_index <= 7'd0;
            else if (read_valid)
                feed_index <= feed_index + 7'd1;

            if (choosing)
                preload_index <= choice_start;
            else if ((fill_left != '0) & (preload_index == 7'd0))
                preload_index <= field_length - 7'd1;
            else if (fill_left != '0)
                preload_index <= preload_index - 7'd1;

            if (fill_left != '0) begin
                preload[LANES-1] <= {preload_raw[1] & preload_raw[0], preload_raw[0]};
                for (int l = 0; l < LANES - 1; l++)
                    preload[l] <= preload[l+1];
            end
        end
    end

    assign preload_chips = preload;

    // lanes working in the pass being read
    assign lanes_left = {1'b0, field_length} - 8'(LANES) * 8'(pass);
    assign lanes_in_pass = (lanes_left >= 8'(LANES)) ? COUNT_BITS'(LANES) : COUNT_BITS'(lanes_left);

    // stages 1 to 3 of the row flags beside the buffer read and broadcast
    always_ff @(posedge clk) begin
        if (reset) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end
        else if (advance_search) begin
            valid_1 <= read_valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end
    end

    always_ff @(posedge clk) begin
        if (advance_search) begin
            in_code_1 <= read_row < field_length;
            first_1 <= read_row == 7'd0;
            last_1 <= read_row == 7'd127;
            chip_1 <= {feed_raw[1] & feed_raw[0], feed_raw[0]};
            lanes_1 <= lanes_in_pass;

            in_code_2 <= in_code_1;
            first_2 <= first_1;
            last_2 <= last_1;
            chip_2 <= chip_1;
            lanes_2 <= lanes_1;

            first_3 <= first_2;
            last_3 <= last_2;
            chip_3 <= chip_2;
            lanes_3 <= lanes_2;
        end
    end

    assign stage2_valid = valid_2;
    assign stage2_in_code = in_code_2;
    assign stage3_first = valid_3 & first_3;
    assign stage3_last = valid_3 & last_3;
    assign stage3_chip = chip_3;

    for (genvar l = 0; l < LANES; l++) begin : g_active
        assign stage3_active[l] = valid_3 & (COUNT_BITS'(l) < lanes_3);
    end

    // pass record for the detector, taken at the last address cycle
    assign pass_done = read_valid & (read_row == 7'd127);
    assign pass_index = pass;
    assign pass_first = passes_run == 4'd1;
    assign pass_last = ~have_next;

    // advance
    // The buffer side idles only when no grid is waiting, running or has a
    // pass pending and no block is closing in this cycle.
    assign report_stall = queue_holds & ~ready_registered;
    assign buffer_idle = ~grid_active & ~start_pending & ~grid_request_live & ~closing & ~(|pending);
    assign advance_next = ~report_stall & ~buffer_idle;

    // Three copies of the advance register split its load between the front
    // half, the lane array and the rest of the search half; keep stops
    // synthesis from merging them back into one.
    (* keep *)
    always_ff @(posedge clk) begin
        if (reset)
            advance <= 1'b0;
        else
            advance <= advance_next;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (reset)
            advance_array <= 1'b0;
        else
            advance_array <= advance_next;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (reset)
            advance_search <= 1'b0;
        else
            advance_search <= advance_next;
    end

endmodule
