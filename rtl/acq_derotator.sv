// Derotator of uwb_acq, eight carrier-offset bins.
// Two accumulators keep n * seed and n * half_spacing for the next sample of
// the block. The bin phases n * (seed + (2b - 7) * half_spacing) are formed
// from them in two steps, one in the cycle after the update and one in the
// cycle the next sample enters, where the sine and cosine of each bin are
// looked up and held as radix-4 Booth digits with the sign folded in. Each
// bin's multiplier pair gives (I*C + Q*S) >> 3 in the first cycle after entry
// and, with the operands swapped and the sine negated, (Q*C - I*S) >> 3 in the
// second. Both results are held for the coherent buffer in the third cycle.
module acq_derotator (
    input  logic         clk,
    input  logic         scan_en,

    input  logic         sample_enter,
    input  logic         sample_first,
    input  logic [7:0]   sample_i,
    input  logic [7:0]   sample_q,
    input  logic [23:0]  carrier_seed,
    input  logic [15:0]  carrier_spacing,
    input  logic [23:0]  start_seed,
    input  logic [15:0]  start_spacing,
    input  logic         derotate_first,

    output logic [103:0] derotated_i,
    output logic [103:0] derotated_q
);

    // round(127 sin(2 pi k / 64)) for k = 0 to 16
    function automatic logic [6:0] quarter_wave(input logic [4:0] step);
        case (step)
            5'd0: quarter_wave = 7'd0;
            5'd1: quarter_wave = 7'd12;
            5'd2: quarter_wave = 7'd25;
            5'd3: quarter_wave = 7'd37;
            5'd4: quarter_wave = 7'd49;
            5'd5: quarter_wave = 7'd60;
            5'd6: quarter_wave = 7'd71;
            5'd7: quarter_wave = 7'd81;
            5'd8: quarter_wave = 7'd90;
            5'd9: quarter_wave = 7'd98;
            5'd10: quarter_wave = 7'd106;
            5'd11: quarter_wave = 7'd112;
            5'd12: quarter_wave = 7'd117;
            5'd13: quarter_wave = 7'd122;
            5'd14: quarter_wave = 7'd125;
            5'd15: quarter_wave = 7'd126;
            default: quarter_wave = 7'd127;
        endcase
    endfunction

    // magnitudes over a quadrant, rising and falling halves
    function automatic logic [6:0] quarter_rising(input logic [3:0] step);
        quarter_rising = quarter_wave({1'b0, step});
    endfunction

    function automatic logic [6:0] quarter_falling(input logic [3:0] step);
        quarter_falling = quarter_wave(5'd16 - {1'b0, step});
    endfunction

    // radix-4 Booth digits of a signed magnitude: {negative, two, one}, four each
    function automatic logic [11:0] booth_digits(input logic [6:0] magnitude, input logic negative);
        logic [8:0] bits;
        logic [2:0] group;
        bits = {1'b0, magnitude, 1'b0};
        for (int i = 0; i < 4; i++) begin
            group = bits[2*i +: 3];
            booth_digits[i] = group[1] ^ group[0];
            booth_digits[4+i] = (group == 3'b100) | (group == 3'b011);
            booth_digits[8+i] = group[2] ^ negative;
        end
    endfunction

    // one Booth partial product, sign handled by the constant in the sum
    function automatic logic [15:0] booth_term(input logic one, input logic two, input logic negative,
                                               input logic [7:0] operand, input int position);
        logic [8:0] row;
        row = ({9{one}} & {operand[7], operand}) | ({9{two}} & {operand, 1'b0});
        row = row ^ {9{negative}};
        booth_term = {7'd0, ~row[8], row[7:0]} << position;
    endfunction

    logic               sample_clk;
    logic               operand_clk;
    logic [23:0]        phase_seed;
    logic [23:0]        phase_spacing;
    logic [23:0]        phase_above;
    logic [23:0]        phase_below;
    logic [23:0]        spacing_times_six;
    logic [23:0]        bin_phase [8];
    logic [5:0]         index [8];

    logic [3:0]         cosine_one [8];
    logic [3:0]         cosine_two [8];
    logic [3:0]         cosine_negative [8];
    logic [3:0]         sine_one [8];
    logic [3:0]         sine_two [8];
    logic [3:0]         sine_negative [8];
    logic [11:0]        cosine_digits [8];
    logic [11:0]        sine_digits [8];
    logic [7:0]         cosine_operand;
    logic [7:0]         sine_operand;
    logic [15:0]        bin_product [8];
    logic [12:0]        product [8];
    logic [12:0]        product_earlier [8];

    acq_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (sample_enter),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    // phase accumulators, n * seed and n * half_spacing of the next sample
    always_ff @(posedge sample_clk) begin
        if (sample_first) begin
            phase_seed <= start_seed;
            phase_spacing <= {8'd0, start_spacing};
        end
        else begin
            phase_seed <= phase_seed + carrier_seed;
            phase_spacing <= phase_spacing + {8'd0, carrier_spacing};
        end
    end

    // bin phases, first step in the cycle after the update
    always_ff @(posedge clk) begin
        phase_above <= phase_seed + phase_spacing;
        phase_below <= phase_seed - phase_spacing;
        spacing_times_six <= (phase_spacing << 1) + (phase_spacing << 2);
    end

    // second step when the next sample enters; a first sample has phase 0
    assign bin_phase[0] = phase_below - spacing_times_six;
    assign bin_phase[1] = phase_below - (phase_spacing << 2);
    assign bin_phase[2] = phase_below - (phase_spacing << 1);
    assign bin_phase[3] = phase_below;
    assign bin_phase[4] = phase_above;
    assign bin_phase[5] = phase_above + (phase_spacing << 1);
    assign bin_phase[6] = phase_above + (phase_spacing << 2);
    assign bin_phase[7] = phase_above + spacing_times_six;

    for (genvar b = 0; b < 8; b++) begin : g_table
        assign index[b] = sample_first ? 6'd0 : bin_phase[b][23:18];
        assign sine_digits[b] = booth_digits(index[b][4] ? quarter_falling(index[b][3:0]) : quarter_rising(index[b][3:0]),
                                             index[b][5]);
        assign cosine_digits[b] = booth_digits(index[b][4] ? quarter_rising(index[b][3:0]) : quarter_falling(index[b][3:0]),
                                               index[b][5] ^ index[b][4]);

        always_ff @(posedge sample_clk) begin
            cosine_one[b] <= cosine_digits[b][3:0];
            cosine_two[b] <= cosine_digits[b][7:4];
            cosine_negative[b] <= cosine_digits[b][11:8];
            sine_one[b] <= sine_digits[b][3:0];
            sine_two[b] <= sine_digits[b][7:4];
        end

        // the sine turns negative for the second product
        always_ff @(posedge operand_clk) begin
            if (sample_enter)
                sine_negative[b] <= sine_digits[b][11:8];
            else
                sine_negative[b] <= ~sine_negative[b];
        end
    end

    // operands, (I, Q) for the first product and (Q, I) for the second
    acq_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (sample_enter | derotate_first),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        if (sample_enter) begin
            cosine_operand <= sample_i;
            sine_operand <= sample_q;
        end
        else begin
            cosine_operand <= sine_operand;
            sine_operand <= cosine_operand;
        end
    end

    // multiplier pair per bin
    // Each 9-bit row is taken as unsigned with its sign bit inverted, which
    // adds 256 at its position. The constant 0x5600 takes those back for the
    // eight rows, so no row needs sign extension. The +1 of each negated row
    // goes in with the negative digit bits at their positions.
    for (genvar b = 0; b < 8; b++) begin : g_bin
        logic [15:0] cosine_term [4];
        logic [15:0] sine_term [4];

        for (genvar i = 0; i < 4; i++) begin : g_digit
            assign cosine_term[i] = booth_term(cosine_one[b][i], cosine_two[b][i], cosine_negative[b][i], cosine_operand, 2 * i);
            assign sine_term[i] = booth_term(sine_one[b][i], sine_two[b][i], sine_negative[b][i], sine_operand, 2 * i);
        end

        assign bin_product[b] = 16'h5600
                              + cosine_term[0] + cosine_term[1] + cosine_term[2] + cosine_term[3]
                              + sine_term[0] + sine_term[1] + sine_term[2] + sine_term[3]
                              + {9'd0, cosine_negative[b][3], 1'b0, cosine_negative[b][2], 1'b0, cosine_negative[b][1], 1'b0, cosine_negative[b][0]}
                              + {9'd0, sine_negative[b][3], 1'b0, sine_negative[b][2], 1'b0, sine_negative[b][1], 1'b0, sine_negative[b][0]};

        always_ff @(posedge clk) begin
            product[b] <= bin_product[b][15:3];
            product_earlier[b] <= product[b];
        end

        assign derotated_i[13*b+12:13*b] = product_earlier[b];
        assign derotated_q[13*b+12:13*b] = product[b];
    end

endmodule
