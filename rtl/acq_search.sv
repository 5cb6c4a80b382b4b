// Search half: controller, broadcast, correlator lanes, detector, report queue
module acq_search #(
    parameter int LANES = 16
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         closing,
    input  logic         grid_request,
    input  logic [253:0] field_code,
    input  logic [6:0]   field_length,
    input  logic [31:0]  field_lower,
    input  logic [31:0]  field_upper,
    input  logic [4:0]   field_shift,
    input  logic [23:0]  field_bias,
    input  logic         field_report_every,
    input  logic         field_first,
    input  logic [1:0]   field_search_id,
    input  logic [6:0]   error_count,
    input  logic         overrun,
    input  logic [255:0] read_data,

    output logic         advance,
    output logic         search_busy,
    output logic         ended_valid,
    output logic [1:0]   ended_id,
    output logic         report_written,
    output logic         read_valid,
    output logic [6:0]   read_row,

    output logic         report_valid,
    input  logic         report_ready,
    output logic [6:0]   report_delay,
    output logic [2:0]   report_bin,
    output logic [31:0]  report_statistic,
    output logic [15:0]  report_status
);

    // Lanes must drain in one pass, eight cells a lane, so LANES is at most 16.
    localparam int PASSES    = (126 + LANES) / LANES;
    localparam int PASS_BITS = $clog2(PASSES);

    logic                   grid_request_live;
    logic                   advance_array;
    logic                   advance_search;

    logic                   queue_holds;
    logic                   ready_registered;

    logic [PASSES-1:0]      alive;
    logic                   search_end;
    logic [1:0]             search_end_id;

    logic                   pass_done;
    logic [PASS_BITS-1:0]   pass_index;
    logic                   pass_first;
    logic                   pass_last;
    logic [3:0]             passes_run;

    logic                   stage2_valid;
    logic                   stage2_in_code;
    logic                   stage3_first;
    logic                   stage3_last;
    logic [1:0]             stage3_chip;
    logic [LANES-1:0]       stage3_active;
    logic [2*LANES-1:0]     preload_chips;
    logic [191:0]           broadcast;

    logic [LANES:0][1:0]    chip_chain;
    logic [2:0]             drain_bin;
    logic [LANES-1:0][18:0] lane_i;
    logic [LANES-1:0][18:0] lane_q;

    logic [6:0]             decision_delay;
    logic [2:0]             decision_bin;
    logic [31:0]            decision_statistic;
    logic [1:0]             decision_outcome;
    logic [1:0]             decision_search_id;
    logic [3:0]             decision_passes;
    logic [15:0]            decision_status;

    acq_search_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk               (clk),
        .reset             (reset),
        .closing           (closing),
        .grid_request      (grid_request),
        .field_code        (field_code),
        .field_length      (field_length),
        .field_first       (field_first),
        .field_search_id   (field_search_id),
        .queue_holds       (queue_holds),
        .ready_registered  (ready_registered),
        .alive             (alive),
        .search_end        (search_end),
        .search_end_id     (search_end_id),
        .grid_request_live (grid_request_live),
        .advance           (advance),
        .advance_array     (advance_array),
        .advance_search    (advance_search),
        .search_busy       (search_busy),
        .read_valid        (read_valid),
        .read_row          (read_row),
        .pass_done         (pass_done),
        .pass_index        (pass_index),
        .pass_first        (pass_first),
        .pass_last         (pass_last),
        .passes_run        (passes_run),
        .stage2_valid      (stage2_valid),
        .stage2_in_code    (stage2_in_code),
        .stage3_first      (stage3_first),
        .stage3_last       (stage3_last),
        .stage3_chip       (stage3_chip),
        .stage3_active     (stage3_active),
        .preload_chips     (preload_chips)
    );

    acq_broadcast u_broadcast (
        .clk         (clk),
        .scan_en     (scan_en),
        .advance     (advance_array),
        .row_valid   (stage2_valid),
        .row_in_code (stage2_in_code),
        .read_data   (read_data),
        .broadcast   (broadcast)
    );

    logic [1:0]             unused_last_chip;

    // lane array in delay order, chips stepping from lane to lane
    assign chip_chain[0] = stage3_chip;
    assign unused_last_chip = chip_chain[LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        acq_lane u_lane (
            .clk          (clk),
            .reset        (reset),
            .scan_en      (scan_en),
            .advance      (advance_array),
            .broadcast    (broadcast),
            .row_active   (stage3_active[l]),
            .row_first    (stage3_first),
            .row_last     (stage3_last),
            .chip_preload (preload_chips[2 * l +: 2]),
            .chip_in      (chip_chain[l]),
            .chip_out     (chip_chain[l+1]),
            .drain_bin    (drain_bin),
            .drain_i      (lane_i[l]),
            .drain_q      (lane_q[l])
        );
    end

    acq_detector #(
        .LANES (LANES)
    ) u_detector (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .advance            (advance_search),
        .pass_done          (pass_done),
        .pass_index         (pass_index),
        .pass_first         (pass_first),
        .pass_last          (pass_last),
        .passes_run         (passes_run),
        .grid_request       (grid_request_live),
        .field_length       (field_length),
        .field_lower        (field_lower),
        .field_upper        (field_upper),
        .field_shift        (field_shift),
        .field_bias         (field_bias),
        .field_report_every (field_report_every),
        .field_first        (field_first),
        .field_search_id    (field_search_id),
        .drain_bin          (drain_bin),
        .lane_i             (lane_i),
        .lane_q             (lane_q),
        .alive              (alive),
        .search_end         (search_end),
        .search_end_id      (search_end_id),
        .ended_valid        (ended_valid),
        .ended_id           (ended_id),
        .report_write       (report_written),
        .report_delay       (decision_delay),
        .report_bin         (decision_bin),
        .report_statistic   (decision_statistic),
        .report_outcome     (decision_outcome),
        .report_search_id   (decision_search_id),
        .report_passes      (decision_passes)
    );

    // status: errors, passes run, search identifier, discard flag, outcome
    assign decision_status = {error_count, decision_passes, decision_search_id, overrun, decision_outcome};

    acq_report_queue u_queue (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .write            (report_written),
        .write_delay      (decision_delay),
        .write_bin        (decision_bin),
        .write_statistic  (decision_statistic),
        .write_status     (decision_status),
        .report_valid     (report_valid),
        .report_ready     (report_ready),
        .report_delay     (report_delay),
        .report_bin       (report_bin),
        .report_statistic (report_statistic),
        .report_status    (report_status),
        .ready_registered (ready_registered)
    );

    assign queue_holds = report_valid;

endmodule
