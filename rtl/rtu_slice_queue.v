module rtu_slice_queue (
    input clk,
    input reset,
    input scan_en,
    input write_valid,
    input [383:0] write_data,
    output reg credit,
    output head_valid,
    output [319:0] head_data,
    input head_pop
);

    // sram port, where a write always wins and reads take the free cycles
    reg [7:0] write_pointer;
    reg [7:0] read_pointer;
    reg [8:0] stored;
    reg [1:0] prefetched;
    reg read_pending;
    wire read;
    wire [383:0] read_data;

    assign read = !write_valid && stored != 9'd0 && ({1'b0, prefetched} + read_pending) < 3'd3;

    rtu_queue_ram u_ram (
        .clk(clk),
        .ce(write_valid || read),
        .we(write_valid),
        .addr(write_valid ? write_pointer : read_pointer),
        .wdata(write_data),
        .rdata(read_data)
    );

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            stored <= 9'd0;
            read_pending <= 1'b0;
            credit <= 1'b0;
        end else begin
            if (write_valid)
                write_pointer <= write_pointer + 8'd1;
            if (read)
                read_pointer <= read_pointer + 8'd1;
            if (write_valid)
                stored <= stored + 9'd1;
            else if (read)
                stored <= stored - 9'd1;
            read_pending <= read;
            credit <= read;
        end
    end

    // prefetch entries. SRAM read data goes straight into them, with the clock gate as load enable.
    reg [1:0] fill_index;
    reg [1:0] head_index;
    wire [2:0] entry_clock;
    wire [3*320-1:0] entries;
    genvar entry;

    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : prefetch
            reg [319:0] data_q;

            rtu_clock_gate u_gate (
                .clk(clk),
                .enable(read_pending && fill_index == entry),
                .scan_en(scan_en),
                .gated_clk(entry_clock[entry])
            );

            always @(posedge entry_clock[entry])
                data_q <= read_data[319:0];

            assign entries[entry*320 +: 320] = data_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            fill_index <= 2'd0;
            head_index <= 2'd0;
            prefetched <= 2'd0;
        end else begin
            if (read_pending)
                fill_index <= (fill_index == 2'd2) ? 2'd0 : fill_index + 2'd1;
            if (head_pop)
                head_index <= (head_index == 2'd2) ? 2'd0 : head_index + 2'd1;
            if (read_pending && !head_pop)
                prefetched <= prefetched + 2'd1;
            else if (!read_pending && head_pop)
                prefetched <= prefetched - 2'd1;
        end
    end

    assign head_valid = (prefetched != 2'd0);
    assign head_data = (head_index == 2'd0) ? entries[319:0] : (head_index == 2'd1) ? entries[639:320] : entries[959:640];

endmodule
