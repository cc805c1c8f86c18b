`timescale 1ns / 1ps

module rtu_slice #(
    parameter FMA_UNITS = 2
) (
    input clk,
    input rst_n,
    input qw_valid,
    input [383:0] qw_data,
    output reg qw_credit,
    output reg res_valid,
    output reg [135:0] res_data,
    input res_ready,
    input scan_en,
    input [3:0] scan_in,
    output [3:0] scan_out
);

    localparam SLOTS = 64;

    reg rst_q;
    reg [31:0] now;
    reg [2:0] lane;
    reg [3:0] tag;
    reg [4:0] triangles_left;
    reg [8:0] credit_owed;

    reg pending [0:SLOTS-1];
    reg [31:0] due [0:SLOTS-1];
    reg [135:0] result [0:SLOTS-1];

    reg found;
    integer pick;
    integer index;
    integer free_slot;
    integer returned;

    assign scan_out = 4'b0000;

    always @(posedge clk) begin
        rst_q <= rst_n;
    end

    always @(posedge clk) begin
        if (!rst_q) begin
            now <= 0;
            qw_credit <= 1'b0;
            res_valid <= 1'b0;
            credit_owed <= 0;
            triangles_left <= 0;
            for (index = 0; index < SLOTS; index = index + 1) begin
                pending[index] = 1'b0;
            end
        end else begin
            now <= now + 1;
            returned = 0;

            // a triangle entry carries its own result: v0.x is the delay from
            // its write to res_valid, v0.y is t and bit 64 is the hit flag
            if (qw_valid) begin
                // entries are framed by counting, so bit 383 is not read
                if (triangles_left == 0) begin
                    lane <= qw_data[232:230];
                    tag <= qw_data[242:239];
                    triangles_left <= qw_data[238:234];
                    returned = returned + 1;
                end else begin
                    triangles_left <= triangles_left - 1;
                    free_slot = -1;
                    for (index = SLOTS - 1; index >= 0; index = index - 1) begin
                        if (!pending[index]) begin
                            free_slot = index;
                        end
                    end
                    if (free_slot < 0) begin
                        $display("stub: %m out of result slots");
                        $finish(1);
                    end
                    pending[free_slot] = 1'b1;
                    due[free_slot] = now + qw_data[31:0];
                    result[free_slot] = {qw_data[319:288], 64'd0, qw_data[64] ? qw_data[63:32] : 32'd0, qw_data[64], tag, lane};
                end
            end

            // offer the earliest due result
            if (!res_valid || res_ready) begin
                res_valid <= 1'b0;
                found = 1'b0;
                pick = 0;
                for (index = 0; index < SLOTS; index = index + 1) begin
                    if (pending[index] && due[index] <= now) begin
                        if (!found || due[index] < due[pick]) begin
                            pick = index;
                        end
                        found = 1'b1;
                    end
                end
                if (found) begin
                    pending[pick] = 1'b0;
                    res_valid <= 1'b1;
                    res_data <= result[pick];
                    returned = returned + 1;
                    latency_tb.offer(result[pick], $sformatf("%m"));
                end
            end

            // a triangle's credit returns with its result, so the packer
            // spreads batches over the slices as it would under load
            if (credit_owed + returned > 0) begin
                qw_credit <= 1'b1;
                credit_owed <= credit_owed + returned - 1;
            end else begin
                qw_credit <= 1'b0;
            end
        end
    end

endmodule
