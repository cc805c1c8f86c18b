module rtu_tester #(
    parameter FMA_UNITS = 2,
    parameter RESULT_LATENCY = 52,
    parameter SLOT_BITS = 3
) (
    input clk,
    input reset,
    input scan_en,
    input [4:0] phase,
    input start,
    input [SLOT_BITS-1:0] start_slot,
    input [287:0] start_vertices,
    input [95:0] start_origin,
    input [127:0] start_constants,
    output result_write,
    output [SLOT_BITS-1:0] result_slot,
    output [96:0] result_data
);

    localparam INTERVAL = 24 / FMA_UNITS;
    localparam FINAL_CYCLE = RESULT_LATENCY - 1;
    localparam AGES = FINAL_CYCLE / INTERVAL + 1;
    localparam FMA_LATENCY = 4;
    localparam ADD_LATENCY = 3;

    // value numbers, unit operation results first
    localparam UNIT_OPS = 36;
    localparam V_TRANSLATE = 0;
    localparam V_SHEAR = 9;
    localparam V_PRODUCT = 15;
    localparam V_U = 21;
    localparam V_V = 22;
    localparam V_W = 23;
    localparam V_UV = 24;
    localparam V_DET = 25;
    localparam V_P1 = 26;
    localparam V_P2 = 27;
    localparam V_P3 = 28;
    localparam V_T = 29;
    localparam V_LIMIT = 30;
    localparam V_ERROR = 31;
    localparam V_RCP = 32;
    localparam V_TP = 33;
    localparam V_UP = 34;
    localparam V_VP = 35;
    localparam V_SEED = 36;
    localparam V_VERTEX = 37;
    localparam V_ORIGIN = 46;
    localparam V_SX = 49;
    localparam V_SY = 50;
    localparam V_SZ = 51;
    localparam V_TMAX = 52;
    localparam V_OWNS = 53;
    localparam V_EDGES = 54;
    localparam V_RANGE = 55;
    localparam VALUES = 56;
    localparam C_NEG_ZERO = 60;
    localparam C_ONE = 61;
    localparam NONE = 63;

    // consumers, unit operations first
    localparam K_SEED = 36;
    localparam K_OWNS = 37;
    localparam K_EDGES = 38;
    localparam K_RANGE = 39;
    localparam K_FINAL = 40;
    localparam CONSUMERS = 41;
    localparam SOURCES = 6;

    localparam M_NONE = 0;
    localparam M_NEG = 1;
    localparam M_ABS = 2;
    localparam M_MANTISSA = 3;

    // cycle in which each operation's operands sit in the unit input registers, operation 0 first.
    // Cycle 0 is the first cycle of the start bank, and the multiplexer drives the operands a cycle earlier.
    localparam [287:0] ISSUE_ONE = {
        8'd5, 8'd2, 8'd4, 8'd3, 8'd4, 8'd2, 8'd3, 8'd1, 8'd1,
        8'd11, 8'd10, 8'd7, 8'd9, 8'd8, 8'd5,
        8'd14, 8'd12, 8'd16, 8'd17, 8'd18, 8'd19,
        8'd19, 8'd22, 8'd24, 8'd29, 8'd33,
        8'd23, 8'd28, 8'd37, 8'd46, 8'd45, 8'd39, 8'd44, 8'd51, 8'd49, 8'd50};
    localparam [287:0] ISSUE_TWO = {
        8'd4, 8'd4, 8'd1, 8'd2, 8'd3, 8'd2, 8'd5, 8'd3, 8'd1,
        8'd8, 8'd8, 8'd6, 8'd7, 8'd9, 8'd7,
        8'd14, 8'd12, 8'd13, 8'd14, 8'd15, 8'd13,
        8'd19, 8'd19, 8'd20, 8'd23, 8'd29,
        8'd23, 8'd28, 8'd36, 8'd41, 8'd39, 8'd35, 8'd40, 8'd46, 8'd46, 8'd45};
    localparam [287:0] ISSUE_THREE = {
        8'd6, 8'd1, 8'd2, 8'd3, 8'd5, 8'd2, 8'd3, 8'd1, 8'd5,
        8'd10, 8'd6, 8'd7, 8'd10, 8'd12, 8'd12,
        8'd17, 8'd17, 8'd17, 8'd19, 8'd12, 8'd15,
        8'd22, 8'd24, 8'd20, 8'd28, 8'd32,
        8'd26, 8'd31, 8'd37, 8'd43, 8'd37, 8'd38, 8'd43, 8'd48, 8'd48, 8'd48};

    // cycles of the seed lookup and of the ownership, edge and range checks
    localparam [31:0] STEPS_ONE = {8'd37, 8'd16, 8'd37, 8'd51};
    localparam [31:0] STEPS_TWO = {8'd33, 8'd14, 8'd33, 8'd46};
    localparam [31:0] STEPS_THREE = {8'd36, 8'd17, 8'd36, 8'd48};

    localparam [287:0] ISSUE = (FMA_UNITS == 1) ? ISSUE_ONE : (FMA_UNITS == 2) ? ISSUE_TWO : ISSUE_THREE;

    function integer issue_cycle;
        input integer op;
        begin
            issue_cycle = ISSUE[(UNIT_OPS - 1 - op) * 8 +: 8];
        end
    endfunction

    function integer step_cycle;
        input integer step;
        begin
            if (FMA_UNITS == 1)
                step_cycle = STEPS_ONE[(3 - step) * 8 +: 8];
            else if (FMA_UNITS == 2)
                step_cycle = STEPS_TWO[(3 - step) * 8 +: 8];
            else
                step_cycle = STEPS_THREE[(3 - step) * 8 +: 8];
        end
    endfunction

    function is_add;
        input integer op;
        begin
            is_add = (op < V_SHEAR) || (op >= V_U && op <= V_DET);
        end
    endfunction

    // operations on one unit type that share a slot take successive units
    function [2*UNIT_OPS-1:0] unit_table;
        input integer unused;
        integer op;
        integer other;
        integer count;
        begin
            for (op = 0; op < UNIT_OPS; op = op + 1) begin
                count = 0;
                for (other = 0; other < op; other = other + 1)
                    if (is_add(other) == is_add(op) && ISSUE[(UNIT_OPS-1-other)*8 +: 8] % INTERVAL == ISSUE[(UNIT_OPS-1-op)*8 +: 8] % INTERVAL)
                        count = count + 1;
                unit_table[op*2 +: 2] = count;
            end
        end
    endfunction

    localparam [2*UNIT_OPS-1:0] UNITS = unit_table(0);

    function integer unit_of;
        input integer op;
        begin
            unit_of = UNITS[op*2 +: 2];
        end
    endfunction

    function integer read_cycle;
        input integer consumer;
        begin
            if (consumer < UNIT_OPS)
                read_cycle = issue_cycle(consumer) - 1;
            else if (consumer == K_FINAL)
                read_cycle = FINAL_CYCLE;
            else
                read_cycle = step_cycle(consumer - K_SEED);
        end
    endfunction

    function integer produce_cycle;
        input integer value;
        begin
            if (value < UNIT_OPS && is_add(value))
                produce_cycle = issue_cycle(value) + ADD_LATENCY;
            else if (value < UNIT_OPS)
                produce_cycle = issue_cycle(value) + FMA_LATENCY;
            else if (value == V_SEED)
                produce_cycle = step_cycle(0);
            else if (value >= V_OWNS)
                produce_cycle = step_cycle(value - V_OWNS + 1);
            else
                produce_cycle = -1;
        end
    endfunction

    function integer value_width;
        input integer value;
        begin
            if (value == V_OWNS)
                value_width = 3;
            else if (value == V_EDGES || value == V_RANGE)
                value_width = 1;
            else
                value_width = 32;
        end
    endfunction

    // operand sources (slots 0 to 2 are a, b and c of a unit operation)
    function integer source;
        input integer consumer;
        input integer slot;
        integer vertex;
        integer axis;
        begin
            source = NONE;
            vertex = 0;
            axis = 0;
            if (consumer < V_SHEAR) begin
                vertex = consumer / 3;
                axis = consumer % 3;
                if (slot == 0)
                    source = V_VERTEX + consumer;
                else if (slot == 1)
                    source = V_ORIGIN + axis;
            end else if (consumer < V_PRODUCT) begin
                vertex = (consumer - V_SHEAR) / 2;
                axis = (consumer - V_SHEAR) % 2;
                if (slot == 0)
                    source = V_SX + axis;
                else if (slot == 1)
                    source = V_TRANSLATE + vertex * 3 + 2;
                else if (slot == 2)
                    source = V_TRANSLATE + vertex * 3 + axis;
            end else begin
                case (consumer)
                    15: source = (slot == 0) ? V_SHEAR + 4 : (slot == 1) ? V_SHEAR + 3 : C_NEG_ZERO;
                    16: source = (slot == 0) ? V_SHEAR + 5 : (slot == 1) ? V_SHEAR + 2 : C_NEG_ZERO;
                    17: source = (slot == 0) ? V_SHEAR + 0 : (slot == 1) ? V_SHEAR + 5 : C_NEG_ZERO;
                    18: source = (slot == 0) ? V_SHEAR + 1 : (slot == 1) ? V_SHEAR + 4 : C_NEG_ZERO;
                    19: source = (slot == 0) ? V_SHEAR + 2 : (slot == 1) ? V_SHEAR + 1 : C_NEG_ZERO;
                    20: source = (slot == 0) ? V_SHEAR + 3 : (slot == 1) ? V_SHEAR + 0 : C_NEG_ZERO;
                    21: source = (slot == 0) ? V_PRODUCT + 0 : (slot == 1) ? V_PRODUCT + 1 : NONE;
                    22: source = (slot == 0) ? V_PRODUCT + 2 : (slot == 1) ? V_PRODUCT + 3 : NONE;
                    23: source = (slot == 0) ? V_PRODUCT + 4 : (slot == 1) ? V_PRODUCT + 5 : NONE;
                    24: source = (slot == 0) ? V_U : (slot == 1) ? V_V : NONE;
                    25: source = (slot == 0) ? V_UV : (slot == 1) ? V_W : NONE;
                    26: source = (slot == 0) ? V_U : (slot == 1) ? V_TRANSLATE + 2 : C_NEG_ZERO;
                    27: source = (slot == 0) ? V_V : (slot == 1) ? V_TRANSLATE + 5 : V_P1;
                    28: source = (slot == 0) ? V_W : (slot == 1) ? V_TRANSLATE + 8 : V_P2;
                    29: source = (slot == 0) ? V_SZ : (slot == 1) ? V_P3 : C_NEG_ZERO;
                    30: source = (slot == 0) ? V_TMAX : (slot == 1) ? V_DET : C_NEG_ZERO;
                    31: source = (slot == 0) ? V_DET : (slot == 1) ? V_SEED : C_ONE;
                    32: source = (slot == 0) ? V_SEED : (slot == 1) ? V_ERROR : V_SEED;
                    33: source = (slot == 0) ? V_T : (slot == 1) ? V_RCP : C_NEG_ZERO;
                    34: source = (slot == 0) ? V_U : (slot == 1) ? V_RCP : C_NEG_ZERO;
                    35: source = (slot == 0) ? V_V : (slot == 1) ? V_RCP : C_NEG_ZERO;
                    K_SEED: source = (slot == 0) ? V_DET : NONE;
                    K_OWNS: source = (slot < 6) ? V_SHEAR + slot : NONE;
                    K_EDGES: source = (slot == 0) ? V_U : (slot == 1) ? V_V : (slot == 2) ? V_W : (slot == 3) ? V_DET : (slot == 4) ? V_OWNS : NONE;
                    K_RANGE: source = (slot == 0) ? V_T : (slot == 1) ? V_LIMIT : (slot == 2) ? V_DET : NONE;
                    K_FINAL: source = (slot == 0) ? V_TP : (slot == 1) ? V_UP : (slot == 2) ? V_VP : (slot == 3) ? V_DET : (slot == 4) ? V_EDGES : V_RANGE;
                    default: source = NONE;
                endcase
            end
        end
    endfunction

    function integer modifier;
        input integer op;
        input integer slot;
        begin
            modifier = M_NONE;
            if (op < V_SHEAR && slot == 1)
                modifier = M_NEG;
            if (op >= V_SHEAR && op < V_PRODUCT && slot == 0)
                modifier = M_NEG;
            if (op >= V_U && op <= V_W && slot == 1)
                modifier = M_NEG;
            if (op == V_LIMIT && slot == 1)
                modifier = M_ABS;
            if (op == V_ERROR && slot == 0)
                modifier = M_MANTISSA;
        end
    endfunction

    // latest read cycle of each value, stored plus one because the start bank inputs are made in cycle -1
    function [8*VALUES-1:0] last_reads;
        input integer unused;
        integer consumer;
        integer slot;
        integer value;
        integer read;
        begin
            for (value = 0; value < VALUES; value = value + 1)
                last_reads[value*8 +: 8] = produce_cycle(value) + 1;
            for (consumer = 0; consumer < CONSUMERS; consumer = consumer + 1) begin
                read = read_cycle(consumer) + 1;
                for (slot = 0; slot < SOURCES; slot = slot + 1) begin
                    value = source(consumer, slot);
                    if (value < VALUES)
                        if (read > last_reads[value*8 +: 8])
                            last_reads[value*8 +: 8] = read;
                end
            end
        end
    endfunction

    localparam [8*VALUES-1:0] LAST_READS = last_reads(0);

    function integer last_read;
        input integer value;
        begin
            last_read = LAST_READS[value*8 +: 8] - 1;
        end
    endfunction

    function [UNIT_OPS-1:0] unit_map;
        input integer adder;
        input integer unit;
        integer op;
        begin
            unit_map = {UNIT_OPS{1'b0}};
            for (op = 0; op < UNIT_OPS; op = op + 1)
                if ((is_add(op) ? 1 : 0) == adder && unit_of(op) == unit)
                    unit_map[op] = 1'b1;
        end
    endfunction

    // floating-point predicates
    function is_nan;
        input [31:0] x;
        begin
            is_nan = (x[30:23] == 8'hff) && (x[22:0] != 23'd0);
        end
    endfunction

    function is_zero;
        input [31:0] x;
        begin
            is_zero = (x[30:23] == 8'd0);
        end
    endfunction

    function is_positive;
        input [31:0] x;
        begin
            is_positive = !x[31] && !is_zero(x) && !is_nan(x);
        end
    endfunction

    function is_negative;
        input [31:0] x;
        begin
            is_negative = x[31] && !is_zero(x) && !is_nan(x);
        end
    endfunction

    function is_less;
        input [31:0] a;
        input [31:0] b;
        begin
            if (is_nan(a) || is_nan(b) || (is_zero(a) && is_zero(b)))
                is_less = 1'b0;
            else if (a[31] != b[31])
                is_less = a[31];
            else if (a[31])
                is_less = (a[30:0] > b[30:0]);
            else
                is_less = (a[30:0] < b[30:0]);
        end
    endfunction

    function is_equal;
        input [31:0] a;
        input [31:0] b;
        begin
            is_equal = !is_nan(a) && !is_nan(b) && ((a == b) || (is_zero(a) && is_zero(b)));
        end
    endfunction

    function owns_edge;
        input [31:0] px;
        input [31:0] py;
        input [31:0] qx;
        input [31:0] qy;
        begin
            owns_edge = is_less(py, qy) || (is_equal(qy, py) && is_less(qx, px));
        end
    endfunction

    function edge_passes;
        input [31:0] edge_value;
        input [31:0] det;
        input owned;
        begin
            edge_passes = (is_positive(det) && is_positive(edge_value))
                || (is_negative(det) && is_negative(edge_value))
                || (is_zero(edge_value) && (owned ^ is_negative(det)));
        end
    endfunction

    // multiply by 2^(127 - exponent of det) on the exponent field alone
    function [31:0] rescale;
        input [31:0] x;
        input [7:0] det_exponent;
        reg [9:0] exponent;
        begin
            exponent = {2'b00, x[30:23]} + 10'd127 - {2'b00, det_exponent};
            if (x[30:23] == 8'hff)
                rescale = x;
            else if (x[30:23] == 8'd0)
                rescale = {x[31], 31'd0};
            else if (exponent[9] || exponent == 10'd0)
                rescale = {x[31], 31'd0};
            else if (exponent > 10'd254)
                rescale = {x[31], 8'hff, 23'd0};
            else
                rescale = {x[31], exponent[7:0], x[22:0]};
        end
    endfunction

    genvar value;
    genvar stage;
    genvar consumer;
    genvar slot;
    genvar unit;

    // triangle age in start intervals
    reg [AGES-1:0] age_valid;
    reg [AGES*SLOT_BITS-1:0] age_slot;
    wire interval_end;

    assign interval_end = (phase == INTERVAL - 1);

    always @(posedge clk) begin
        if (reset)
            age_valid <= {AGES{1'b0}};
        else if (interval_end)
            age_valid <= {age_valid[AGES-2:0], start};
    end

    always @(posedge clk) begin
        if (interval_end)
            age_slot <= {age_slot[(AGES-1)*SLOT_BITS-1:0], start_slot};
    end

    // producer outputs by value number. The seed and check outputs are kept in a separate vector, because
    // sharing one vector with the unit outputs forms a false combinational loop that Verilator does not settle.
    wire [VALUES*32-1:0] produced;
    wire [VALUES*32-1:0] step_produced;
    wire [FMA_UNITS*32-1:0] fma_result;
    wire [63:0] add_result;
    wire [31:0] seed;
    wire [2:0] owns;
    wire edges_ok;
    wire in_range;
    wire [511:0] start_bank;

    assign start_bank = {start_constants, start_origin, start_vertices};

    generate
        for (value = 0; value < VALUES; value = value + 1) begin : producer
            if (value < UNIT_OPS && is_add(value)) begin : add_output
                assign produced[value*32 +: 32] = add_result[unit_of(value)*32 +: 32];
            end else if (value < UNIT_OPS) begin : fma_output
                assign produced[value*32 +: 32] = fma_result[unit_of(value)*32 +: 32];
            end else if (value < V_OWNS && value != V_SEED) begin : bank_output
                assign produced[value*32 +: 32] = start_bank[(value-V_VERTEX)*32 +: 32];
            end else begin : step_output
                assign produced[value*32 +: 32] = 32'd0;
            end
        end
    endgenerate

    assign step_produced[V_SEED*32 +: 32] = seed;
    assign step_produced[V_OWNS*32 +: 32] = {29'd0, owns};
    assign step_produced[V_EDGES*32 +: 32] = {31'd0, edges_ok};
    assign step_produced[V_RANGE*32 +: 32] = {31'd0, in_range};
    assign step_produced[V_SEED*32-1:0] = {(V_SEED*32){1'b0}};
    assign step_produced[V_OWNS*32-1:V_SEED*32+32] = {((V_OWNS-V_SEED-1)*32){1'b0}};

    // stage registers, one per start interval that a value must survive
    wire start_clock;
    wire [VALUES*AGES*32-1:0] held;

    rtu_clock_gate u_start_gate (
        .clk(clk),
        .enable(start),
        .scan_en(scan_en),
        .gated_clk(start_clock)
    );

    generate
        for (value = 0; value < VALUES; value = value + 1) begin : chain
            localparam integer PRODUCE = produce_cycle(value);
            localparam integer LAST = last_read(value);
            localparam integer FIRST_STAGE = (PRODUCE + 1) / INTERVAL;
            localparam integer LAST_STAGE = LAST / INTERVAL;
            localparam integer WIDTH = value_width(value);
            for (stage = 0; stage < AGES; stage = stage + 1) begin : hold
                if (LAST > PRODUCE && stage >= FIRST_STAGE && stage <= LAST_STAGE) begin : register
                    reg [WIDTH-1:0] data_q;
                    if (value >= V_VERTEX && value < V_OWNS && stage == 0) begin : bank
                        always @(posedge start_clock)
                            data_q <= produced[value*32 +: WIDTH];
                    end else if (stage == FIRST_STAGE && value >= UNIT_OPS) begin : step_load
                        always @(posedge clk)
                            if (phase == PRODUCE % INTERVAL && age_valid[PRODUCE / INTERVAL])
                                data_q <= step_produced[value*32 +: WIDTH];
                    end else if (stage == FIRST_STAGE) begin : load
                        always @(posedge clk)
                            if (phase == PRODUCE % INTERVAL && age_valid[PRODUCE / INTERVAL])
                                data_q <= produced[value*32 +: WIDTH];
                    end else begin : shift
                        always @(posedge clk)
                            if (interval_end && age_valid[stage-1])
                                data_q <= held[((value*AGES)+stage-1)*32 +: WIDTH];
                    end
                    if (WIDTH < 32) begin : narrow
                        assign held[((value*AGES)+stage)*32 +: 32] = {{(32-WIDTH){1'b0}}, data_q};
                    end else begin : wide
                        assign held[((value*AGES)+stage)*32 +: 32] = data_q;
                    end
                end else begin : unused
                    assign held[((value*AGES)+stage)*32 +: 32] = 32'd0;
                end
            end
        end
    endgenerate

    // operand fetch. A result read in its own cycle comes straight from the unit output.
    wire [CONSUMERS*SOURCES*32-1:0] fetched;

    generate
        for (consumer = 0; consumer < CONSUMERS; consumer = consumer + 1) begin : fetch
            localparam integer READ = read_cycle(consumer);
            for (slot = 0; slot < SOURCES; slot = slot + 1) begin : operand
                localparam integer SOURCE = source(consumer, slot);
                localparam integer MODIFIER = (consumer < UNIT_OPS) ? modifier(consumer, slot) : M_NONE;
                wire [31:0] raw;
                if (SOURCE == C_NEG_ZERO) begin : negative_zero
                    assign raw = 32'h80000000;
                end else if (SOURCE == C_ONE) begin : one
                    assign raw = 32'h3f800000;
                end else if (SOURCE == NONE) begin : unused
                    assign raw = 32'd0;
                end else if (SOURCE < UNIT_OPS && READ == produce_cycle(SOURCE)) begin : forward
                    assign raw = produced[SOURCE*32 +: 32];
                end else begin : stored
                    assign raw = held[((SOURCE*AGES)+(READ/INTERVAL))*32 +: 32];
                end
                if (MODIFIER == M_NEG) begin : negate
                    assign fetched[(consumer*SOURCES+slot)*32 +: 32] = {~raw[31], raw[30:0]};
                end else if (MODIFIER == M_ABS) begin : magnitude
                    assign fetched[(consumer*SOURCES+slot)*32 +: 32] = {1'b0, raw[30:0]};
                end else if (MODIFIER == M_MANTISSA) begin : mantissa
                    assign fetched[(consumer*SOURCES+slot)*32 +: 32] = {1'b1, 8'd127, raw[22:0]};
                end else begin : plain
                    assign fetched[(consumer*SOURCES+slot)*32 +: 32] = raw;
                end
            end
        end
    endgenerate

    // operation selects
    wire [UNIT_OPS-1:0] select;

    generate
        for (consumer = 0; consumer < UNIT_OPS; consumer = consumer + 1) begin : decode
            localparam integer READ = issue_cycle(consumer) - 1;
            assign select[consumer] = (phase == READ % INTERVAL) && age_valid[READ / INTERVAL];
        end
    endgenerate

    // fma units, whose input registers hold the selected operands
    generate
        for (unit = 0; unit < FMA_UNITS; unit = unit + 1) begin : fma
            localparam [UNIT_OPS-1:0] OPS = unit_map(0, unit);
            reg [31:0] a_next;
            reg [31:0] b_next;
            reg [31:0] c_next;
            integer op;

            always @(*) begin
                a_next = 32'd0;
                b_next = 32'd0;
                c_next = 32'd0;
                for (op = 0; op < UNIT_OPS; op = op + 1) begin
                    if (OPS[op] && select[op]) begin
                        a_next = a_next | fetched[(op*SOURCES+0)*32 +: 32];
                        b_next = b_next | fetched[(op*SOURCES+1)*32 +: 32];
                        c_next = c_next | fetched[(op*SOURCES+2)*32 +: 32];
                    end
                end
            end

            rtu_fma u_fma (
                .clk(clk),
                .a(a_next),
                .b(b_next),
                .c(c_next),
                .y(fma_result[unit*32 +: 32])
            );
        end
    endgenerate

    // two adders, likewise
    generate
        for (unit = 0; unit < 2; unit = unit + 1) begin : adder
            localparam [UNIT_OPS-1:0] OPS = unit_map(1, unit);
            reg [31:0] a_next;
            reg [31:0] b_next;
            integer op;

            always @(*) begin
                a_next = 32'd0;
                b_next = 32'd0;
                for (op = 0; op < UNIT_OPS; op = op + 1) begin
                    if (OPS[op] && select[op]) begin
                        a_next = a_next | fetched[(op*SOURCES+0)*32 +: 32];
                        b_next = b_next | fetched[(op*SOURCES+1)*32 +: 32];
                    end
                end
            end

            rtu_fadd u_fadd (
                .clk(clk),
                .a(a_next),
                .b(b_next),
                .y(add_result[unit*32 +: 32])
            );
        end
    endgenerate

    // reciprocal seed of the determinant mantissa
    wire [31:0] seed_det;

    assign seed_det = fetched[(K_SEED*SOURCES+0)*32 +: 32];

    rtu_rcp_seed u_seed (
        .fraction(seed_det[22:0]),
        .seed(seed)
    );

    // top-left ownership of edges b-c, c-a and a-b
    wire [31:0] sheared_ax;
    wire [31:0] sheared_ay;
    wire [31:0] sheared_bx;
    wire [31:0] sheared_by;
    wire [31:0] sheared_cx;
    wire [31:0] sheared_cy;

    assign sheared_ax = fetched[(K_OWNS*SOURCES+0)*32 +: 32];
    assign sheared_ay = fetched[(K_OWNS*SOURCES+1)*32 +: 32];
    assign sheared_bx = fetched[(K_OWNS*SOURCES+2)*32 +: 32];
    assign sheared_by = fetched[(K_OWNS*SOURCES+3)*32 +: 32];
    assign sheared_cx = fetched[(K_OWNS*SOURCES+4)*32 +: 32];
    assign sheared_cy = fetched[(K_OWNS*SOURCES+5)*32 +: 32];
    assign owns[0] = owns_edge(sheared_bx, sheared_by, sheared_cx, sheared_cy);
    assign owns[1] = owns_edge(sheared_cx, sheared_cy, sheared_ax, sheared_ay);
    assign owns[2] = owns_edge(sheared_ax, sheared_ay, sheared_bx, sheared_by);

    // edge signs against the determinant
    wire [31:0] edges_u;
    wire [31:0] edges_v;
    wire [31:0] edges_w;
    wire [31:0] edges_det;
    wire [2:0] edges_owns;

    assign edges_u = fetched[(K_EDGES*SOURCES+0)*32 +: 32];
    assign edges_v = fetched[(K_EDGES*SOURCES+1)*32 +: 32];
    assign edges_w = fetched[(K_EDGES*SOURCES+2)*32 +: 32];
    assign edges_det = fetched[(K_EDGES*SOURCES+3)*32 +: 32];
    assign edges_owns = fetched[(K_EDGES*SOURCES+4)*32 +: 3];
    assign edges_ok = !is_nan(edges_u)
        && !is_nan(edges_v)
        && !is_nan(edges_w)
        && !is_nan(edges_det)
        && !is_zero(edges_det)
        && edge_passes(edges_u, edges_det, edges_owns[0])
        && edge_passes(edges_v, edges_det, edges_owns[1])
        && edge_passes(edges_w, edges_det, edges_owns[2]);

    // scaled distance test
    wire [31:0] range_t;
    wire [31:0] range_limit;
    wire [31:0] range_det;
    wire [31:0] signed_t;

    assign range_t = fetched[(K_RANGE*SOURCES+0)*32 +: 32];
    assign range_limit = fetched[(K_RANGE*SOURCES+1)*32 +: 32];
    assign range_det = fetched[(K_RANGE*SOURCES+2)*32 +: 32];
    assign signed_t = {range_t[31] ^ range_det[31], range_t[30:0]};
    assign in_range = !is_nan(range_t)
        && !is_nan(range_limit)
        && is_positive(signed_t)
        && is_less(signed_t, range_limit);

    // result. t' is formed from T rather than Ts, so the determinant sign is applied here as for u and v.
    wire [31:0] final_t;
    wire [31:0] final_u;
    wire [31:0] final_v;
    wire [31:0] final_det;
    wire final_edges;
    wire final_range;
    wire hit;
    wire [31:0] scaled_t;
    wire [31:0] scaled_u;
    wire [31:0] scaled_v;
    wire [31:0] det_sign;

    assign final_t = fetched[(K_FINAL*SOURCES+0)*32 +: 32];
    assign final_u = fetched[(K_FINAL*SOURCES+1)*32 +: 32];
    assign final_v = fetched[(K_FINAL*SOURCES+2)*32 +: 32];
    assign final_det = fetched[(K_FINAL*SOURCES+3)*32 +: 32];
    assign final_edges = fetched[(K_FINAL*SOURCES+4)*32];
    assign final_range = fetched[(K_FINAL*SOURCES+5)*32];
    assign hit = final_edges && final_range;
    assign det_sign = {final_det[31], 31'd0};
    assign scaled_t = rescale(final_t, final_det[30:23]) ^ det_sign;
    assign scaled_u = rescale(final_u, final_det[30:23]) ^ det_sign;
    assign scaled_v = rescale(final_v, final_det[30:23]) ^ det_sign;

    assign result_write = (phase == FINAL_CYCLE % INTERVAL) && age_valid[FINAL_CYCLE / INTERVAL];
    assign result_slot = age_slot[(FINAL_CYCLE / INTERVAL)*SLOT_BITS +: SLOT_BITS];
    assign result_data = hit ? {scaled_v, scaled_u, scaled_t, 1'b1} : 97'd0;

endmodule
