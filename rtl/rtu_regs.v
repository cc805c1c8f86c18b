module rtu_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         port_request,
    input  wire         port_we,
    input  wire [15:0]  port_addr,
    input  wire [31:0]  port_wdata,
    output wire         core_ack,
    output wire [31:0]  core_rdata,
    output wire [4:0]   batch_max,
    input  wire [127:0] slot_valid,
    input  wire         leaf_done,
    input  wire [7:0]   merge_valid,
    input  wire [7:0]   merge_hit,
    input  wire         input_stall
);

    localparam [31:0] ID_VALUE = 32'h52540100;
    localparam [15:0] ADDR_ID = 16'h0000;
    localparam [15:0] ADDR_CTRL = 16'h0004;
    localparam [15:0] ADDR_STATUS0 = 16'h0008;
    localparam [15:0] ADDR_STATUS1 = 16'h000C;
    localparam [15:0] ADDR_LEAVES = 16'h0010;
    localparam [15:0] ADDR_TESTED = 16'h0014;
    localparam [15:0] ADDR_HITS = 16'h0018;
    localparam [15:0] ADDR_STALLS = 16'h001C;
    localparam [15:0] ADDR_CLEAR = 16'h0020;

    wire        request_sync;
    reg         ack_q;
    reg  [31:0] rdata_q;
    reg  [4:0]  batch_max_q;
    reg  [31:0] leaves_q;
    reg  [31:0] tested_q;
    reg  [31:0] hits_q;
    reg  [31:0] stalls_q;
    reg  [3:0]  tested_step_q;
    reg  [3:0]  hits_step_q;
    reg         leaf_step_q;
    reg         stall_step_q;
    reg  [31:0] read_value;
    reg  [4:0]  ctrl_value;
    reg  [7:0]  in_flight [0:7];
    reg  [3:0]  tested_step;
    reg  [3:0]  hits_step;
    wire        serve;
    wire        write_ctrl;
    wire        write_clear;
    wire        clear_counters;
    integer     lane;
    integer     slot;
    integer     index;

    rtu_sync2 u_request_sync (
        .clk (clk),
        .d   (port_request),
        .q   (request_sync)
    );

    // the acknowledge level and read data ignore the core reset, and a served
    // request still completes with its own data across a reset
    assign serve = request_sync & ~ack_q & ~reset;

    always @(posedge clk) begin
        if (serve) begin
            ack_q <= 1'b1;
        end else if (!request_sync) begin
            ack_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (serve && !port_we) begin
            rdata_q <= read_value;
        end
    end

    // leaves in flight per lane
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            in_flight[lane] = 8'd0;
            for (slot = 0; slot < 16; slot = slot + 1) begin
                in_flight[lane] = in_flight[lane] + {7'd0, slot_valid[16 * lane + slot]};
            end
        end
    end

    // read mux
    always @(*) begin
        case (port_addr)
            ADDR_ID: read_value = ID_VALUE;
            ADDR_CTRL: read_value = {27'd0, batch_max_q};
            ADDR_STATUS0: read_value = {in_flight[3], in_flight[2], in_flight[1], in_flight[0]};
            ADDR_STATUS1: read_value = {in_flight[7], in_flight[6], in_flight[5], in_flight[4]};
            ADDR_LEAVES: read_value = leaves_q;
            ADDR_TESTED: read_value = tested_q;
            ADDR_HITS: read_value = hits_q;
            ADDR_STALLS: read_value = stalls_q;
            default: read_value = 32'd0;
        endcase
    end

    // batch size clamped to 3..16 over the whole written word
    always @(*) begin
        if (port_wdata < 32'd3) begin
            ctrl_value = 5'd3;
        end else if (port_wdata > 32'd16) begin
            ctrl_value = 5'd16;
        end else begin
            ctrl_value = port_wdata[4:0];
        end
    end

    assign write_ctrl = serve & port_we & (port_addr == ADDR_CTRL);
    assign write_clear = serve & port_we & (port_addr == ADDR_CLEAR);
    assign clear_counters = reset | write_clear;

    always @(posedge clk) begin
        if (reset) begin
            batch_max_q <= 5'd4;
        end else if (write_ctrl) begin
            batch_max_q <= ctrl_value;
        end
    end

    // counter steps, registered ahead of the adders
    always @(*) begin
        tested_step = 4'd0;
        hits_step = 4'd0;
        for (index = 0; index < 8; index = index + 1) begin
            tested_step = tested_step + {3'd0, merge_valid[index]};
            hits_step = hits_step + {3'd0, merge_valid[index] & merge_hit[index]};
        end
    end

    always @(posedge clk) begin
        if (clear_counters) begin
            tested_step_q <= 4'd0;
            hits_step_q <= 4'd0;
            leaf_step_q <= 1'b0;
            stall_step_q <= 1'b0;
        end else begin
            tested_step_q <= tested_step;
            hits_step_q <= hits_step;
            leaf_step_q <= leaf_done;
            stall_step_q <= input_stall;
        end
    end

    // statistics, cleared by reset or STAT_CLEAR
    always @(posedge clk) begin
        if (clear_counters) begin
            leaves_q <= 32'd0;
            tested_q <= 32'd0;
            hits_q <= 32'd0;
            stalls_q <= 32'd0;
        end else begin
            leaves_q <= leaves_q + {31'd0, leaf_step_q};
            tested_q <= tested_q + {28'd0, tested_step_q};
            hits_q <= hits_q + {28'd0, hits_step_q};
            stalls_q <= stalls_q + {31'd0, stall_step_q};
        end
    end

    assign core_ack = ack_q;
    assign core_rdata = rdata_q;
    assign batch_max = batch_max_q;

endmodule
