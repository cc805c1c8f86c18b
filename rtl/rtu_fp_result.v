// Result word of the floating-point units (rtu_fadd, rtu_fma) from their last stage's flags and
// rounded fields, in priority order: a NaN operand gives the quiet NaN, an infinite operand
// infinity, a zero result signed zero, then underflow flushes to signed zero and overflow
// saturates to signed infinity. The units register the word.
module rtu_fp_result (
    input wire nan,
    input wire inf,
    input wire inf_sign,
    input wire nonzero,
    input wire zero_sign,
    input wire underflow,
    input wire overflow,
    input wire sign,
    input wire [7:0] exp,
    input wire [22:0] fraction,
    output reg [31:0] y
);

    always @(*) begin
        if (nan) begin
            y = 32'h7fc00000;
        end else if (inf) begin
            y = {inf_sign, 31'h7f800000};
        end else if (~nonzero) begin
            y = {zero_sign, 31'd0};
        end else if (underflow) begin
            y = {sign, 31'd0};
        end else if (overflow) begin
            y = {sign, 31'h7f800000};
        end else begin
            y = {sign, exp, fraction};
        end
    end

endmodule
