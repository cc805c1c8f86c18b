`timescale 1ps / 1ps

module xprop_tb;

    parameter WATCH = 200;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg reg_rst_n = 1'b0;

    reg trv_valid = 1'b0;
    reg [383:0] trv_data = 384'd0;
    reg reg_req = 1'b0;
    reg reg_we = 1'b0;
    reg [15:0] reg_addr = 16'd0;
    reg [31:0] reg_wdata = 32'd0;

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
        .reg_req(reg_req),
        .reg_we(reg_we),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_in(36'd0),
        .scan_out(scan_out)
    );

    always #588 clk = ~clk;
    always #5000 reg_clk = ~reg_clk;

    integer errors = 0;
    integer checking = 0;
    integer cycle = 0;
    integer dist_seen = 0;
    integer hit_seen = 0;

    task report(input [8*24-1:0] name);
        begin
            if (errors < 10) begin
                $display("xprop: %0s unknown at cycle %0d (time %0t ps) after reset release", name, cycle, $time);
            end
            errors = errors + 1;
        end
    endtask

    // slice outputs are read through the hierarchy as well
    wire [7:0] slice_credit = {u_dut.u_slice7.qw_credit, u_dut.u_slice6.qw_credit, u_dut.u_slice5.qw_credit, u_dut.u_slice4.qw_credit,
                               u_dut.u_slice3.qw_credit, u_dut.u_slice2.qw_credit, u_dut.u_slice1.qw_credit, u_dut.u_slice0.qw_credit};
    wire [7:0] slice_result = {u_dut.u_slice7.res_valid, u_dut.u_slice6.res_valid, u_dut.u_slice5.res_valid, u_dut.u_slice4.res_valid,
                               u_dut.u_slice3.res_valid, u_dut.u_slice2.res_valid, u_dut.u_slice1.res_valid, u_dut.u_slice0.res_valid};

    // sampled on the falling edge, half a period after the outputs change
    always @(negedge clk) begin
        if (checking) begin
            cycle = cycle + 1;
            if (^trv_ready === 1'bx) report("trv_ready");
            if (^dist_valid === 1'bx) report("dist_valid");
            if (^hit_valid === 1'bx) report("hit_valid");
            if (^scan_out === 1'bx) report("scan_out");
            if (^slice_credit === 1'bx) report("slice qw_credit");
            if (^slice_result === 1'bx) report("slice res_valid");
            if (dist_valid === 1'b1 && ^dist_data === 1'bx) report("dist_data while valid");
            if (hit_valid === 1'b1 && ^hit_data === 1'bx) report("hit_data while valid");
            if (dist_valid === 1'b1) dist_seen = dist_seen + 1;
            if (hit_valid === 1'b1) hit_seen = hit_seen + 1;
        end
    end

    always @(negedge reg_clk) begin
        if (checking) begin
            if (^reg_ack === 1'bx) report("reg_ack");
            if (reg_ack === 1'b1 && ^reg_rdata === 1'bx) report("reg_rdata while reg_ack");
        end
    end

    task send_beat(input [383:0] beat);
        integer wait_cycles;
        begin
            trv_valid = 1'b1;
            trv_data = beat;
            wait_cycles = 0;
            while (trv_ready !== 1'b1 && wait_cycles < 1000) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (trv_ready !== 1'b1) begin
                $display("xprop: trv_ready never rose");
                errors = errors + 1;
            end
            @(negedge clk);
            trv_valid = 1'b0;
            trv_data = 384'd0;
        end
    endtask

    reg [383:0] beat;
    integer wait_cycles;

    initial begin
        // both resets held for a few cycles of each clock
        repeat (3) @(negedge reg_clk);
        @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        checking = 1;
        repeat (WATCH) @(negedge clk);
        $display("xprop: idle for %0d cycles after reset, %0d unknown outputs", WATCH, errors);

        // ray along +z through a triangle at z = 5, and a second one beside it
        beat = 384'd0;
        beat[383] = 1'b1;
        beat[191:160] = 32'h3f800000;
        beat[223:192] = 32'h42c80000;
        beat[229:224] = 6'b100100;
        beat[232:230] = 3'd3;
        beat[233] = 1'b1;
        beat[238:234] = 5'd2;
        send_beat(beat);
        beat = 384'd0;
        beat[95:0] = {32'h40a00000, 32'hbf800000, 32'hbf800000};
        beat[191:96] = {32'h40a00000, 32'hbf800000, 32'h3f800000};
        beat[287:192] = {32'h40a00000, 32'h3f800000, 32'h00000000};
        beat[319:288] = 32'd17;
        send_beat(beat);
        beat[95:0] = {32'h40a00000, 32'hbf800000, 32'h41100000};
        beat[191:96] = {32'h40a00000, 32'hbf800000, 32'h41300000};
        beat[287:192] = {32'h40a00000, 32'h3f800000, 32'h41200000};
        beat[319:288] = 32'd18;
        send_beat(beat);

        wait_cycles = 0;
        while (dist_seen == 0 && wait_cycles < 1000) begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (dist_seen == 0) begin
            $display("xprop: the leaf never completed");
            errors = errors + 1;
        end else begin
            $display("xprop: leaf completed %0d cycles after its last beat, hit record %h", wait_cycles, hit_data);
        end
        repeat (WATCH) @(negedge clk);

        // one register read of the ID
        @(negedge reg_clk);
        reg_addr = 16'h0000;
        reg_req = 1'b1;
        wait_cycles = 0;
        while (reg_ack !== 1'b1 && wait_cycles < 50) begin
            @(negedge reg_clk);
            wait_cycles = wait_cycles + 1;
        end
        if (reg_ack !== 1'b1) begin
            $display("xprop: no reg_ack for the ID read");
            errors = errors + 1;
        end else begin
            $display("xprop: ID read returned %h", reg_rdata);
        end
        reg_req = 1'b0;
        wait_cycles = 0;
        while (reg_ack !== 1'b0 && wait_cycles < 50) begin
            @(negedge reg_clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (4) @(negedge reg_clk);

        if (errors == 0 && hit_seen == 1 && dist_seen == 1) begin
            $display("xprop: PASS no unknown control output over %0d cycles after reset and one leaf", cycle);
        end else begin
            $display("xprop: FAIL %0d unknown outputs or missing transfers over %0d cycles (hit records %0d, distances %0d)", errors, cycle, hit_seen, dist_seen);
        end
        $finish(0);
    end

endmodule
