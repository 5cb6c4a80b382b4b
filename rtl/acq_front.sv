// Front half of uwb_acq: rx, contexts, derotator and coherent buffer
module acq_front (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         rx_valid,
    input  logic [31:0]  rx_data,

    input  logic         advance,
    input  logic         search_busy,
    input  logic         ended_valid,
    input  logic [1:0]   ended_id,
    input  logic         report_written,
    input  logic         read_valid,
    input  logic [6:0]   read_row,

    output logic [255:0] read_data,
    output logic         closing,
    output logic         grid_request,
    output logic [253:0] field_code,
    output logic [6:0]   field_length,
    output logic [31:0]  field_lower,
    output logic [31:0]  field_upper,
    output logic [4:0]   field_shift,
    output logic [23:0]  field_bias,
    output logic         field_report_every,
    output logic         field_first,
    output logic [1:0]   field_search_id,
    output logic [6:0]   error_count,
    output logic         overrun
);

    logic         word_write;
    logic         word_commit;
    logic [5:0]   word_address;
    logic [23:0]  word_value;
    logic         swap;
    logic         sample_enter;
    logic         sample_first;
    logic [7:0]   sample_i;
    logic [7:0]   sample_q;
    logic [6:0]   sample_row;
    logic         sample_symbol_zero;
    logic         sample_row_wrap;

    logic         commit_pending;
    logic         search_active;
    logic         config_error;
    logic [6:0]   active_length;
    logic [7:0]   active_symbols;
    logic         start_length_one;
    logic         start_symbols_one;
    logic [23:0]  carrier_seed;
    logic [15:0]  carrier_spacing;
    logic [23:0]  start_seed;
    logic [15:0]  start_spacing;
    logic [253:0] close_code;
    logic [6:0]   close_length;
    logic [23:0]  close_lower;
    logic [23:0]  close_upper;
    logic [4:0]   close_shift;
    logic [23:0]  close_bias;
    logic         close_report_every;
    logic [1:0]   close_search_id;

    logic         derotate_first;
    logic [103:0] derotated_i;
    logic [103:0] derotated_q;

    acq_rx_frontend u_rx (
        .clk                (clk),
        .reset              (reset),
        .rx_valid           (rx_valid),
        .rx_data            (rx_data),
        .commit_pending     (commit_pending),
        .search_active      (search_active),
        .config_error       (config_error),
        .active_length      (active_length),
        .active_symbols     (active_symbols),
        .start_length_one   (start_length_one),
        .start_symbols_one  (start_symbols_one),
        .report_written     (report_written),
        .word_write         (word_write),
        .word_commit        (word_commit),
        .word_address       (word_address),
        .word_value         (word_value),
        .swap               (swap),
        .sample_enter       (sample_enter),
        .sample_first       (sample_first),
        .sample_i           (sample_i),
        .sample_q           (sample_q),
        .sample_row         (sample_row),
        .sample_symbol_zero (sample_symbol_zero),
        .sample_row_wrap    (sample_row_wrap),
        .closing            (closing),
        .error_count        (error_count)
    );

    acq_contexts u_contexts (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .word_write         (word_write),
        .word_commit        (word_commit),
        .word_address       (word_address),
        .word_value         (word_value),
        .swap               (swap),
        .commit_pending     (commit_pending),
        .search_active      (search_active),
        .config_error       (config_error),
        .active_length      (active_length),
        .active_symbols     (active_symbols),
        .start_length_one   (start_length_one),
        .start_symbols_one  (start_symbols_one),
        .carrier_seed       (carrier_seed),
        .carrier_spacing    (carrier_spacing),
        .start_seed         (start_seed),
        .start_spacing      (start_spacing),
        .close_code         (close_code),
        .close_length       (close_length),
        .close_lower        (close_lower),
        .close_upper        (close_upper),
        .close_shift        (close_shift),
        .close_bias         (close_bias),
        .close_report_every (close_report_every),
        .close_search_id    (close_search_id)
    );

    acq_derotator u_derotator (
        .clk             (clk),
        .scan_en         (scan_en),
        .sample_enter    (sample_enter),
        .sample_first    (sample_first),
        .sample_i        (sample_i),
        .sample_q        (sample_q),
        .carrier_seed    (carrier_seed),
        .carrier_spacing (carrier_spacing),
        .start_seed      (start_seed),
        .start_spacing   (start_spacing),
        .derotate_first  (derotate_first),
        .derotated_i     (derotated_i),
        .derotated_q     (derotated_q)
    );

    acq_coherent_buffer u_buffer (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .sample_enter       (sample_enter),
        .sample_row         (sample_row),
        .sample_symbol_zero (sample_symbol_zero),
        .sample_row_wrap    (sample_row_wrap),
        .derotated_i        (derotated_i),
        .derotated_q        (derotated_q),
        .derotate_first     (derotate_first),
        .closing            (closing),
        .swap               (swap),
        .close_code         (close_code),
        .close_length       (close_length),
        .close_lower        (close_lower),
        .close_upper        (close_upper),
        .close_shift        (close_shift),
        .close_bias         (close_bias),
        .close_report_every (close_report_every),
        .close_search_id    (close_search_id),
        .search_busy        (search_busy),
        .ended_valid        (ended_valid),
        .ended_id           (ended_id),
        .report_written     (report_written),
        .advance            (advance),
        .read_valid         (read_valid),
        .read_row           (read_row),
        .read_data          (read_data),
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
        .overrun            (overrun)
    );

endmodule
