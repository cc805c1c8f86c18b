module rtu_out_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         port_reset,
    input  wire         scan_en,
    input  wire         load,
    input  wire [135:0] record,
    output wire         output_free,
    output wire         hit_valid,
    output wire [135:0] hit_data,
    input  wire         hit_ready,
    output wire         dist_valid,
    output wire [34:0]  dist_data,
    input  wire         dist_ready
);

    reg          hit_valid_q;
    reg  [135:0] hit_data_q;
    reg          dist_valid_q;
    reg  [34:0]  dist_data_q;
    wire         hit_taken;
    wire         hit_clk;
    wire         dist_clk;

    assign hit_taken = hit_valid_q & hit_ready & ~reset;

    // a new leaf is loaded only when both registers are empty, which leaves
    // room for the distance of the previous leaf when its hit record is taken
    assign output_free = ~hit_valid_q & ~dist_valid_q;

    always @(posedge clk) begin
        if (port_reset) begin
            hit_valid_q <= 1'b0;
            dist_valid_q <= 1'b0;
        end else begin
            hit_valid_q <= load | (hit_valid_q & ~hit_ready);
            dist_valid_q <= hit_taken | (dist_valid_q & ~dist_ready);
        end
    end

    rtu_clock_gate u_hit_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (hit_clk)
    );

    always @(posedge hit_clk) begin
        hit_data_q <= record;
    end

    rtu_clock_gate u_dist_gate (
        .clk       (clk),
        .enable    (hit_taken),
        .scan_en   (scan_en),
        .gated_clk (dist_clk)
    );

    always @(posedge dist_clk) begin
        dist_data_q <= {hit_data_q[39:8], hit_data_q[2:0]};
    end

    assign hit_valid = hit_valid_q;
    assign hit_data = hit_data_q;
    assign dist_valid = dist_valid_q;
    assign dist_data = dist_data_q;

endmodule
