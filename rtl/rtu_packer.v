module rtu_packer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire [383:0] beat_data,
    output wire         beat_take,
    input  wire [4:0]   batch_max,
    input  wire [7:0]   lane_free,
    input  wire [31:0]  lane_free_tag,
    input  wire [7:0]   lane_reuse_busy,
    input  wire [7:0]   qw_credit,
    output wire [7:0]   qw_valid,
    output wire [383:0] qw_data,
    output wire         alloc_valid,
    output wire [2:0]   alloc_lane,
    output wire [3:0]   alloc_tag,
    output wire [4:0]   alloc_count,
    output wire         alloc_start,
    output wire [31:0]  alloc_tmax
);

    // input beat fields
    wire         beat_marked;
    wire [2:0]   beat_lane;
    wire         beat_start;
    wire [4:0]   beat_count;
    wire [3:0]   beat_tag;
    wire [4:0]   beat_first;
    wire         expect_header;
    wire         lane_ready;
    wire         header_accept;
    wire         triangle_take;
    wire         discard;
    wire         p1_load;

    // leaf and pipeline state
    reg  [4:0]   triangles_left_q;
    reg          header_last_q;
    reg          p1_valid_q;
    reg          p1_header_q;
    reg  [383:0] p1_data_q;
    reg  [4:0]   p1_rest_q;
    reg  [4:0]   p1_batch_max_q;
    reg          p2_valid_q;
    reg          p2_header_q;
    reg  [383:0] p2_data_q;
    reg  [4:0]   p2_rest_q;
    reg  [4:0]   p2_batch_max_q;
    wire         p1_take;
    wire         p2_take;
    wire         p2_consume;

    // batch state
    reg  [4:0]   batch_left_q;
    reg  [4:0]   remaining_q;
    reg  [4:0]   leaf_batch_max_q;
    reg  [383:239] head_high_q;
    reg  [233:0] head_low_q;
    reg  [7:0]   current_slice_q;
    reg  [7:0]   select_q;
    reg          select_ok_q;
    reg  [4:0]   select_count_q;
    reg  [8:0]   credit_q [0:7];
    reg  [7:0]   credit_pulse_q;
    reg  [7:0]   qw_valid_q;
    reg  [383:0] qw_data_q;
    wire         load_first;
    wire         load_next;
    wire         load_triangle;
    wire         header_copy;
    wire [383:0] next_header;
    wire         head_clk;

    // slice choice
    reg          pending;
    reg  [4:0]   pending_count;
    reg  [5:0]   need;
    reg  [7:0]   qualifies;
    reg  [7:0]   others;
    reg  [7:0]   candidates;
    reg  [7:0]   wins;
    integer      slice;
    integer      other;

    // allocation request
    reg          alloc_valid_q;
    reg  [2:0]   alloc_lane_q;
    reg  [3:0]   alloc_tag_q;
    reg  [4:0]   alloc_count_q;
    reg          alloc_start_q;
    reg  [31:0]  alloc_tmax_q;

    assign beat_marked = beat_data[383];
    assign beat_lane = beat_data[232:230];
    assign beat_start = beat_data[233];
    assign beat_count = beat_data[238:234];
    assign beat_tag = lane_free_tag[4 * beat_lane +: 4];
    assign beat_first = (beat_count > batch_max) ? batch_max : beat_count;

    // the lane flags lag an allocation by one cycle, which limits header
    // acceptance to every other cycle
    assign expect_header = triangles_left_q == 5'd0;
    assign lane_ready = lane_free[beat_lane] & ~(beat_start & lane_reuse_busy[beat_lane]);
    assign header_accept = beat_valid & expect_header & beat_marked & lane_ready & ~header_last_q & p1_take;
    assign discard = beat_valid & expect_header & ~beat_marked;
    assign triangle_take = beat_valid & ~expect_header & p1_take;
    assign p1_load = triangle_take | (header_accept & (beat_count != 5'd0));
    assign beat_take = header_accept | discard | triangle_take;

    always @(posedge clk) begin
        if (reset) begin
            triangles_left_q <= 5'd0;
            header_last_q <= 1'b0;
        end else begin
            header_last_q <= header_accept;
            if (header_accept) begin
                triangles_left_q <= beat_count;
            end else if (triangle_take) begin
                triangles_left_q <= triangles_left_q - 5'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            alloc_valid_q <= 1'b0;
        end else begin
            alloc_valid_q <= header_accept;
        end
    end

    always @(posedge clk) begin
        if (header_accept) begin
            alloc_lane_q <= beat_lane;
            alloc_tag_q <= beat_tag;
            alloc_count_q <= beat_count;
            alloc_start_q <= beat_start;
            alloc_tmax_q <= beat_data[223:192];
        end
    end

    // two pipeline stages give the slice choice a cycle of its own before
    // the header copy reaches the write bus
    assign p2_take = ~p2_valid_q | p2_consume;
    assign p1_take = ~p1_valid_q | p2_take;

    always @(posedge clk) begin
        if (reset) begin
            p1_valid_q <= 1'b0;
            p2_valid_q <= 1'b0;
        end else begin
            if (p1_take) begin
                p1_valid_q <= p1_load;
            end
            if (p2_take) begin
                p2_valid_q <= p1_valid_q;
            end
        end
    end

    always @(posedge clk) begin
        if (p1_take && p1_load) begin
            p1_header_q <= header_accept;
            p1_rest_q <= beat_count - beat_first;
            p1_batch_max_q <= batch_max;
            if (header_accept) begin
                p1_data_q <= {beat_data[383:243], beat_tag, beat_first, beat_data[233:0]};
            end else begin
                p1_data_q <= beat_data;
            end
        end
    end

    always @(posedge clk) begin
        if (p2_take && p1_valid_q) begin
            p2_header_q <= p1_header_q;
            p2_rest_q <= p1_rest_q;
            p2_batch_max_q <= p1_batch_max_q;
            p2_data_q <= p1_data_q;
        end
    end

    // write bus
    assign load_first = p2_valid_q & p2_header_q & select_ok_q;
    assign load_triangle = p2_valid_q & ~p2_header_q & (batch_left_q != 5'd0);
    assign load_next = (batch_left_q == 5'd0) & (remaining_q != 5'd0) & select_ok_q;
    assign header_copy = load_first | load_next;
    assign p2_consume = load_first | load_triangle;
    assign next_header = {head_high_q, select_count_q, head_low_q};

    always @(posedge clk) begin
        if (reset) begin
            qw_valid_q <= 8'd0;
        end else if (header_copy) begin
            qw_valid_q <= select_q;
        end else if (load_triangle) begin
            qw_valid_q <= current_slice_q;
        end else begin
            qw_valid_q <= 8'd0;
        end
    end

    // bus data is qualified by qw_valid_q and loads every cycle
    always @(posedge clk) begin
        if (load_next) begin
            qw_data_q <= next_header;
        end else begin
            qw_data_q <= p2_data_q;
        end
    end

    rtu_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (load_first),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        head_high_q <= p2_data_q[383:239];
        head_low_q <= p2_data_q[233:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            batch_left_q <= 5'd0;
            remaining_q <= 5'd0;
            current_slice_q <= 8'd0;
        end else begin
            if (load_first) begin
                batch_left_q <= p2_data_q[238:234];
                remaining_q <= p2_rest_q;
            end else if (load_next) begin
                batch_left_q <= select_count_q;
                remaining_q <= remaining_q - select_count_q;
            end else if (load_triangle) begin
                batch_left_q <= batch_left_q - 5'd1;
            end
            if (header_copy) begin
                current_slice_q <= select_q;
            end
        end
    end

    always @(posedge clk) begin
        if (load_first) begin
            leaf_batch_max_q <= p2_batch_max_q;
        end
    end

    // credits: one per queue entry, returned by qw_credit pulses
    always @(posedge clk) begin
        if (reset) begin
            credit_pulse_q <= 8'd0;
        end else begin
            credit_pulse_q <= qw_credit;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_credit
            always @(posedge clk) begin
                if (reset) begin
                    credit_q[g] <= 9'd256;
                end else if (header_copy && select_q[g]) begin
                    credit_q[g] <= credit_q[g] + {8'd0, credit_pulse_q[g]} - {3'd0, select_count_q} - 9'd1;
                end else begin
                    credit_q[g] <= credit_q[g] + {8'd0, credit_pulse_q[g]};
                end
            end
        end
    endgenerate

    // the slice for the next header copy is chosen one cycle ahead. Header
    // copies are at least two cycles apart, which keeps the credits it reads
    // current
    always @(*) begin
        if (remaining_q != 5'd0) begin
            pending = 1'b1;
            pending_count = (remaining_q > leaf_batch_max_q) ? leaf_batch_max_q : remaining_q;
        end else if (p2_valid_q && p2_header_q) begin
            pending = 1'b1;
            pending_count = p2_data_q[238:234];
        end else begin
            pending = p1_valid_q & p1_header_q;
            pending_count = p1_data_q[238:234];
        end
        need = {1'b0, pending_count} + 6'd1;
        for (slice = 0; slice < 8; slice = slice + 1) begin
            qualifies[slice] = pending & (credit_q[slice] >= {3'd0, need});
        end
        others = qualifies & ~current_slice_q;
        candidates = (others != 8'd0) ? others : qualifies;
        for (slice = 0; slice < 8; slice = slice + 1) begin
            wins[slice] = candidates[slice];
            for (other = 0; other < 8; other = other + 1) begin
                if (other < slice) begin
                    wins[slice] = wins[slice] & (~candidates[other] | (credit_q[slice] > credit_q[other]));
                end else if (other > slice) begin
                    wins[slice] = wins[slice] & (~candidates[other] | (credit_q[slice] >= credit_q[other]));
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            select_ok_q <= 1'b0;
            select_q <= 8'd0;
        end else begin
            select_ok_q <= candidates != 8'd0;
            select_q <= wins;
        end
    end

    always @(posedge clk) begin
        select_count_q <= pending_count;
    end

    assign qw_valid = qw_valid_q;
    assign qw_data = qw_data_q;
    assign alloc_valid = alloc_valid_q;
    assign alloc_lane = alloc_lane_q;
    assign alloc_tag = alloc_tag_q;
    assign alloc_count = alloc_count_q;
    assign alloc_start = alloc_start_q;
    assign alloc_tmax = alloc_tmax_q;

endmodule
