module rtu_result_buf #(
    parameter SLOTS = 6,
    parameter SLOT_BITS = 3
) (
    input clk,
    input reset,
    input scan_en,
    input header_write,
    input [SLOT_BITS-1:0] header_slot,
    input [38:0] header_data,
    input result_write,
    input [SLOT_BITS-1:0] result_slot,
    input [96:0] result_data,
    input out_ready,
    output out_valid,
    output [135:0] out_data,
    output out_pop
);

    // header part at start, result part at completion
    wire header_clock;
    wire result_clock;
    reg [38:0] header_q [0:SLOTS-1];
    reg [96:0] result_q [0:SLOTS-1];
    reg [SLOTS-1:0] done;
    reg [SLOT_BITS-1:0] head;
    integer header_index;
    integer result_index;
    integer slot;

    rtu_clock_gate u_header_gate (
        .clk(clk),
        .enable(header_write),
        .scan_en(scan_en),
        .gated_clk(header_clock)
    );

    rtu_clock_gate u_result_gate (
        .clk(clk),
        .enable(result_write),
        .scan_en(scan_en),
        .gated_clk(result_clock)
    );

    always @(posedge header_clock) begin
        for (header_index = 0; header_index < SLOTS; header_index = header_index + 1)
            if (header_write && header_slot == header_index)
                header_q[header_index] <= header_data;
    end

    always @(posedge result_clock) begin
        for (result_index = 0; result_index < SLOTS; result_index = result_index + 1)
            if (result_write && result_slot == result_index)
                result_q[result_index] <= result_data;
    end

    // results leave in start order
    assign out_valid = done[head];
    assign out_pop = out_valid && out_ready;
    assign out_data = {header_q[head][38:7], result_q[head][96:1], result_q[head][0], header_q[head][6:0]};

    always @(posedge clk) begin
        if (reset) begin
            done <= {SLOTS{1'b0}};
            head <= {SLOT_BITS{1'b0}};
        end else begin
            for (slot = 0; slot < SLOTS; slot = slot + 1) begin
                if (result_write && result_slot == slot)
                    done[slot] <= 1'b1;
                else if (out_pop && head == slot)
                    done[slot] <= 1'b0;
            end
            if (out_pop && head == SLOTS - 1)
                head <= {SLOT_BITS{1'b0}};
            else if (out_pop)
                head <= head + 1'b1;
        end
    end

endmodule
