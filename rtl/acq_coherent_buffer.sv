// Coherent buffer of uwb_acq, banks A and B of four 128x64 macros each.
// The open bank accumulates blocks. Each sample's slot on the single port holds
// a prefetch read of the row the next sample of the block will use, three
// cycles after the sample entered, and the write-back of its own sum one cycle
// later. The sum is formed from the registered prefetch and the derotated
// value, and registered before the write, so no path runs from a macro output
// through the adder into a macro. Symbol 0 writes without a read. The search
// bank is read at the rows the search side addresses and feeds the stage-2 read
// register. At a block's last sample the close rules decide skip, discard or
// accept, and an accepted block swaps the bank roles and captures its search
// fields for the grid.
module acq_coherent_buffer (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         sample_enter,
    input  logic [6:0]   sample_row,
    input  logic         sample_symbol_zero,
    input  logic         sample_row_wrap,
    input  logic [103:0] derotated_i,
    input  logic [103:0] derotated_q,
    output logic         derotate_first,

    input  logic         closing,
    input  logic         swap,
    input  logic [253:0] close_code,
    input  logic [6:0]   close_length,
    input  logic [23:0]  close_lower,
    input  logic [23:0]  close_upper,
    input  logic [4:0]   close_shift,
    input  logic [23:0]  close_bias,
    input  logic         close_report_every,
    input  logic [1:0]   close_search_id,

    input  logic         search_busy,
    input  logic         ended_valid,
    input  logic [1:0]   ended_id,
    input  logic         report_written,
    input  logic         advance,
    input  logic         read_valid,
    input  logic [6:0]   read_row,

    output logic [255:0] read_data,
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
    output logic         overrun
);

    // 16-bit saturating accumulate of a 13-bit derotated value
    function automatic logic [15:0] saturating_sum(input logic [15:0] stored, input logic [12:0] delta);
        logic [16:0] sum;
        sum = {stored[15], stored} + {{4{delta[12]}}, delta};
        saturating_sum = (sum[16] != sum[15]) ? {sum[16], {15{~sum[16]}}} : sum[15:0];
    endfunction

    logic         derotating;
    logic         finishing;
    logic         summing;
    logic         writing;
    logic         capturing;
    logic         queued_bank_b;
    logic [6:0]   queued_row;
    logic         queued_symbol_zero;
    logic         queued_row_wrap;
    logic         queued_prefetch;
    logic         access_bank_b;
    logic [6:0]   access_row;
    logic         access_symbol_zero;
    logic [6:0]   access_next_row;
    logic         access_prefetch;
    logic         access_forward;
    logic         write_bank_b;
    logic [6:0]   write_row;
    logic         write_forward;

    logic         bank_b_open;
    logic         first_pending;
    logic         first_now;
    logic         skip;
    logic         accept;
    logic         discard;

    logic         search_read;
    logic         prefetch_read;
    logic         bank_a_enable;
    logic         bank_b_enable;
    logic         bank_a_clk;
    logic         bank_b_clk;
    logic         bank_a_write;
    logic         bank_b_write;
    logic         bank_a_prefetch;
    logic         bank_b_prefetch;
    logic [6:0]   bank_a_address;
    logic [6:0]   bank_b_address;
    logic [255:0] bank_a_data;
    logic [255:0] bank_b_data;
    logic         sum_clk;
    logic         prefetch_clk;
    logic [255:0] prefetch_word;
    logic [255:0] stored_word;
    logic [255:0] sum_word;
    logic [255:0] write_word;

    logic         read_clk;
    logic         field_clk;
    logic [23:0]  field_lower_value;
    logic [23:0]  field_upper_value;

    // sample pipeline: enter, derotate I, derotate Q, prefetch and sum, write back
    always_ff @(posedge clk) begin
        if (reset) begin
            derotating <= 1'b0;
            finishing <= 1'b0;
            summing <= 1'b0;
            writing <= 1'b0;
            capturing <= 1'b0;
        end
        else begin
            derotating <= sample_enter;
            finishing <= derotating;
            summing <= finishing;
            writing <= summing;
            capturing <= summing & access_prefetch;
        end
    end

    // The next sample of the block needs the stored row unless it is in
    // symbol 0 or the block ends here. At L = 1 the next row is this row, so
    // the prefetch would read the row before this sample's write lands. We
    // forward the registered sum instead and leave the macros idle.
    always_ff @(posedge clk) begin
        if (sample_enter) begin
            queued_bank_b <= bank_b_open;
            queued_row <= sample_row;
            queued_symbol_zero <= sample_symbol_zero;
            queued_row_wrap <= sample_row_wrap;
            queued_prefetch <= sample_row_wrap ? ~closing : ~sample_symbol_zero;
        end
        if (derotating) begin
            access_bank_b <= queued_bank_b;
            access_row <= queued_row;
            access_symbol_zero <= queued_symbol_zero;
            access_next_row <= queued_row_wrap ? 7'd0 : queued_row + 7'd1;
            access_prefetch <= queued_prefetch;
            access_forward <= queued_row_wrap & (queued_row == 7'd0);
        end
        if (summing) begin
            write_bank_b <= access_bank_b;
            write_row <= access_row;
            write_forward <= access_forward;
        end
    end

    assign derotate_first = derotating;

    // bank access
    // The sample's bank is the one open when it entered. Its write-back can
    // fall after the close made it the search bank, which is safe because the
    // grid's first read comes at least 14 cycles later. Samples are at least
    // two cycles apart, so a prefetch and a write-back never meet.
    assign search_read = read_valid & advance;
    assign prefetch_read = summing & access_prefetch & ~access_forward;
    assign bank_a_prefetch = prefetch_read & ~access_bank_b;
    assign bank_b_prefetch = prefetch_read & access_bank_b;
    assign bank_a_write = writing & ~write_bank_b;
    assign bank_b_write = writing & write_bank_b;

    assign bank_a_enable = bank_a_prefetch | bank_a_write | (search_read & bank_b_open);
    assign bank_b_enable = bank_b_prefetch | bank_b_write | (search_read & ~bank_b_open);
    assign bank_a_address = bank_a_write ? write_row : bank_a_prefetch ? access_next_row : read_row;
    assign bank_b_address = bank_b_write ? write_row : bank_b_prefetch ? access_next_row : read_row;

    // prefetch register
    // The macro output is unknown after an edge with the macro idle, so the
    // prefetched row is captured in the cycle right after its read.
    acq_clock_gate u_prefetch_gate (
        .clk         (clk),
        .enable      (capturing),
        .test_enable (scan_en),
        .gated_clk   (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
        if (write_forward)
            prefetch_word <= write_word;
        else
            prefetch_word <= write_bank_b ? bank_b_data : bank_a_data;
    end

    // saturating accumulate, symbol 0 starts from zero
    assign stored_word = prefetch_word & {256{~access_symbol_zero}};

    for (genvar b = 0; b < 8; b++) begin : g_bin
        localparam int BASE = 32 * b;

        assign sum_word[BASE+15:BASE] = saturating_sum(stored_word[BASE+15:BASE], derotated_i[13*b+12:13*b]);
        assign sum_word[BASE+31:BASE+16] = saturating_sum(stored_word[BASE+31:BASE+16], derotated_q[13*b+12:13*b]);
    end

    acq_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (summing),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        write_word <= sum_word;
    end

    // banks
    acq_clock_gate u_bank_a_gate (
        .clk         (clk),
        .enable      (bank_a_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_a_clk)
    );

    acq_clock_gate u_bank_b_gate (
        .clk         (clk),
        .enable      (bank_b_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_b_clk)
    );

    acq_sram_128x64 u_bank_a_0 (
        .clk   (bank_a_clk),
        .ce    (bank_a_enable),
        .we    (bank_a_write),
        .addr  (bank_a_address),
        .wdata (write_word[63:0]),
        .rdata (bank_a_data[63:0])
    );

    acq_sram_128x64 u_bank_a_1 (
        .clk   (bank_a_clk),
        .ce    (bank_a_enable),
        .we    (bank_a_write),
        .addr  (bank_a_address),
        .wdata (write_word[127:64]),
        .rdata (bank_a_data[127:64])
    );

    acq_sram_128x64 u_bank_a_2 (
        .clk   (bank_a_clk),
        .ce    (bank_a_enable),
        .we    (bank_a_write),
        .addr  (bank_a_address),
        .wdata (write_word[191:128]),
        .rdata (bank_a_data[191:128])
    );

    acq_sram_128x64 u_bank_a_3 (
        .clk   (bank_a_clk),
        .ce    (bank_a_enable),
        .we    (bank_a_write),
        .addr  (bank_a_address),
        .wdata (write_word[255:192]),
        .rdata (bank_a_data[255:192])
    );

    acq_sram_128x64 u_bank_b_0 (
        .clk   (bank_b_clk),
        .ce    (bank_b_enable),
        .we    (bank_b_write),
        .addr  (bank_b_address),
        .wdata (write_word[63:0]),
        .rdata (bank_b_data[63:0])
    );

    acq_sram_128x64 u_bank_b_1 (
        .clk   (bank_b_clk),
        .ce    (bank_b_enable),
        .we    (bank_b_write),
        .addr  (bank_b_address),
        .wdata (write_word[127:64]),
        .rdata (bank_b_data[127:64])
    );

    acq_sram_128x64 u_bank_b_2 (
        .clk   (bank_b_clk),
        .ce    (bank_b_enable),
        .we    (bank_b_write),
        .addr  (bank_b_address),
        .wdata (write_word[191:128]),
        .rdata (bank_b_data[191:128])
    );

    acq_sram_128x64 u_bank_b_3 (
        .clk   (bank_b_clk),
        .ce    (bank_b_enable),
        .we    (bank_b_write),
        .addr  (bank_b_address),
        .wdata (write_word[255:192]),
        .rdata (bank_b_data[255:192])
    );

    // stage-2 read register
    // The select follows the current roles. They can change before a stalled
    // capture only after a grid's last read (row 127, never below L) or after a
    // cancel, and in both cases the search side discards the row.
    acq_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= bank_b_open ? bank_a_data : bank_b_data;
    end

    // close rules
    assign first_now = swap | first_pending;
    assign skip = ended_valid & (ended_id == close_search_id) & ~first_now;
    assign accept = closing & ~skip & ~search_busy;
    assign discard = closing & ~skip & search_busy;

    always_ff @(posedge clk) begin
        if (reset) begin
            grid_request <= 1'b0;
            bank_b_open <= 1'b0;
            first_pending <= 1'b0;
            overrun <= 1'b0;
        end
        else begin
            grid_request <= accept;
            bank_b_open <= bank_b_open ^ accept;
            first_pending <= first_now & ~accept;
            overrun <= discard | (overrun & ~report_written);
        end
    end

    // field set of the search bank, captured at an accepted close
    acq_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
        field_code <= close_code;
        field_length <= close_length;
        field_lower_value <= close_lower;
        field_upper_value <= close_upper;
        field_shift <= close_shift;
        field_bias <= close_bias;
        field_report_every <= close_report_every;
        field_first <= first_now;
        field_search_id <= close_search_id;
    end

    assign field_lower = {{8{field_lower_value[23]}}, field_lower_value};
    assign field_upper = {{8{field_upper_value[23]}}, field_upper_value};

endmodule
