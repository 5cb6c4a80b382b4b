// UWB preamble acquisition engine, top level
module uwb_acq #(
    parameter int LANES = 16
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         rx_valid,
    input  logic [31:0]  rx_data,

    output logic         report_valid,
    input  logic         report_ready,
    output logic [6:0]   report_delay,
    output logic [2:0]   report_bin,
    output logic [31:0]  report_statistic,
    output logic [15:0]  report_status,

    input  logic [159:0] feedthrough_in,
    output logic [159:0] feedthrough_out,

    input  logic         scan_en,
    input  logic [31:0]  scan_in,
    output logic [31:0]  scan_out
);

    logic reset;

    // front end to search side
    logic         advance;
    logic         closing;
    logic         grid_request;
    logic         search_busy;
    logic         ended_valid;
    logic [1:0]   ended_id;
    logic         report_written;
    logic         read_valid;
    logic [6:0]   read_row;
    logic [255:0] read_data;
    logic [253:0] field_code;
    logic [6:0]   field_length;
    logic [31:0]  field_lower;
    logic [31:0]  field_upper;
    logic [4:0]   field_shift;
    logic [23:0]  field_bias;
    logic         field_report_every;
    logic         field_first;
    logic [1:0]   field_search_id;
    logic [6:0]   error_count;
    logic         overrun;

    acq_reset_sync u_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .reset (reset)
    );

    acq_front u_front (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .rx_valid           (rx_valid),
        .rx_data            (rx_data),
        .advance            (advance),
        .search_busy        (search_busy),
        .ended_valid        (ended_valid),
        .ended_id           (ended_id),
        .report_written     (report_written),
        .read_valid         (read_valid),
        .read_row           (read_row),
        .read_data          (read_data),
        .closing            (closing),
        .grid_request       (grid_request),
        .field_code         (field_code),
        .field_length       (field_length),
        .field_lower        (field_lower),
        .field_upper        (field_upper),
        .field_shift        (field_shift),
        .field_bias         (field_bias),
        .field_report_every (field_report_every),
        .field_first        (field_first),
        .field_search_id    (field_search_id),
        .error_count        (error_count),
        .overrun            (overrun)
    );

    acq_search #(
        .LANES (LANES)
    ) u_search (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .closing            (closing),
        .grid_request       (grid_request),
        .field_code         (field_code),
        .field_length       (field_length),
        .field_lower        (field_lower),
        .field_upper        (field_upper),
        .field_shift        (field_shift),
        .field_bias         (field_bias),
        .field_report_every (field_report_every),
        .field_first        (field_first),
        .field_search_id    (field_search_id),
        .error_count        (error_count),
        .overrun            (overrun),
        .read_data          (read_data),
        .advance            (advance),
        .search_busy        (search_busy),
        .ended_valid        (ended_valid),
        .ended_id           (ended_id),
        .report_written     (report_written),
        .read_valid         (read_valid),
        .read_row           (read_row),
        .report_valid       (report_valid),
        .report_ready       (report_ready),
        .report_delay       (report_delay),
        .report_bin         (report_bin),
        .report_statistic   (report_statistic),
        .report_status      (report_status)
    );

    acq_feedthrough u_feedthrough (
        .clk  (clk),
        .din  (feedthrough_in),
        .dout (feedthrough_out)
    );

    // chains are stitched after placement
    assign scan_out = '0;

endmodule
