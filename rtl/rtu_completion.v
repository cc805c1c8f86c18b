module rtu_completion #(
    parameter RAY_BITS = 2
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          alloc_valid,
    input  wire [2:0]    alloc_lane,
    input  wire [3:0]    alloc_tag,
    input  wire [4:0]    alloc_count,
    input  wire          alloc_start,
    output wire          init_valid,
    output wire [RAY_BITS - 1:0] init_ray,
    input  wire [7:0]    lane_valid,
    input  wire [1063:0] lane_data,
    output wire [7:0]    lane_free,
    output wire [31:0]   lane_free_tag,
    output wire [7:0]    lane_reuse_busy,
    input  wire          output_free,
    output wire          complete_valid,
    output wire [2:0]    complete_lane,
    output wire [3:0]    complete_tag,
    output wire [7:0]    complete_select,
    output wire [8 * RAY_BITS - 1:0] complete_ray,
    output wire [127:0]  slot_valid,
    output wire [128 * RAY_BITS - 1:0] slot_ray
);

    localparam RAY_REGISTERS = 1 << RAY_BITS;

    // slot state
    reg  [127:0] valid_q;
    reg  [128 * RAY_BITS - 1:0] ray_q;
    reg  [127:0] done_q;
    reg  [4:0]   count_q [0:127];
    reg  [127:0] eligible_q;
    reg  [8 * RAY_BITS - 1:0] current_q;
    reg  [7:0]   started_q;
    reg  [8 * RAY_BITS - 1:0] lane_ray_q;
    reg  [7:0]   lane_free_q;
    reg  [3:0]   lane_free_tag_q [0:7];
    reg  [7:0]   reuse_busy_q;
    reg  [7:0]   pointer_lane_q;
    reg  [7:0]   pointer_after_q;
    reg  [15:0]  pointer_tags_q;
    reg  [7:0]   pointer_lane_next;
    reg  [7:0]   pointer_after_next;
    reg  [15:0]  pointer_tags_next;

    reg  [127:0] allocate;
    reg  [127:0] decrement;
    reg  [127:0] vacate;
    reg  [127:0] kept;
    reg  [127:0] valid_next;
    reg  [128 * RAY_BITS - 1:0] ray_next;
    reg  [127:0] done_next;
    reg  [4:0]   count_next [0:127];
    reg  [127:0] eligible_next;
    reg  [8 * RAY_BITS - 1:0] current_next;
    reg  [7:0]   started_next;
    reg  [7:0]   reuse_busy_next;
    reg  [8 * RAY_BITS - 1:0] lane_ray_next;
    reg  [RAY_REGISTERS - 1:0] ray_busy;
    reg  [RAY_BITS - 1:0] lane_current;
    reg  [RAY_BITS - 1:0] ray_index;
    reg  [7:0]   lane_free_next;
    reg  [3:0]   lane_free_tag_next [0:7];
    reg  [15:0]  free_mask;

    // selection
    reg  [7:0]   lane_any;
    reg  [15:0]  lane_first [0:7];
    reg  [15:0]  pointer_lane_masked;
    reg  [15:0]  masked_first;
    reg          wrap_needed;
    reg  [7:0]   lane_pick;
    reg  [7:0]   chosen_lane;
    reg  [15:0]  chosen_tag;
    reg  [2:0]   chosen_lane_index;
    reg  [7:0]   lanes_after;
    reg  [3:0]   chosen_tag_index;
    integer      ray;
    integer      step;
    integer      start_lane;
    wire         start_effective;
    wire         complete;
    integer      slot;
    integer      lane;
    integer      tag;

    function [7:0] first_lane;
        input [7:0] candidates;
        reg   [7:0] seen;
        integer     bit_index;
        begin
            seen = 8'd0;
            for (bit_index = 1; bit_index < 8; bit_index = bit_index + 1) begin
                seen[bit_index] = seen[bit_index - 1] | candidates[bit_index - 1];
            end
            first_lane = candidates & ~seen;
        end
    endfunction

    function [15:0] first_of;
        input [15:0] candidates;
        reg   [15:0] seen;
        integer      bit_index;
        begin
            seen = 16'd0;
            for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin
                seen[bit_index] = seen[bit_index - 1] | candidates[bit_index - 1];
            end
            first_of = candidates & ~seen;
        end
    endfunction

    // the first header of a lane after reset always starts a ray
    assign start_effective = alloc_start | ~started_q[alloc_lane];
    assign init_valid = alloc_valid & start_effective;
    assign init_ray = current_q[RAY_BITS * alloc_lane +: RAY_BITS] + 1'b1;

    // slot events
    always @(*) begin
        for (slot = 0; slot < 128; slot = slot + 1) begin
            allocate[slot] = alloc_valid & ({alloc_lane, alloc_tag} == slot[6:0]);
            decrement[slot] = lane_valid[slot / 16] & (lane_data[133 * (slot / 16) +: 4] == slot[3:0]);
            vacate[slot] = complete & chosen_lane[slot / 16] & chosen_tag[slot % 16];
        end
    end

    always @(*) begin
        current_next = current_q;
        started_next = started_q;
        if (alloc_valid) begin
            started_next[alloc_lane] = 1'b1;
        end

        // the lane is decoded here because Yosys writes a part select at a
        // variable offset as a shift that Verilator reads as zero past lane 0
        for (start_lane = 0; start_lane < 8; start_lane = start_lane + 1) begin
            if (init_valid & (alloc_lane == start_lane[2:0])) begin
                current_next[RAY_BITS * start_lane +: RAY_BITS] = init_ray;
            end
        end

        for (slot = 0; slot < 128; slot = slot + 1) begin
            kept[slot] = valid_q[slot] | allocate[slot];
            valid_next[slot] = kept[slot] & ~vacate[slot];
            if (allocate[slot]) begin
                ray_next[RAY_BITS * slot +: RAY_BITS] = current_next[RAY_BITS * (slot / 16) +: RAY_BITS];
                count_next[slot] = alloc_count;
                done_next[slot] = alloc_count == 5'd0;
            end else begin
                ray_next[RAY_BITS * slot +: RAY_BITS] = ray_q[RAY_BITS * slot +: RAY_BITS];
                count_next[slot] = count_q[slot] - {4'd0, decrement[slot]};
                done_next[slot] = decrement[slot] ? (count_q[slot] == 5'd1) : done_q[slot];
            end
        end
    end

    // lane state ignores this cycle's completion to keep the selection out of
    // these paths. A freed slot shows one cycle later
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            free_mask = ~kept[16 * lane +: 16];
            lane_free_next[lane] = free_mask != 16'd0;

            // rays with leaves out. A slot allocated this cycle belongs to
            // the current ray, which neither test below reads, so only the
            // registered slots are searched
            lane_current = current_next[RAY_BITS * lane +: RAY_BITS];
            for (ray = 0; ray < RAY_REGISTERS; ray = ray + 1) begin
                ray_busy[ray] = 1'b0;
                for (tag = 0; tag < 16; tag = tag + 1) begin
                    ray_busy[ray] = ray_busy[ray] | (valid_q[16 * lane + tag] & (ray_q[RAY_BITS * (16 * lane + tag) +: RAY_BITS] == ray[RAY_BITS - 1:0]));
                end
            end

            // a ray start takes the next register, which still belongs to
            // the lane's oldest ray while that ray has leaves out
            ray_index = lane_current + 1'b1;
            reuse_busy_next[lane] = ray_busy[ray_index];

            // only the oldest ray with leaves out may complete
            lane_ray_next[RAY_BITS * lane +: RAY_BITS] = lane_current;
            for (step = RAY_REGISTERS - 1; step > 0; step = step - 1) begin
                ray_index = lane_current + step[RAY_BITS - 1:0];
                if (ray_busy[ray_index]) begin
                    lane_ray_next[RAY_BITS * lane +: RAY_BITS] = ray_index;
                end
            end

            lane_free_tag_next[lane] = 4'd0;
            for (tag = 15; tag >= 0; tag = tag - 1) begin
                if (free_mask[tag]) begin
                    lane_free_tag_next[lane] = tag[3:0];
                end
            end
            for (tag = 0; tag < 16; tag = tag + 1) begin
                eligible_next[16 * lane + tag] = valid_next[16 * lane + tag] & done_next[16 * lane + tag] & (ray_next[RAY_BITS * (16 * lane + tag) +: RAY_BITS] == lane_ray_next[RAY_BITS * lane +: RAY_BITS]);
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            valid_q <= 128'd0;
            eligible_q <= 128'd0;
            current_q <= {8 * RAY_BITS{1'b0}};
            started_q <= 8'd0;
            lane_free_q <= 8'd0;
            reuse_busy_q <= 8'd0;
            lane_ray_q <= {8 * RAY_BITS{1'b0}};
        end else begin
            valid_q <= valid_next;
            eligible_q <= eligible_next;
            current_q <= current_next;
            started_q <= started_next;
            lane_free_q <= lane_free_next;
            reuse_busy_q <= reuse_busy_next;
            lane_ray_q <= lane_ray_next;
        end
    end

    // slot contents are qualified by valid_q
    always @(posedge clk) begin
        ray_q <= ray_next;
        done_q <= done_next;
    end

    genvar g;
    generate
        for (g = 0; g < 128; g = g + 1) begin : g_count
            always @(posedge clk) begin
                count_q[g] <= count_next[g];
            end
        end

        for (g = 0; g < 8; g = g + 1) begin : g_free_tag
            always @(posedge clk) begin
                if (reset) begin
                    lane_free_tag_q[g] <= 4'd0;
                end else begin
                    lane_free_tag_q[g] <= lane_free_tag_next[g];
                end
            end

            assign lane_free_tag[4 * g +: 4] = lane_free_tag_q[g];
        end
    endgenerate

    // round robin over all 128 slots, taken as the pointer's own lane from the
    // pointer's tag upward, then the other lanes in turn from their lowest tag.
    // The pointer is kept as one-hot lane and tag masks to keep decoders off
    // this path
    always @(*) begin
        pointer_lane_masked = 16'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_any[lane] = eligible_q[16 * lane +: 16] != 16'd0;
            lane_first[lane] = first_of(eligible_q[16 * lane +: 16]);
            pointer_lane_masked = pointer_lane_masked | ({16{pointer_lane_q[lane]}} & eligible_q[16 * lane +: 16]);
        end
        pointer_lane_masked = pointer_lane_masked & pointer_tags_q;
        masked_first = first_of(pointer_lane_masked);
        wrap_needed = pointer_lane_masked == 16'd0;
        lanes_after = lane_any & pointer_after_q;
        if (lanes_after != 8'd0) begin
            lane_pick = first_lane(lanes_after);
        end else begin
            lane_pick = first_lane(lane_any);
        end
        if (wrap_needed) begin
            chosen_lane = lane_pick;
            chosen_tag = 16'd0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                chosen_tag = chosen_tag | ({16{lane_pick[lane]}} & lane_first[lane]);
            end
        end else begin
            chosen_lane = pointer_lane_q;
            chosen_tag = masked_first;
        end
        chosen_lane_index = 3'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            if (chosen_lane[lane]) begin
                chosen_lane_index = lane[2:0];
            end
        end
        chosen_tag_index = 4'd0;
        for (tag = 0; tag < 16; tag = tag + 1) begin
            if (chosen_tag[tag]) begin
                chosen_tag_index = tag[3:0];
            end
        end
    end

    assign complete = output_free & (lane_any != 8'd0) & ~reset;

    // next pointer: one past the chosen slot
    always @(*) begin
        if (chosen_tag[15]) begin
            pointer_lane_next = {chosen_lane[6:0], chosen_lane[7]};
            pointer_tags_next = 16'hFFFF;
        end else begin
            pointer_lane_next = chosen_lane;
            pointer_tags_next[0] = 1'b0;
            for (tag = 1; tag < 16; tag = tag + 1) begin
                pointer_tags_next[tag] = pointer_tags_next[tag - 1] | chosen_tag[tag - 1];
            end
        end
        pointer_after_next[0] = 1'b0;
        for (lane = 1; lane < 8; lane = lane + 1) begin
            pointer_after_next[lane] = pointer_after_next[lane - 1] | pointer_lane_next[lane - 1];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pointer_lane_q <= 8'd1;
            pointer_after_q <= 8'hFE;
            pointer_tags_q <= 16'hFFFF;
        end else if (complete) begin
            pointer_lane_q <= pointer_lane_next;
            pointer_after_q <= pointer_after_next;
            pointer_tags_q <= pointer_tags_next;
        end
    end

    assign lane_free = lane_free_q;
    assign lane_reuse_busy = reuse_busy_q;
    assign complete_valid = complete;
    assign complete_lane = chosen_lane_index;
    assign complete_tag = chosen_tag_index;
    assign complete_select = chosen_lane;
    assign complete_ray = lane_ray_q;
    assign slot_valid = valid_q;
    assign slot_ray = ray_q;

endmodule
