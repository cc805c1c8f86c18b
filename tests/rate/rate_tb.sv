`timescale 1ns / 1ps

module rate_tb;

    parameter FMA_UNITS = 2;
    parameter SKIP = 16;
    parameter WINDOW = 120;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic qw_valid = 1'b0;
    logic [383:0] qw_data = '0;
    logic qw_credit;
    logic res_valid;
    logic [135:0] res_data;
    logic [3:0] scan_out;

    rtu_slice #(
        .FMA_UNITS(FMA_UNITS)
    ) u_slice (
        .clk(clk),
        .rst_n(rst_n),
        .qw_valid(qw_valid),
        .qw_data(qw_data),
        .qw_credit(qw_credit),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_ready(1'b1),
        .scan_en(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out)
    );

    always #5 clk = ~clk;

    int cycle = 0;
    int credit = 256;
    int written = 0;
    int results = 0;
    int errors = 0;
    int last_result = 0;
    int window_start = 0;
    int window_end = 0;
    int batch = 0;
    int queue_target = 40;
    int beat = 0;
    logic [6:0] expected [$];
    logic [6:0] batch_id;
    logic [31:0] seed = 32'h1234_5678;

    function automatic logic [31:0] next_random(input logic [31:0] value);
        logic [31:0] x;
        x = value;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    // a small float near the origin, so the tester sees ordinary operands
    function automatic logic [31:0] coordinate(input logic [31:0] bits);
        return {bits[31], 8'd126 + {6'd0, bits[1:0]}, bits[24:2]};
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (rst_n) begin
            credit <= credit + (qw_credit === 1'b1 ? 1 : 0) - (qw_valid && qw_data[383] ? 5 : 0);

            if (res_valid === 1'b1) begin
                if (expected.size() == 0) begin
                    $display("rate: result with no triangle outstanding at cycle %0d", cycle);
                    errors = errors + 1;
                end else if (res_data[6:0] !== expected[0]) begin
                    $display("rate: result %0d has lane and tag %h, expected %h", results, res_data[6:0], expected[0]);
                    errors = errors + 1;
                    void'(expected.pop_front());
                end else begin
                    void'(expected.pop_front());
                end
                results <= results + 1;
                last_result <= cycle;
                if (results == SKIP) begin
                    window_start <= cycle;
                end
                if (results == SKIP + WINDOW) begin
                    window_end <= cycle;
                end
            end else if (res_valid !== 1'b0) begin
                $display("rate: res_valid is %b at cycle %0d", res_valid, cycle);
                errors = errors + 1;
            end
        end
    end

    // batches of four triangles, one header copy each, kept within credit
    // and started a few cycles after reset, which the slice registers
    always @(negedge clk) begin
        if (!rst_n || cycle < 12) begin
            qw_valid = 1'b0;
        end else if (beat > 0) begin
            qw_valid = 1'b1;
            seed = next_random(seed);
            qw_data = '0;
            qw_data[31:0] = coordinate(seed);
            seed = next_random(seed);
            qw_data[63:32] = coordinate(seed);
            seed = next_random(seed);
            qw_data[95:64] = 32'h40000000 | seed[15:0];
            seed = next_random(seed);
            qw_data[127:96] = coordinate(seed);
            seed = next_random(seed);
            qw_data[159:128] = coordinate(seed);
            seed = next_random(seed);
            qw_data[191:160] = 32'h40100000 | seed[15:0];
            seed = next_random(seed);
            qw_data[223:192] = coordinate(seed);
            seed = next_random(seed);
            qw_data[255:224] = coordinate(seed);
            seed = next_random(seed);
            qw_data[287:256] = 32'h40200000 | seed[15:0];
            qw_data[319:288] = written;
            expected.push_back(batch_id);
            beat = beat - 1;
            written = written + 1;
        end else if (256 - credit < queue_target && credit >= 5) begin
            batch_id = {batch[3:0], batch[6:4]};
            qw_valid = 1'b1;
            qw_data = '0;
            qw_data[383] = 1'b1;
            qw_data[191:160] = 32'h3f800000;
            qw_data[223:192] = 32'h7f000000;
            qw_data[229:224] = 6'b100100;
            qw_data[232:230] = batch_id[2:0];
            qw_data[233] = 1'b0;
            qw_data[238:234] = 5'd4;
            qw_data[242:239] = batch_id[6:3];
            beat = 4;
            batch = batch + 1;
            written = written + 1;
        end else begin
            qw_valid = 1'b0;
        end
    end

    initial begin
        void'($value$plusargs("queue=%d", queue_target));
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        forever begin
            @(negedge clk);
            if (results > SKIP + WINDOW) begin
                break;
            end
            if (cycle - last_result > 2000 && cycle > 2000) begin
                $display("rate: no result for 2000 cycles at cycle %0d after %0d results", cycle, results);
                errors = errors + 1;
                break;
            end
        end
        begin
            real interval;
            real limit;
            interval = real'(window_end - window_start) / real'(WINDOW);
            limit = 24.0 / real'(FMA_UNITS);
            if (results <= SKIP + WINDOW) begin
                $display("rate: FAIL FMA_UNITS=%0d queue %0d only %0d results", FMA_UNITS, queue_target, results);
            end else if (errors == 0 && (window_end - window_start) * FMA_UNITS <= 24 * WINDOW) begin
                $display("rate: PASS FMA_UNITS=%0d queue %0d interval %0.2f cycles per triangle (limit %0.2f) over %0d results", FMA_UNITS, queue_target, interval, limit, WINDOW);
            end else begin
                $display("rate: FAIL FMA_UNITS=%0d queue %0d interval %0.2f cycles per triangle (limit %0.2f), %0d errors", FMA_UNITS, queue_target, interval, limit, errors);
            end
        end
        $finish;
    end

endmodule
