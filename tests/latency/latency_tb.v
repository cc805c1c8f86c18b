`timescale 1ns / 1ps

module latency_tb;

    parameter LIMIT = 6;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;

    reg trv_valid = 1'b0;
    reg [383:0] trv_data = 384'd0;
    wire trv_ready;
    wire dist_valid;
    wire [34:0] dist_data;
    wire hit_valid;
    wire [135:0] hit_data;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [35:0] scan_out;

    rufiji_rtu u_dut (
        .clk(clk),
        .rst_n(rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .trv_valid(trv_valid),
        .trv_data(trv_data),
        .trv_ready(trv_ready),
        .dist_valid(dist_valid),
        .dist_data(dist_data),
        .dist_ready(1'b1),
        .hit_valid(hit_valid),
        .hit_data(hit_data),
        .hit_ready(1'b1),
        .reg_req(1'b0),
        .reg_we(1'b0),
        .reg_addr(16'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_in(36'd0),
        .scan_out(scan_out)
    );

    always #5 clk = ~clk;
    always #50 reg_clk = ~reg_clk;

    // leaf bookkeeping, by leaf serial number (primitive ID bits 31:16)
    integer cycle = 0;
    integer errors = 0;
    integer worst = 0;
    integer measured = 0;
    integer outstanding [0:255];
    integer last_offer [0:255];
    integer hit_cycle [0:255];
    integer completed [0:255];
    integer dist_at [0:255];
    integer serial_of [0:127];
    reg [2:0] lane_of [0:255];
    integer order [0:255];
    integer order_head = 0;
    integer order_tail = 0;
    integer serial;
    integer latency;
    string slice_names [0:7];
    string last_slice [0:255];
    integer slices_seen = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // called by the slice stand-in when it raises res_valid for a result
    task offer(input [135:0] result, input string slice);
        integer leaf;
        integer known;
        begin
            known = 0;
            for (int i = 0; i < slices_seen; i++) begin
                if (slice_names[i] == slice) begin
                    known = 1;
                end
            end
            if (!known && slices_seen < 8) begin
                slice_names[slices_seen] = slice;
                slices_seen = slices_seen + 1;
            end
            last_slice[result[135:120]] = slice;
            leaf = result[135:120];
            if (outstanding[leaf] <= 0) begin
                $display("latency: result for leaf %0d that has none outstanding", leaf);
                errors = errors + 1;
            end
            outstanding[leaf] = outstanding[leaf] - 1;
            last_offer[leaf] = cycle + 1;
            serial_of[{result[2:0], result[6:3]}] = leaf;
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && hit_valid) begin
            serial = serial_of[{hit_data[2:0], hit_data[6:3]}];
            if (serial < 0 || outstanding[serial] != 0 || lane_of[serial] != hit_data[2:0]) begin
                $display("latency: hit record lane %0d tag %0d at cycle %0d matches no completed leaf", hit_data[2:0], hit_data[6:3], cycle);
                errors = errors + 1;
            end else begin
                hit_cycle[serial] = cycle;
                order[order_tail % 256] = serial;
                order_tail = order_tail + 1;
                serial_of[{hit_data[2:0], hit_data[6:3]}] = -1;
            end
        end

        if (rst_n && dist_valid) begin
            if (order_head == order_tail) begin
                $display("latency: dist_valid at cycle %0d before any hit record", cycle);
                errors = errors + 1;
            end else begin
                serial = order[order_head % 256];
                order_head = order_head + 1;
                latency = cycle - last_offer[serial];
                completed[serial] = 1;
                dist_at[serial] = cycle;
                measured = measured + 1;
                if (latency > worst) begin
                    worst = latency;
                end
                $display("latency: leaf %0d lane %0d last result from %s at %0d, hit_valid at %0d, dist_valid at %0d, %0d cycles",
                         serial, dist_data[2:0], last_slice[serial], last_offer[serial], hit_cycle[serial], cycle, latency);
                if (dist_data[2:0] != lane_of[serial]) begin
                    $display("latency: leaf %0d distance returned on lane %0d, expected %0d", serial, dist_data[2:0], lane_of[serial]);
                    errors = errors + 1;
                end
                if (hit_cycle[serial] >= cycle) begin
                    $display("latency: leaf %0d dist_valid does not follow its hit record", serial);
                    errors = errors + 1;
                end
                if (latency > LIMIT) begin
                    $display("latency: leaf %0d took %0d cycles, limit %0d", serial, latency, LIMIT);
                    errors = errors + 1;
                end
            end
        end
    end

    // one beat, driven on the falling edge and held until accepted
    task send_beat(input [383:0] beat);
        begin
            trv_valid = 1'b1;
            trv_data = beat;
            while (trv_ready !== 1'b1) begin
                @(negedge clk);
            end
            @(negedge clk);
            trv_valid = 1'b0;
            trv_data = 384'd0;
        end
    endtask

    task send_header(input [2:0] lane, input ray_start, input [4:0] count);
        reg [383:0] beat;
        begin
            beat = 384'd0;
            beat[383] = 1'b1;
            beat[191:160] = 32'h3f800000;
            beat[223:192] = 32'h7f000000;
            beat[229:224] = 6'b100100;
            beat[232:230] = lane;
            beat[233] = ray_start;
            beat[238:234] = count;
            send_beat(beat);
        end
    endtask

    task send_triangle(input integer leaf, input integer index, input integer delay, input [31:0] distance, input hit);
        reg [383:0] beat;
        begin
            beat = 384'd0;
            beat[31:0] = delay;
            beat[63:32] = distance;
            beat[64] = hit;
            beat[319:304] = leaf;
            beat[303:288] = index;
            send_beat(beat);
        end
    endtask

    task open_leaf(input integer leaf, input [2:0] lane, input integer count);
        begin
            outstanding[leaf] = count;
            lane_of[leaf] = lane;
            completed[leaf] = 0;
        end
    endtask

    task wait_done(input integer leaf);
        integer timeout;
        begin
            timeout = 0;
            while (completed[leaf] == 0 && timeout < 2000) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            if (completed[leaf] == 0) begin
                $display("latency: leaf %0d never returned its distance", leaf);
                errors = errors + 1;
            end
        end
    endtask

    integer leaf;
    integer lane;
    integer index;

    initial begin
        for (index = 0; index < 128; index = index + 1) begin
            serial_of[index] = -1;
        end

        // both resets for a few cycles, then the reset stretch
        repeat (4) @(negedge reg_clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (30) @(negedge clk);

        // one triangle per lane, each lane starting a ray
        leaf = 0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            open_leaf(leaf, lane, 1);
            send_header(lane, 1'b1, 1);
            send_triangle(leaf, 0, 12 + lane, 32'h40000000 + lane, 1'b1);
            wait_done(leaf);
            repeat (20) @(negedge clk);
            leaf = leaf + 1;
        end

        // eight leaves held out together, so each slice takes one
        for (lane = 0; lane < 8; lane = lane + 1) begin
            open_leaf(leaf + lane, lane, 1);
            send_header(lane, 1'b0, 1);
            send_triangle(leaf + lane, 0, 300 + 40 * lane - 2 * lane, 32'h3f000000 + lane, lane[0]);
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            wait_done(leaf + lane);
        end
        repeat (20) @(negedge clk);
        leaf = leaf + 8;

        // four triangles of one batch, last result decides
        open_leaf(leaf, 3'd2, 4);
        send_header(3'd2, 1'b0, 4);
        send_triangle(leaf, 0, 20, 32'h3f000000, 1'b0);
        send_triangle(leaf, 1, 30, 32'h3e000000, 1'b1);
        send_triangle(leaf, 2, 40, 32'h3d000000, 1'b0);
        send_triangle(leaf, 3, 50, 32'h3c000000, 1'b1);
        wait_done(leaf);
        repeat (20) @(negedge clk);
        leaf = leaf + 1;

        // leaf X of four triangles then leaf Y of one, Y returns first
        open_leaf(leaf, 3'd0, 4);
        open_leaf(leaf + 1, 3'd0, 1);
        send_header(3'd0, 1'b0, 4);
        send_triangle(leaf, 0, 70, 32'h41000000, 1'b1);
        send_triangle(leaf, 1, 80, 32'h41100000, 1'b1);
        send_triangle(leaf, 2, 90, 32'h41200000, 1'b0);
        send_triangle(leaf, 3, 100, 32'h41300000, 1'b1);
        send_header(3'd0, 1'b0, 1);
        send_triangle(leaf + 1, 0, 10, 32'h40800000, 1'b1);
        wait_done(leaf + 1);
        if (completed[leaf] != 0) begin
            $display("latency: leaf %0d finished before the short leaf %0d", leaf, leaf + 1);
            errors = errors + 1;
        end
        wait_done(leaf);
        if (last_slice[leaf] == last_slice[leaf + 1]) begin
            $display("latency: review case leaves X and Y both went to %s", last_slice[leaf]);
            errors = errors + 1;
        end
        $display("latency: review case, leaf Y distance %0d cycles after its result and %0d cycles before leaf X's result",
                 dist_at[leaf + 1] - last_offer[leaf + 1], last_offer[leaf] - dist_at[leaf + 1]);
        repeat (20) @(negedge clk);
        leaf = leaf + 2;

        // sixteen triangles in four batches over several slices
        open_leaf(leaf, 3'd5, 16);
        send_header(3'd5, 1'b1, 16);
        for (index = 0; index < 16; index = index + 1) begin
            send_triangle(leaf, index, 40 + 12 * ((index * 5) % 16), 32'h3f800000 + index, index[0]);
        end
        wait_done(leaf);
        repeat (20) @(negedge clk);
        leaf = leaf + 1;

        // two lanes at once with results well apart
        open_leaf(leaf, 3'd6, 2);
        open_leaf(leaf + 1, 3'd7, 2);
        send_header(3'd6, 1'b0, 2);
        send_triangle(leaf, 0, 30, 32'h3f000000, 1'b1);
        send_triangle(leaf, 1, 60, 32'h3f000001, 1'b1);
        send_header(3'd7, 1'b0, 2);
        send_triangle(leaf + 1, 0, 20, 32'h3f000002, 1'b0);
        send_triangle(leaf + 1, 1, 35, 32'h3f000003, 1'b0);
        wait_done(leaf);
        wait_done(leaf + 1);
        repeat (20) @(negedge clk);
        leaf = leaf + 2;

        if (slices_seen != 8) begin
            $display("latency: results came from %0d slices, expected 8", slices_seen);
            errors = errors + 1;
        end
        if (measured != leaf) begin
            $display("latency: %0d of %0d leaves measured", measured, leaf);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("latency: PASS worst %0d cycles (limit %0d) over %0d leaves", worst, LIMIT, measured);
        end else begin
            $display("latency: FAIL worst %0d cycles (limit %0d), %0d errors", worst, LIMIT, errors);
        end
        $finish(0);
    end

endmodule
