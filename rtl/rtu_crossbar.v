module rtu_crossbar (
    input  wire          clk,
    input  wire          reset,
    input  wire [63:0]   match_lane,
    input  wire [1063:0] match_data,
    output wire [7:0]    lane_valid,
    output wire [1063:0] lane_data
);

    reg  [7:0]   select [0:7];
    reg  [7:0]   valid;
    reg  [7:0]   valid_q;
    reg  [132:0] data [0:7];
    integer      slice;
    integer      lane;

    // the allocator sends at most one result to a lane, and an and-or mux is
    // enough. The lane field is dropped because the output position gives it
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            data[lane] = 133'd0;
            for (slice = 0; slice < 8; slice = slice + 1) begin
                select[lane][slice] = match_lane[8 * slice + lane];
                data[lane] = data[lane] | ({133{select[lane][slice]}} & match_data[133 * slice +: 133]);
            end
            valid[lane] = select[lane] != 8'd0;
        end
    end

    // Registered at the closest-hit registers, so the merge cycle starts at a flop
    // beside them and not at the far end of the spine.
    always @(posedge clk) begin
        if (reset) begin
            valid_q <= 8'd0;
        end else begin
            valid_q <= valid;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_lanes
            reg [132:0] data_q;

            always @(posedge clk) begin
                data_q <= data[g];
            end

            assign lane_data[133 * g +: 133] = data_q;
        end
    endgenerate

    assign lane_valid = valid_q;

endmodule
