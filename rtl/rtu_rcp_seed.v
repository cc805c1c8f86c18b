module rtu_rcp_seed (
    input wire [22:0] fraction,
    output wire [31:0] seed
);

    // knot k holds round(2^22 / (64 + k)), so 1/m scaled by 2^16
    function [16:0] knot;
        input integer k;
        begin
            knot = ((2 ** 23) / (64 + k) + 1) / 2;
        end
    endfunction

    // knots, knots plus one and the differences to the next knot
    wire [16:0] knot_table [0:63];
    wire [16:0] next_table [0:63];
    wire [9:0] step_table [0:63];

    genvar k;

    generate
        for (k = 0; k < 64; k = k + 1) begin : table_entry
            assign knot_table[k] = knot(k);
            assign next_table[k] = knot(k) + 17'd1;
            assign step_table[k] = knot(k) - knot(k + 1);
        end
    endgenerate

    wire [5:0] segment = fraction[22:17];
    wire [8:0] position = fraction[16:8];
    wire [9:0] step = step_table[segment];

    // radix-4 booth rows of minus step times position, with the plus one of a
    // negative row placed in a free low bit of the next row
    wire [10:0] digits = {1'b0, position, 1'b0};
    wire [4:0] negative;
    wire [25:0] rows [0:5];

    generate
        for (k = 0; k < 5; k = k + 1) begin : booth
            wire [2:0] triple = digits[2*k+2:2*k];
            wire single = triple[0] ^ triple[1];
            wire double = (triple == 3'b011) | (triple == 3'b100);
            wire [10:0] magnitude = ({11{single}} & {1'b0, step}) | ({11{double}} & {step, 1'b0});
            wire [25:0] extended = {15'd0, magnitude} ^ {26{negative[k]}};
            assign negative[k] = ~triple[2] & (triple[1] | triple[0]);
            if (k == 0) begin : first
                assign rows[1] = extended;
            end else begin : other
                assign rows[k+1] = (extended << (2 * k)) | ({25'd0, negative[k-1]} << (2 * k - 2));
            end
        end
    endgenerate

    // knot * 2^9 + 511 with the plus one of the top digit folded in
    assign rows[0] = negative[4] ? {next_table[segment], 9'h0ff} : {knot_table[segment], 9'h1ff};

    function [25:0] carry_row;
        input [25:0] first;
        input [25:0] second;
        input [25:0] third;
        begin
            carry_row = {(first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]), 1'b0};
        end
    endfunction

    // carry-save tree, 6 rows to 2, then knot * 2^9 + 511 - step * position
    wire [25:0] level1 [0:3];
    wire [25:0] level2 [0:2];

    assign level1[0] = rows[0] ^ rows[1] ^ rows[2];
    assign level1[1] = carry_row(rows[0], rows[1], rows[2]);
    assign level1[2] = rows[3] ^ rows[4] ^ rows[5];
    assign level1[3] = carry_row(rows[3], rows[4], rows[5]);
    assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
    assign level2[1] = carry_row(level1[0], level1[1], level1[2]);
    assign level2[2] = level1[3];

    wire [25:0] merged_sum = level2[0] ^ level2[1] ^ level2[2];
    wire [25:0] merged_carry = carry_row(level2[0], level2[1], level2[2]);
    wire [25:0] total = merged_sum + merged_carry;
    wire [16:0] reciprocal = total[25:9];

    // the value lies in (2^15, 2^16], so the exponent is 126 except for 1.0
    assign seed = reciprocal[16] ? 32'h3f800000 : {1'b0, 8'd126, reciprocal[14:0], 8'd0};

endmodule
