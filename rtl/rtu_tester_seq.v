module rtu_tester_seq #(
    parameter FMA_UNITS = 2,
    parameter SLOTS = 6,
    parameter SLOT_BITS = 3
) (
    input clk,
    input reset,
    input scan_en,
    input head_valid,
    input [319:0] head_data,
    output head_pop,
    input slot_release,
    output reg [4:0] phase,
    output start,
    output reg [SLOT_BITS-1:0] start_slot,
    output [287:0] start_vertices,
    output [95:0] start_origin,
    output [127:0] start_constants,
    output [38:0] start_header
);

    localparam INTERVAL = 24 / FMA_UNITS;

    function [31:0] component;
        input [95:0] vector;
        input [1:0] axis;
        begin
            case (axis)
                2'd0: component = vector[31:0];
                2'd1: component = vector[63:32];
                default: component = vector[95:64];
            endcase
        end
    endfunction

    // start interval phase
    always @(posedge clk) begin
        if (reset || phase == INTERVAL - 1)
            phase <= 5'd0;
        else
            phase <= phase + 5'd1;
    end

    // batch context from each header copy
    // entries are framed by counting, so a header copy is due once no triangle is left
    wire is_header;
    reg [4:0] triangles_left;
    wire load_context;
    wire context_clock;
    reg [95:0] origin_q;
    reg [127:0] constants_q;
    reg [5:0] axes_q;
    reg [2:0] lane_q;
    reg [3:0] tag_q;

    assign is_header = (triangles_left == 5'd0);
    assign load_context = head_valid && is_header;

    rtu_clock_gate u_context_gate (
        .clk(clk),
        .enable(load_context),
        .scan_en(scan_en),
        .gated_clk(context_clock)
    );

    // origin is stored in sheared axis order, x in the low word
    always @(posedge context_clock) begin
        origin_q <= {component(head_data[95:0], head_data[229:228]),
                     component(head_data[95:0], head_data[227:226]),
                     component(head_data[95:0], head_data[225:224])};
        constants_q <= head_data[223:96];
        axes_q <= head_data[229:224];
        lane_q <= head_data[232:230];
        tag_q <= head_data[242:239];
    end

    // the packer writes counts of 1 to BATCH_MAX; after a count of 0 the next entry is a header copy
    always @(posedge clk) begin
        if (reset)
            triangles_left <= 5'd0;
        else if (load_context)
            triangles_left <= head_data[238:234];
        else if (start)
            triangles_left <= triangles_left - 5'd1;
    end

    // result slots reserved from start until the result leaves
    reg [SLOT_BITS:0] slots_used;
    wire slot_free;

    assign slot_free = (slots_used < SLOTS);
    assign start = (phase == INTERVAL - 1) && head_valid && !is_header && slot_free;
    assign head_pop = load_context || start;

    always @(posedge clk) begin
        if (reset)
            slots_used <= {(SLOT_BITS+1){1'b0}};
        else if (start && !slot_release)
            slots_used <= slots_used + 1'b1;
        else if (!start && slot_release)
            slots_used <= slots_used - 1'b1;
    end

    always @(posedge clk) begin
        if (reset)
            start_slot <= {SLOT_BITS{1'b0}};
        else if (start && start_slot == SLOTS - 1)
            start_slot <= {SLOT_BITS{1'b0}};
        else if (start)
            start_slot <= start_slot + 1'b1;
    end

    // vertices in sheared axis order
    genvar vertex;

    generate
        for (vertex = 0; vertex < 3; vertex = vertex + 1) begin : permute
            assign start_vertices[vertex*96 +: 32] = component(head_data[vertex*96 +: 96], axes_q[1:0]);
            assign start_vertices[vertex*96+32 +: 32] = component(head_data[vertex*96 +: 96], axes_q[3:2]);
            assign start_vertices[vertex*96+64 +: 32] = component(head_data[vertex*96 +: 96], axes_q[5:4]);
        end
    endgenerate

    assign start_origin = origin_q;
    assign start_constants = constants_q;
    assign start_header = {head_data[319:288], tag_q, lane_q};

endmodule
