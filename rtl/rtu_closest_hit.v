module rtu_closest_hit #(
    parameter RAY_BITS = 2
) (
    input  wire          clk,
    input  wire          scan_en,
    input  wire [7:0]    lane_valid,
    input  wire [1063:0] lane_data,
    input  wire [128 * RAY_BITS - 1:0] slot_ray,
    input  wire          init_valid,
    input  wire [2:0]    init_lane,
    input  wire [RAY_BITS - 1:0] init_ray,
    input  wire [31:0]   init_tmax,
    input  wire [7:0]    read_select,
    input  wire [8 * RAY_BITS - 1:0] read_ray,
    output wire [128:0]  read_record
);

    localparam RAY_REGISTERS = 1 << RAY_BITS;

    genvar g;
    genvar r;

    wire [128:0] lane_record [0:7];
    reg  [128:0] read_value;
    integer      index;

    // a below b as unsigned numbers. The tree keeps the compare in front of
    // the clock-gate enable to six levels
    function below;
        input [63:0] a;
        input [63:0] b;
        reg   [63:0] less;
        reg   [63:0] same;
        integer      span;
        integer      position;
        begin
            less = ~a & b;
            same = ~(a ^ b);
            for (span = 1; span < 64; span = 2 * span) begin
                for (position = 0; position < 64; position = position + 2 * span) begin
                    less[position] = less[position + span] | (same[position + span] & less[position]);
                    same[position] = same[position + span] & same[position];
                end
            end
            below = less[0];
        end
    endfunction

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_lane
            wire [132:0] result;
            wire         result_hit;
            wire [31:0]  result_t;
            wire [31:0]  result_prim;
            wire [3:0]   result_tag;
            wire [RAY_BITS - 1:0] result_ray;
            wire         init_lane_match;
            wire [128:0] record [0:RAY_REGISTERS - 1];

            assign result = lane_data[133 * g +: 133];
            assign result_tag = result[3:0];
            assign result_hit = lane_valid[g] & result[4];
            assign result_t = result[36:5];
            assign result_prim = result[132:101];
            assign result_ray = slot_ray[RAY_BITS * (16 * g + result_tag) +: RAY_BITS];
            assign init_lane_match = init_valid & (init_lane == g);

            for (r = 0; r < RAY_REGISTERS; r = r + 1) begin : g_ray
                reg         hit_q;
                reg  [31:0] t_q;
                reg  [31:0] u_q;
                reg  [31:0] v_q;
                reg  [31:0] prim_q;
                wire        closer;
                wire        take_result;
                wire        take_init;
                wire        gated_clk;

                // equal distance goes to the lower primitive ID, which makes
                // the outcome independent of arrival order
                assign closer = ~hit_q | below({result_t, result_prim}, {t_q, prim_q});
                assign take_result = result_hit & (result_ray == r) & closer;
                assign take_init = init_lane_match & (init_ray == r);

                // the register loads only through its gate and needs no hold path
                rtu_clock_gate u_gate (
                    .clk       (clk),
                    .enable    (take_init | take_result),
                    .scan_en   (scan_en),
                    .gated_clk (gated_clk)
                );

                always @(posedge gated_clk) begin
                    if (take_init) begin
                        hit_q <= 1'b0;
                        t_q <= init_tmax;
                        u_q <= 32'd0;
                        v_q <= 32'd0;
                        prim_q <= 32'd0;
                    end else begin
                        hit_q <= 1'b1;
                        t_q <= result_t;
                        u_q <= result[68:37];
                        v_q <= result[100:69];
                        prim_q <= result_prim;
                    end
                end

                assign record[r] = {prim_q, v_q, u_q, t_q, hit_q};
            end

            // the ray to read is known a cycle ahead, which leaves only the
            // lane choice on the completion path
            assign lane_record[g] = record[read_ray[RAY_BITS * g +: RAY_BITS]];
        end
    endgenerate

    // one-hot lane select from the completion logic
    always @(*) begin
        read_value = 129'd0;
        for (index = 0; index < 8; index = index + 1) begin
            read_value = read_value | ({129{read_select[index]}} & lane_record[index]);
        end
    end

    assign read_record = read_value;

endmodule
