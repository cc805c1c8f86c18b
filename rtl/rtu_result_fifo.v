module rtu_result_fifo (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         res_valid,
    input  wire [135:0] res_data,
    output wire         res_ready,
    output wire [1:0]   entry_valid,
    output wire [271:0] entry_data,
    output wire         entry_older,
    input  wire [1:0]   entry_pop
);

    reg          ready_q;
    reg  [1:0]   valid_q;
    reg          older_q;
    wire         write;
    wire         write_slot;
    wire [1:0]   write_here;
    wire         ready_next;

    // two fixed entries and an age bit, with no data moved by a pop
    assign write = res_valid & ready_q;
    assign write_slot = valid_q[0];
    assign write_here[0] = write & ~write_slot;
    assign write_here[1] = write & write_slot;

    // ready counts this cycle's write but not its pops, which keeps the
    // allocator out of the ready path
    assign ready_next = ~(valid_q[0] & valid_q[1]) & ~((valid_q[0] | valid_q[1]) & write);

    always @(posedge clk) begin
        if (reset) begin
            ready_q <= 1'b0;
            valid_q <= 2'b00;
        end else begin
            ready_q <= ready_next;
            valid_q <= (valid_q & ~entry_pop) | write_here;
        end
    end

    // the entry not written this cycle is the older one
    always @(posedge clk) begin
        if (write) begin
            older_q <= ~write_slot;
        end
    end

    genvar g;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_entry
            reg  [135:0] data_q;
            wire         gated_clk;

            rtu_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_here[g]),
                .scan_en   (scan_en),
                .gated_clk (gated_clk)
            );

            always @(posedge gated_clk) begin
                data_q <= res_data;
            end

            assign entry_data[136 * g +: 136] = data_q;
        end
    endgenerate

    assign res_ready = ready_q;
    assign entry_valid = valid_q;
    assign entry_older = older_q;

endmodule
