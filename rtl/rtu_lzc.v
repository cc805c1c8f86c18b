// Leading zero count of a 2**LEVELS bit word, as a tree of LEVELS levels: each node passes on
// the count of its upper half where that half holds a one, and otherwise the count of its lower
// half plus the upper half's width. `valid` is 0 for a zero word, and `count` is then all ones.
module rtu_lzc #(
    parameter LEVELS = 5
) (
    input wire [(1 << LEVELS) - 1:0] in,
    output wire valid,
    output wire [LEVELS - 1:0] count
);

    localparam WIDTH = 1 << LEVELS;

    wire [WIDTH-1:0] count_valid [0:LEVELS];
    wire [LEVELS*WIDTH-1:0] count_value [0:LEVELS];

    assign count_valid[0] = in;
    assign count_value[0] = {(LEVELS * WIDTH){1'b0}};

    genvar level;
    genvar i;

    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : count_level
            for (i = 0; i < (WIDTH >> level); i = i + 1) begin : node
                wire high_valid = count_valid[level-1][2*i+1];
                wire low_valid = count_valid[level-1][2*i];
                wire [LEVELS-1:0] high_value = count_value[level-1][LEVELS*(2*i+1)+LEVELS-1:LEVELS*(2*i+1)];
                wire [LEVELS-1:0] low_value = count_value[level-1][LEVELS*(2*i)+LEVELS-1:LEVELS*(2*i)];
                assign count_valid[level][i] = high_valid | low_valid;
                assign count_value[level][LEVELS*i+LEVELS-1:LEVELS*i] = ({LEVELS{high_valid}} & high_value) | ({LEVELS{~high_valid}} & (low_value | ({{(LEVELS-1){1'b0}}, 1'b1} << (level - 1))));
            end
            assign count_valid[level][WIDTH-1:(WIDTH>>level)] = {(WIDTH - (WIDTH >> level)){1'b0}};
            assign count_value[level][LEVELS*WIDTH-1:LEVELS*(WIDTH>>level)] = {(LEVELS * WIDTH - LEVELS * (WIDTH >> level)){1'b0}};
        end
    endgenerate

    assign valid = count_valid[LEVELS][0];
    assign count = count_value[LEVELS][LEVELS-1:0];

endmodule
