module rtu_fadd (
    input wire clk,
    input wire [31:0] a,
    input wire [31:0] b,
    output reg [31:0] y
);

    // operand registers
    reg [31:0] a_held;
    reg [31:0] b_held;

    always @(posedge clk) begin
        a_held <= a;
        b_held <= b;
    end

    // unpack
    wire a_sign = a_held[31];
    wire b_sign = b_held[31];
    wire [7:0] a_exp = a_held[30:23];
    wire [7:0] b_exp = b_held[30:23];
    wire a_zero = (a_exp == 8'd0);
    wire b_zero = (b_exp == 8'd0);
    wire a_max = (a_exp == 8'hff);
    wire b_max = (b_exp == 8'hff);
    wire a_nan = a_max & (a_held[22:0] != 23'd0);
    wire b_nan = b_max & (b_held[22:0] != 23'd0);
    wire a_inf = a_max & (a_held[22:0] == 23'd0);
    wire b_inf = b_max & (b_held[22:0] == 23'd0);
    wire [22:0] a_frac = a_held[22:0] & {23{~a_zero}};
    wire [22:0] b_frac = b_held[22:0] & {23{~b_zero}};

    // specials
    wire special_nan = a_nan | b_nan | (a_inf & b_inf & (a_sign != b_sign));
    wire special_inf = a_inf | b_inf;
    wire special_inf_sign = a_inf ? a_sign : b_sign;
    wire zero_sign = a_zero & b_zero & a_sign & b_sign;
    wire subtract = a_sign ^ b_sign;

    // order by magnitude
    wire a_larger = {a_exp, a_frac} >= {b_exp, b_frac};
    wire [7:0] large_exp = a_larger ? a_exp : b_exp;
    wire large_sign = a_larger ? a_sign : b_sign;
    wire [23:0] large_mant = a_larger ? {~a_zero, a_frac} : {~b_zero, b_frac};
    wire [23:0] small_mant = a_larger ? {~b_zero, b_frac} : {~a_zero, a_frac};
    wire [7:0] difference = a_larger ? (a_exp - b_exp) : (b_exp - a_exp);

    // align the smaller operand, bit 0 of the window is its sticky bit
    wire small_gone = (difference > 8'd26);
    wire [4:0] shift_amount = small_gone ? 5'd0 : difference[4:0];
    wire [49:0] small_shifted = {small_mant & {24{~small_gone}}, 26'd0} >> shift_amount;

    // past 26 places the smaller operand is below a quarter unit of the larger and
    // cannot change the rounded sum, so it is dropped without a sticky bit
    wire small_sticky = |small_shifted[23:0];
    wire [26:0] small_aligned = {small_shifted[49:24], small_sticky};

    // stage 1 register
    reg [23:0] stage1_large;
    reg [26:0] stage1_small;
    reg [7:0] stage1_exp;
    reg stage1_subtract;
    reg stage1_sign;
    reg stage1_nan;
    reg stage1_inf;
    reg stage1_inf_sign;
    reg stage1_zero_sign;

    always @(posedge clk) begin
        stage1_large <= large_mant;
        stage1_small <= small_aligned;
        stage1_exp <= large_exp;
        stage1_subtract <= subtract;
        stage1_sign <= large_sign;
        stage1_nan <= special_nan;
        stage1_inf <= special_inf;
        stage1_inf_sign <= special_inf_sign;
        stage1_zero_sign <= zero_sign;
    end

    // add or subtract, never negative
    wire [27:0] large_window = {1'b0, stage1_large, 3'b000};
    wire [27:0] small_window = {1'b0, stage1_small};
    wire [27:0] small_operand = small_window ^ {28{stage1_subtract}};
    wire [28:0] total_with_carry = {large_window, 1'b1} + {small_operand, stage1_subtract};
    wire [27:0] total = total_with_carry[28:1];

    // leading zero count over the sum padded to 32 bits
    wire count_nonzero;
    wire [4:0] leading_zeros;

    rtu_lzc #(.LEVELS(5)) u_count (
        .in({total, 4'd0}),
        .valid(count_nonzero),
        .count(leading_zeros)
    );

    // stage 2 register
    reg [27:0] stage2_total;
    reg [4:0] stage2_shift;
    reg [9:0] stage2_exp;
    reg stage2_nonzero;
    reg stage2_sign;
    reg stage2_nan;
    reg stage2_inf;
    reg stage2_inf_sign;
    reg stage2_zero_sign;

    always @(posedge clk) begin
        stage2_total <= total;
        stage2_shift <= leading_zeros;
        stage2_exp <= {2'b00, stage1_exp} + 10'd1 - {5'd0, leading_zeros};
        stage2_nonzero <= count_nonzero;
        stage2_sign <= stage1_sign;
        stage2_nan <= stage1_nan;
        stage2_inf <= stage1_inf;
        stage2_inf_sign <= stage1_inf_sign;
        stage2_zero_sign <= stage1_zero_sign;
    end

    // normalize and round to nearest even
    wire [27:0] normalized = stage2_total << stage2_shift;
    wire sticky = |normalized[2:0];
    wire round_up = normalized[3] & (sticky | normalized[4]);
    wire [24:0] rounded = {1'b0, normalized[27:4]} + {24'd0, round_up};
    wire [9:0] rounded_exp = stage2_exp + {9'd0, rounded[24]};
    wire underflow = rounded_exp[9] | (rounded_exp == 10'd0);
    wire overflow = ~rounded_exp[9] & (rounded_exp >= 10'd255);

    // result select
    wire [31:0] result;

    rtu_fp_result u_result (
        .nan(stage2_nan),
        .inf(stage2_inf),
        .inf_sign(stage2_inf_sign),
        .nonzero(stage2_nonzero),
        .zero_sign(stage2_zero_sign),
        .underflow(underflow),
        .overflow(overflow),
        .sign(stage2_sign),
        .exp(rounded_exp[7:0]),
        .fraction(rounded[22:0]),
        .y(result)
    );

    always @(posedge clk) begin
        y <= result;
    end

endmodule
