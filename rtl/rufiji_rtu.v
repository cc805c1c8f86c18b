module rufiji_rtu (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         trv_valid,
    input  wire [383:0] trv_data,
    output wire         trv_ready,
    output wire         dist_valid,
    output wire [34:0]  dist_data,
    input  wire         dist_ready,
    output wire         hit_valid,
    output wire [135:0] hit_data,
    input  wire         hit_ready,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire         scan_en,
    // chains 32 to 35 are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [35:0]  scan_out
);

    localparam [3:0] RESET_HOLD = 4'd8;

    // closest-hit registers per lane: 1 << RAY_BITS
    localparam RAY_BITS = 2;

    // core reset: registered for the slices, stretched for the top
    reg          rst_n_q;
    reg  [3:0]   hold_count_q;
    reg          core_reset_q;

    always @(posedge clk) begin
        rst_n_q <= rst_n;
    end

    always @(posedge clk) begin
        if (!rst_n_q) begin
            hold_count_q <= 4'd0;
        end else if (hold_count_q != RESET_HOLD - 4'd1) begin
            hold_count_q <= hold_count_q + 4'd1;
        end
    end

    // rst_n also enters directly, which saves a cycle of reset entry
    always @(posedge clk) begin
        core_reset_q <= ~rst_n | ~rst_n_q | (hold_count_q != RESET_HOLD - 4'd1);
    end

    // the port handshake registers also take rst_n itself and offer no
    // transfer after the edge that first samples it low
    wire         port_reset;

    assign port_reset = ~rst_n | core_reset_q;

    // link input and packer
    wire         beat_valid;
    wire [383:0] beat_data;
    wire         beat_take;
    wire         input_stall;
    wire [4:0]   batch_max;
    wire [7:0]   lane_free;
    wire [31:0]  lane_free_tag;
    wire [7:0]   lane_reuse_busy;
    wire [7:0]   qw_credit;
    wire [7:0]   qw_valid;
    wire [383:0] qw_data;
    wire         alloc_valid;
    wire [2:0]   alloc_lane;
    wire [3:0]   alloc_tag;
    wire [4:0]   alloc_count;
    wire         alloc_start;
    wire [31:0]  alloc_tmax;

    rtu_link_in u_link_in (
        .clk         (clk),
        .reset       (core_reset_q),
        .port_reset  (port_reset),
        .trv_valid   (trv_valid),
        .trv_data    (trv_data),
        .trv_ready   (trv_ready),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_take   (beat_take),
        .input_stall (input_stall)
    );

    rtu_packer u_packer (
        .clk             (clk),
        .reset           (core_reset_q),
        .scan_en         (scan_en),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_take       (beat_take),
        .batch_max       (batch_max),
        .lane_free       (lane_free),
        .lane_free_tag   (lane_free_tag),
        .lane_reuse_busy (lane_reuse_busy),
        .qw_credit       (qw_credit),
        .qw_valid        (qw_valid),
        .qw_data         (qw_data),
        .alloc_valid     (alloc_valid),
        .alloc_lane      (alloc_lane),
        .alloc_tag       (alloc_tag),
        .alloc_count     (alloc_count),
        .alloc_start     (alloc_start),
        .alloc_tmax      (alloc_tmax)
    );

    // slices and their result buffers
    wire [7:0]    res_valid;
    wire [1087:0] res_data;
    wire [7:0]    res_ready;
    wire [15:0]   entry_valid;
    wire [2175:0] entry_data;
    wire [7:0]    entry_older;
    wire [15:0]   entry_pop;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slice
            rtu_result_fifo u_result_fifo (
                .clk         (clk),
                .reset       (core_reset_q),
                .scan_en     (scan_en),
                .res_valid   (res_valid[s]),
                .res_data    (res_data[136 * s +: 136]),
                .res_ready   (res_ready[s]),
                .entry_valid (entry_valid[2 * s +: 2]),
                .entry_data  (entry_data[272 * s +: 272]),
                .entry_older (entry_older[s]),
                .entry_pop   (entry_pop[2 * s +: 2])
            );
        end
    endgenerate

    // The slice chains 0 to 31 reach the top's scan ports through an AND with scan_en, so with
    // scan_en low (functional mode) the slices' chain inputs and the top's chain outputs are held
    // low: their wires, up to 700 um between a slice and the west edge, are timed in shift only.
    wire [31:0] slice_scan_in;
    wire [31:0] slice_scan_out;

    assign slice_scan_in = scan_in[31:0] & {32{scan_en}};
    assign scan_out[31:0] = slice_scan_out & {32{scan_en}};

    rtu_slice u_slice0 (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .qw_valid  (qw_valid[0]),
        .qw_data   (qw_data),
        .qw_credit (qw_credit[0]),
        .res_valid (res_valid[0]),
        .res_data  (res_data[135:0]),
        .res_ready (res_ready[0]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[3:0]),
        .scan_out  (slice_scan_out[3:0])
    );

    rtu_slice u_slice1 (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .qw_valid  (qw_valid[1]),
        .qw_data   (qw_data),
        .qw_credit (qw_credit[1]),
        .res_valid (res_valid[1]),
        .res_data  (res_data[271:136]),
        .res_ready (res_ready[1]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[7:4]),
        .scan_out  (slice_scan_out[7:4])
    );

    rtu_slice u_slice2 (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .qw_valid  (qw_valid[2]),
        .qw_data   (qw_data),
        .qw_credit (qw_credit[2]),
        .res_valid (res_valid[2]),
        .res_data  (res_data[407:272]),
        .res_ready (res_ready[2]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[11:8]),
        .scan_out  (slice_scan_out[11:8])
    );

    rtu_slice u_slice3 (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .qw_valid  (qw_valid[3]),
        .qw_data   (qw_data),
        .qw_credit (qw_credit[3]),
        .res_valid (res_valid[3]),
        .res_data  (res_data[543:408]),
        .res_ready (res_ready[3]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[15:12]),
        .scan_out  (slice_scan_out[15:12])
    );

    rtu_slice u_slice4 (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .qw_valid  (qw_valid[4]),
        .qw_data   (qw_data),
        .qw_credit (qw_credit[4]),
        .res_valid (res_valid[4]),
        .res_data  (res_data[679:544]),
        .res_ready (res_ready[4]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[19:16]),
        .scan_out  (slice_scan_out[19:16])
    );

    rtu_slice u_slice5 (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .qw_valid  (qw_valid[5]),
        .qw_data   (qw_data),
        .qw_credit (qw_credit[5]),
        .res_valid (res_valid[5]),
        .res_data  (res_data[815:680]),
        .res_ready (res_ready[5]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[23:20]),
        .scan_out  (slice_scan_out[23:20])
    );

    rtu_slice u_slice6 (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .qw_valid  (qw_valid[6]),
        .qw_data   (qw_data),
        .qw_credit (qw_credit[6]),
        .res_valid (res_valid[6]),
        .res_data  (res_data[951:816]),
        .res_ready (res_ready[6]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[27:24]),
        .scan_out  (slice_scan_out[27:24])
    );

    rtu_slice u_slice7 (
        .clk       (clk),
        .rst_n     (rst_n_q),
        .qw_valid  (qw_valid[7]),
        .qw_data   (qw_data),
        .qw_credit (qw_credit[7]),
        .res_valid (res_valid[7]),
        .res_data  (res_data[1087:952]),
        .res_ready (res_ready[7]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[31:28]),
        .scan_out  (slice_scan_out[31:28])
    );

    assign scan_out[35:32] = 4'd0;

    // scatter-back
    wire [63:0]   match_lane;
    wire [1063:0] match_data;
    wire [7:0]    lane_valid;
    wire [1063:0] lane_data;
    wire [7:0]    lane_hit;
    wire          init_valid;
    wire [RAY_BITS - 1:0] init_ray;
    wire          output_free;
    wire          complete_valid;
    wire [2:0]    complete_lane;
    wire [3:0]    complete_tag;
    wire [7:0]    complete_select;
    wire [8 * RAY_BITS - 1:0] complete_ray;
    wire [127:0]  slot_valid;
    wire [128 * RAY_BITS - 1:0] slot_ray;
    wire [128:0]  read_record;

    rtu_allocator u_allocator (
        .clk         (clk),
        .reset       (core_reset_q),
        .entry_valid (entry_valid),
        .entry_data  (entry_data),
        .entry_older (entry_older),
        .entry_pop   (entry_pop),
        .match_lane  (match_lane),
        .match_data  (match_data)
    );

    rtu_crossbar u_crossbar (
        .clk         (clk),
        .reset       (core_reset_q),
        .match_lane  (match_lane),
        .match_data  (match_data),
        .lane_valid  (lane_valid),
        .lane_data   (lane_data)
    );

    rtu_closest_hit #(
        .RAY_BITS (RAY_BITS)
    ) u_closest_hit (
        .clk         (clk),
        .scan_en     (scan_en),
        .lane_valid  (lane_valid),
        .lane_data   (lane_data),
        .slot_ray    (slot_ray),
        .init_valid  (init_valid),
        .init_lane   (alloc_lane),
        .init_ray    (init_ray),
        .init_tmax   (alloc_tmax),
        .read_select (complete_select),
        .read_ray    (complete_ray),
        .read_record (read_record)
    );

    rtu_completion #(
        .RAY_BITS (RAY_BITS)
    ) u_completion (
        .clk             (clk),
        .reset           (core_reset_q),
        .alloc_valid     (alloc_valid),
        .alloc_lane      (alloc_lane),
        .alloc_tag       (alloc_tag),
        .alloc_count     (alloc_count),
        .alloc_start     (alloc_start),
        .init_valid      (init_valid),
        .init_ray        (init_ray),
        .lane_valid      (lane_valid),
        .lane_data       (lane_data),
        .lane_free       (lane_free),
        .lane_free_tag   (lane_free_tag),
        .lane_reuse_busy (lane_reuse_busy),
        .output_free     (output_free),
        .complete_valid  (complete_valid),
        .complete_lane   (complete_lane),
        .complete_tag    (complete_tag),
        .complete_select (complete_select),
        .complete_ray    (complete_ray),
        .slot_valid      (slot_valid),
        .slot_ray        (slot_ray)
    );

    rtu_out_regs u_out_regs (
        .clk         (clk),
        .reset       (core_reset_q),
        .port_reset  (port_reset),
        .scan_en     (scan_en),
        .load        (complete_valid),
        .record      ({read_record, complete_tag, complete_lane}),
        .output_free (output_free),
        .hit_valid   (hit_valid),
        .hit_data    (hit_data),
        .hit_ready   (hit_ready),
        .dist_valid  (dist_valid),
        .dist_data   (dist_data),
        .dist_ready  (dist_ready)
    );

    // configuration and statistics
    wire         port_request;
    wire         port_we;
    wire [15:0]  port_addr;
    wire [31:0]  port_wdata;
    wire         core_ack;
    wire [31:0]  core_rdata;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane_hit
            assign lane_hit[l] = lane_data[133 * l + 4];
        end
    endgenerate

    rtu_reg_port u_reg_port (
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .port_request (port_request),
        .port_we      (port_we),
        .port_addr    (port_addr),
        .port_wdata   (port_wdata),
        .core_ack     (core_ack),
        .core_rdata   (core_rdata)
    );

    rtu_regs u_regs (
        .clk          (clk),
        .reset        (core_reset_q),
        .port_request (port_request),
        .port_we      (port_we),
        .port_addr    (port_addr),
        .port_wdata   (port_wdata),
        .core_ack     (core_ack),
        .core_rdata   (core_rdata),
        .batch_max    (batch_max),
        .slot_valid   (slot_valid),
        .leaf_done    (complete_valid),
        .merge_valid  (lane_valid),
        .merge_hit    (lane_hit),
        .input_stall  (input_stall)
    );

endmodule
