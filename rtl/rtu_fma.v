module rtu_fma #(
    parameter LATENCY = 4
) (
    input wire clk,
    input wire [31:0] a,
    input wire [31:0] b,
    input wire [31:0] c,
    output reg [31:0] y
);

    // the sum window holds the addend sticky bit at 0, the product at 48:1, the
    // unshifted addend at 74:51 and the two's complement sign at 76
    localparam WIDTH = 77;

    genvar i;
    genvar level;

    // operand registers, left out at latency 3
    wire [31:0] a_in;
    wire [31:0] b_in;
    wire [31:0] c_in;

    generate
        if (LATENCY >= 4) begin : input_rank
            reg [31:0] a_held;
            reg [31:0] b_held;
            reg [31:0] c_held;
            always @(posedge clk) begin
                a_held <= a;
                b_held <= b;
                c_held <= c;
            end
            assign a_in = a_held;
            assign b_in = b_held;
            assign c_in = c_held;
        end else begin : input_direct
            assign a_in = a;
            assign b_in = b;
            assign c_in = c;
        end
    endgenerate

    // unpack
    wire a_sign = a_in[31];
    wire b_sign = b_in[31];
    wire c_sign = c_in[31];
    wire [7:0] a_exp = a_in[30:23];
    wire [7:0] b_exp = b_in[30:23];
    wire [7:0] c_exp = c_in[30:23];
    wire a_zero = (a_exp == 8'd0);
    wire b_zero = (b_exp == 8'd0);
    wire c_zero = (c_exp == 8'd0);
    wire a_max = (a_exp == 8'hff);
    wire b_max = (b_exp == 8'hff);
    wire c_max = (c_exp == 8'hff);
    wire a_nan = a_max & (a_in[22:0] != 23'd0);
    wire b_nan = b_max & (b_in[22:0] != 23'd0);
    wire c_nan = c_max & (c_in[22:0] != 23'd0);
    wire a_inf = a_max & (a_in[22:0] == 23'd0);
    wire b_inf = b_max & (b_in[22:0] == 23'd0);
    wire c_inf = c_max & (c_in[22:0] == 23'd0);
    wire [23:0] a_mant = {~a_zero, a_in[22:0] & {23{~a_zero}}};
    wire [23:0] b_mant = {~b_zero, b_in[22:0] & {23{~b_zero}}};
    wire [23:0] c_mant = {~c_zero, c_in[22:0] & {23{~c_zero}}};

    // specials
    wire product_sign = a_sign ^ b_sign;
    wire product_zero = a_zero | b_zero;
    wire product_inf = a_inf | b_inf;
    wire invalid_product = (a_inf & b_zero) | (b_inf & a_zero);
    wire invalid_sum = product_inf & c_inf & (product_sign != c_sign);
    wire special_nan = a_nan | b_nan | c_nan | invalid_product | invalid_sum;
    wire special_inf = product_inf | c_inf;
    wire special_inf_sign = product_inf ? product_sign : c_sign;
    wire zero_sign = product_zero & c_zero & product_sign & c_sign;
    wire subtract = product_sign ^ c_sign;

    // radix-4 booth partial products of b_mant times a_mant
    wire [26:0] b_digits = {2'b00, b_mant, 1'b0};
    wire [24:0] booth_select [0:12];
    wire [12:0] booth_negative;
    wire [WIDTH-1:0] partial [0:12];

    generate
        for (i = 0; i < 13; i = i + 1) begin : booth
            wire [2:0] triple = b_digits[2*i+2:2*i];
            wire single = triple[0] ^ triple[1];
            wire double = (triple == 3'b011) | (triple == 3'b100);
            wire [24:0] magnitude = ({25{single}} & {1'b0, a_mant}) | ({25{double}} & {a_mant, 1'b0});
            assign booth_negative[i] = triple[2];
            assign booth_select[i] = magnitude ^ {25{triple[2]}};
        end
    endgenerate

    // row 0 carries the sign extension constant of rows 0 to 11 modulo 2^77
    assign partial[0] = {{29{1'b1}}, 1'b0, 19'h55555, ~booth_negative[0], booth_negative[0], booth_negative[0], booth_select[0]};

    generate
        for (i = 1; i < 12; i = i + 1) begin : rows
            assign partial[i] = ({{(WIDTH-26){1'b0}}, ~booth_negative[i], booth_select[i]} << (2 * i)) | ({{(WIDTH-1){1'b0}}, booth_negative[i-1]} << (2 * i - 2));
        end
    endgenerate

    assign partial[12] = ({{(WIDTH-25){1'b0}}, booth_select[12]} << 24) | ({{(WIDTH-1){1'b0}}, booth_negative[11]} << 22);

    // carry-save tree, 13 rows to 2 in five levels
    function [WIDTH-1:0] carry_row;
        input [WIDTH-1:0] first;
        input [WIDTH-1:0] second;
        input [WIDTH-1:0] third;
        begin
            carry_row = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
        end
    endfunction

    wire [WIDTH-1:0] level1 [0:8];
    wire [WIDTH-1:0] level2 [0:5];
    wire [WIDTH-1:0] level3 [0:3];
    wire [WIDTH-1:0] level4 [0:2];
    wire [WIDTH-1:0] level5 [0:1];

    generate
        for (i = 0; i < 4; i = i + 1) begin : compress1
            assign level1[2*i] = partial[3*i] ^ partial[3*i+1] ^ partial[3*i+2];
            assign level1[2*i+1] = carry_row(partial[3*i], partial[3*i+1], partial[3*i+2]);
        end
        for (i = 0; i < 3; i = i + 1) begin : compress2
            assign level2[2*i] = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
            assign level2[2*i+1] = carry_row(level1[3*i], level1[3*i+1], level1[3*i+2]);
        end
        for (i = 0; i < 2; i = i + 1) begin : compress3
            assign level3[2*i] = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
            assign level3[2*i+1] = carry_row(level2[3*i], level2[3*i+1], level2[3*i+2]);
        end
    endgenerate

    assign level1[8] = partial[12];
    assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
    assign level4[1] = carry_row(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];
    assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
    assign level5[1] = carry_row(level4[0], level4[1], level4[2]);

    // trailing zeros of the addend significand, counted as the leading zeros of its reversal
    wire [31:0] trailing_input;
    wire [4:0] trailing_zeros;

    generate
        for (i = 0; i < 32; i = i + 1) begin : reverse
            if (i < 24) begin : bit_in
                assign trailing_input[31-i] = c_mant[i];
            end else begin : bit_pad
                assign trailing_input[31-i] = 1'b0;
            end
        end
    endgenerate

    rtu_lzc #(.LEVELS(5)) u_trailing (
        .in(trailing_input),
        .valid(),
        .count(trailing_zeros)
    );

    // addend alignment, the raw shift drives the shifter and the out-of-range
    // cases are patched after it to keep the range checks off the select path
    wire [10:0] shift_full = {3'b000, a_exp} + {3'b000, b_exp} - {3'b000, c_exp} - 11'd100;
    wire addend_leads = ~c_zero & (product_zero | shift_full[10]);
    wire addend_gone = ~addend_leads & (shift_full > 11'd73);
    wire [97:0] addend_shifted = {c_mant, 74'd0} >> shift_full[6:0];
    wire [73:0] addend_window = addend_leads ? {c_mant, 50'd0} : (addend_shifted[97:24] & {74{~addend_gone}});

    // bit j of the significand falls below window bit 1 when j + 51 <= shift
    wire addend_sticky = ~c_zero & ~addend_leads & ({6'd0, trailing_zeros} + 11'd51 <= shift_full);
    wire [74:0] addend_aligned = {addend_window, addend_sticky};

    // exponent of window bit 75, biased
    wire [10:0] product_top_exp = {3'b000, a_exp} + {3'b000, b_exp} - 11'd99;
    wire [10:0] addend_top_exp = {3'b000, c_exp} + 11'd1;
    wire [10:0] top_exp = addend_leads ? addend_top_exp : product_top_exp;

    // stage 1 register
    reg [WIDTH-1:0] stage1_sum;
    reg [WIDTH-1:0] stage1_carry;
    reg [74:0] stage1_addend;
    reg [10:0] stage1_exp;
    reg stage1_subtract;
    reg stage1_sign;
    reg stage1_nan;
    reg stage1_inf;
    reg stage1_inf_sign;
    reg stage1_zero_sign;

    always @(posedge clk) begin
        stage1_sum <= level5[0];
        stage1_carry <= level5[1];
        stage1_addend <= addend_aligned;
        stage1_exp <= top_exp;
        stage1_subtract <= subtract;
        stage1_sign <= product_sign;
        stage1_nan <= special_nan;
        stage1_inf <= special_inf;
        stage1_inf_sign <= special_inf_sign;
        stage1_zero_sign <= zero_sign;
    end

    // three-input add
    wire [WIDTH-1:0] add_x = {stage1_sum[WIDTH-2:0], 1'b0};
    wire [WIDTH-1:0] add_y = {stage1_carry[WIDTH-2:0], 1'b0};
    wire [WIDTH-1:0] add_z = {2'b00, stage1_addend} ^ {WIDTH{stage1_subtract}};
    wire [WIDTH-1:0] merged_sum = add_x ^ add_y ^ add_z;
    wire [WIDTH-1:0] merged_carry = carry_row(add_x, add_y, add_z);

    // compound prefix adder, sums with carry-in 0 and 1 from one carry tree
    wire [WIDTH-1:0] generate_bit = merged_sum & merged_carry;
    wire [WIDTH-1:0] propagate_bit = merged_sum ^ merged_carry;
    wire [WIDTH-1:0] group_generate [0:7];
    wire [WIDTH-1:0] group_propagate [0:7];
    wire [WIDTH-1:0] level_generate [0:6];
    wire [WIDTH-1:0] level_propagate [0:6];

    assign group_generate[0] = generate_bit;
    assign group_propagate[0] = propagate_bit;

    // extra rank at latency 5, cutting the carry tree after four levels
    wire [WIDTH-1:0] cut_generate;
    wire [WIDTH-1:0] cut_propagate;
    wire [WIDTH-1:0] late_propagate_bit;
    wire [10:0] late_exp;
    wire late_subtract;
    wire late_sign;
    wire late_nan;
    wire late_inf;
    wire late_inf_sign;
    wire late_zero_sign;

    generate
        if (LATENCY >= 5) begin : extra_rank
            reg [WIDTH-1:0] generate_held;
            reg [WIDTH-1:0] propagate_held;
            reg [WIDTH-1:0] bit_held;
            reg [10:0] exp_held;
            reg [5:0] flags_held;
            always @(posedge clk) begin
                generate_held <= group_generate[4];
                propagate_held <= group_propagate[4];
                bit_held <= propagate_bit;
                exp_held <= stage1_exp;
                flags_held <= {stage1_subtract, stage1_sign, stage1_nan, stage1_inf, stage1_inf_sign, stage1_zero_sign};
            end
            assign cut_generate = generate_held;
            assign cut_propagate = propagate_held;
            assign late_propagate_bit = bit_held;
            assign late_exp = exp_held;
            assign {late_subtract, late_sign, late_nan, late_inf, late_inf_sign, late_zero_sign} = flags_held;
        end else begin : extra_direct
            assign cut_generate = group_generate[4];
            assign cut_propagate = group_propagate[4];
            assign late_propagate_bit = propagate_bit;
            assign late_exp = stage1_exp;
            assign {late_subtract, late_sign, late_nan, late_inf, late_inf_sign, late_zero_sign} = {stage1_subtract, stage1_sign, stage1_nan, stage1_inf, stage1_inf_sign, stage1_zero_sign};
        end
    endgenerate

    generate
        for (level = 0; level < 7; level = level + 1) begin : prefix_level
            if (level == 4) begin : cut
                assign level_generate[level] = cut_generate;
                assign level_propagate[level] = cut_propagate;
            end else begin : direct
                assign level_generate[level] = group_generate[level];
                assign level_propagate[level] = group_propagate[level];
            end
            for (i = 0; i < WIDTH; i = i + 1) begin : node
                if ((i >> level) % 2 == 1) begin : merge
                    localparam LOW = ((i >> level) << level) - 1;
                    assign group_generate[level+1][i] = level_generate[level][i] | (level_propagate[level][i] & level_generate[level][LOW]);
                    assign group_propagate[level+1][i] = level_propagate[level][i] & level_propagate[level][LOW];
                end else begin : pass
                    assign group_generate[level+1][i] = level_generate[level][i];
                    assign group_propagate[level+1][i] = level_propagate[level][i];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carry_zero = {group_generate[7][WIDTH-2:0], 1'b0};
    wire [WIDTH-1:0] carry_one = {group_generate[7][WIDTH-2:0] | group_propagate[7][WIDTH-2:0], 1'b1};
    wire [WIDTH-1:0] total = late_propagate_bit ^ carry_zero;
    wire [WIDTH-1:0] total_plus_one = late_propagate_bit ^ carry_one;

    // an effective subtraction adds the inverted addend plus one, and a negative
    // difference is negated by taking the complement of the sum without the one
    wire negative = late_subtract & total_plus_one[WIDTH-1];
    wire [75:0] magnitude = negative ? ~total[75:0] : (late_subtract ? total_plus_one[75:0] : total[75:0]);
    wire result_sign = late_sign ^ negative;

    // stage 2 register
    reg [75:0] stage2_magnitude;
    reg [10:0] stage2_exp;
    reg stage2_sign;
    reg stage2_nan;
    reg stage2_inf;
    reg stage2_inf_sign;
    reg stage2_zero_sign;

    always @(posedge clk) begin
        stage2_magnitude <= magnitude;
        stage2_exp <= late_exp;
        stage2_sign <= result_sign;
        stage2_nan <= late_nan;
        stage2_inf <= late_inf;
        stage2_inf_sign <= late_inf_sign;
        stage2_zero_sign <= late_zero_sign;
    end

    // leading zero count over the magnitude padded to 128 bits
    wire nonzero;
    wire [6:0] leading_zeros;

    rtu_lzc #(.LEVELS(7)) u_count (
        .in({stage2_magnitude, 52'd0}),
        .valid(nonzero),
        .count(leading_zeros)
    );

    // normalize
    wire [75:0] normalized = stage2_magnitude << leading_zeros;
    wire [10:0] normal_exp = stage2_exp - {4'b0000, leading_zeros};

    // stage 3 register
    reg [24:0] stage3_significand;
    reg stage3_sticky;
    reg [7:0] stage3_exp;
    reg stage3_exp_low;
    reg stage3_exp_high;
    reg stage3_next_low;
    reg stage3_next_high;
    reg stage3_nonzero;
    reg stage3_sign;
    reg stage3_nan;
    reg stage3_inf;
    reg stage3_inf_sign;
    reg stage3_zero_sign;

    always @(posedge clk) begin
        stage3_significand <= normalized[75:51];
        stage3_sticky <= |normalized[50:0];
        stage3_exp <= normal_exp[7:0];
        stage3_exp_low <= normal_exp[10] | (normal_exp == 11'd0);
        stage3_exp_high <= ~normal_exp[10] & (normal_exp >= 11'd255);
        stage3_next_low <= normal_exp[10];
        stage3_next_high <= ~normal_exp[10] & (normal_exp >= 11'd254);
        stage3_nonzero <= nonzero;
        stage3_sign <= stage2_sign;
        stage3_nan <= stage2_nan;
        stage3_inf <= stage2_inf;
        stage3_inf_sign <= stage2_inf_sign;
        stage3_zero_sign <= stage2_zero_sign;
    end

    // round to nearest even
    wire round_up = stage3_significand[0] & (stage3_sticky | stage3_significand[1]);
    wire [23:0] rounded = stage3_significand[24:1] + {23'd0, round_up};
    wire carry_out = round_up & (&stage3_significand[24:1]);
    wire [7:0] rounded_exp = stage3_exp + {7'd0, carry_out};
    wire underflow = carry_out ? stage3_next_low : stage3_exp_low;
    wire overflow = carry_out ? stage3_next_high : stage3_exp_high;

    // result select
    wire [31:0] result;

    rtu_fp_result u_result (
        .nan(stage3_nan),
        .inf(stage3_inf),
        .inf_sign(stage3_inf_sign),
        .nonzero(stage3_nonzero),
        .zero_sign(stage3_zero_sign),
        .underflow(underflow),
        .overflow(overflow),
        .sign(stage3_sign),
        .exp(rounded_exp),
        .fraction(rounded[22:0]),
        .y(result)
    );

    always @(posedge clk) begin
        y <= result;
    end

endmodule
