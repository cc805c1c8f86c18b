module rtu_slice #(
    parameter FMA_UNITS = 2
) (
    input clk,
    input rst_n,
    input qw_valid,
    input [383:0] qw_data,
    output qw_credit,
    output res_valid,
    output [135:0] res_data,
    input res_ready,
    input scan_en,
    input [3:0] scan_in,
    output [3:0] scan_out
);

    // start to result buffer, in cycles, for each schedule
    function integer result_latency;
        input integer units;
        begin
            if (units == 1)
                result_latency = 57;
            else if (units == 2)
                result_latency = 52;
            else
                result_latency = 54;
        end
    endfunction

    localparam RESULT_LATENCY = result_latency(FMA_UNITS);
    localparam SLOTS = ((RESULT_LATENCY + 2) * FMA_UNITS + 23) / 24 + 1;
    localparam SLOT_BITS = (SLOTS > 4) ? 3 : 2;

    // boundary registers
    reg reset_n_q;
    reg write_valid_q;
    reg [319:0] write_data_q;
    wire [383:0] write_entry;
    wire reset;

    assign reset = !reset_n_q;

    always @(posedge clk)
        reset_n_q <= rst_n;

    always @(posedge clk) begin
        if (reset)
            write_valid_q <= 1'b0;
        else
            write_valid_q <= qw_valid;
    end

    // the slice reads no field above bit 319 (entries are framed by counting, and bits 382 to 320
    // are unused), so those bits are not registered and the sram gets zeros
    always @(posedge clk) begin
        if (qw_valid)
            write_data_q <= qw_data[319:0];
    end

    assign write_entry = {64'd0, write_data_q};

    // batch queue
    wire head_valid;
    wire [319:0] head_data;
    wire head_pop;

    rtu_slice_queue u_queue (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .write_valid(write_valid_q),
        .write_data(write_entry),
        .credit(qw_credit),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_pop(head_pop)
    );

    // sequencer and tester
    wire slot_release;
    wire [4:0] phase;
    wire start;
    wire [SLOT_BITS-1:0] start_slot;
    wire [287:0] start_vertices;
    wire [95:0] start_origin;
    wire [127:0] start_constants;
    wire [38:0] start_header;
    wire result_write;
    wire [SLOT_BITS-1:0] result_slot;
    wire [96:0] result_data;

    rtu_tester_seq #(
        .FMA_UNITS(FMA_UNITS),
        .SLOTS(SLOTS),
        .SLOT_BITS(SLOT_BITS)
    ) u_seq (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .head_valid(head_valid),
        .head_data(head_data),
        .head_pop(head_pop),
        .slot_release(slot_release),
        .phase(phase),
        .start(start),
        .start_slot(start_slot),
        .start_vertices(start_vertices),
        .start_origin(start_origin),
        .start_constants(start_constants),
        .start_header(start_header)
    );

    rtu_tester #(
        .FMA_UNITS(FMA_UNITS),
        .RESULT_LATENCY(RESULT_LATENCY),
        .SLOT_BITS(SLOT_BITS)
    ) u_tester (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .phase(phase),
        .start(start),
        .start_slot(start_slot),
        .start_vertices(start_vertices),
        .start_origin(start_origin),
        .start_constants(start_constants),
        .result_write(result_write),
        .result_slot(result_slot),
        .result_data(result_data)
    );

    // result buffer and output register
    reg res_valid_q;
    reg [135:0] res_data_q;
    wire buffer_valid;
    wire [135:0] buffer_data;
    wire output_free;

    assign output_free = !res_valid_q || res_ready;

    rtu_result_buf #(
        .SLOTS(SLOTS),
        .SLOT_BITS(SLOT_BITS)
    ) u_results (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .header_write(start),
        .header_slot(start_slot),
        .header_data(start_header),
        .result_write(result_write),
        .result_slot(result_slot),
        .result_data(result_data),
        .out_ready(output_free),
        .out_valid(buffer_valid),
        .out_data(buffer_data),
        .out_pop(slot_release)
    );

    always @(posedge clk) begin
        if (reset)
            res_valid_q <= 1'b0;
        else if (output_free)
            res_valid_q <= buffer_valid;
    end

    always @(posedge clk) begin
        if (slot_release)
            res_data_q <= buffer_data;
    end

    assign res_valid = res_valid_q;
    assign res_data = res_data_q;
    assign scan_out = 4'd0;

endmodule
