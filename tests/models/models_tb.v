`timescale 1ns / 1ps

module models_tb;

    reg clk = 1'b0;
    reg ce_in = 1'b0;
    reg we_in = 1'b0;
    reg [7:0] addr_in = 8'd0;
    reg [127:0] wd_in = 128'd0;
    wire [127:0] rd_out;

    reg enable = 1'b0;
    reg scan_en = 1'b0;
    wire gated_clk;

    integer errors = 0;
    integer gated_edges = 0;

    fakeram_256x128 u_ram (
        .rd_out(rd_out),
        .addr_in(addr_in),
        .we_in(we_in),
        .wd_in(wd_in),
        .clk(clk),
        .ce_in(ce_in)
    );

    ICGx1_ASAP7_75t_L u_gate (
        .GCLK(gated_clk),
        .ENA(enable),
        .SE(scan_en),
        .CLK(clk)
    );

    always #5 clk = ~clk;

    always @(posedge gated_clk) begin
        gated_edges = gated_edges + 1;
    end

    task access(input write, input [7:0] address, input [127:0] data);
        begin
            @(negedge clk);
            ce_in = 1'b1;
            we_in = write;
            addr_in = address;
            wd_in = data;
            @(negedge clk);
            ce_in = 1'b0;
            we_in = 1'b0;
        end
    endtask

    task expect_read(input [7:0] address, input [127:0] data);
        begin
            @(negedge clk);
            ce_in = 1'b1;
            we_in = 1'b0;
            addr_in = address;
            @(posedge clk);
            #1;
            if (rd_out !== data) begin
                $display("ram: read %h got %h expected %h", address, rd_out, data);
                errors = errors + 1;
            end
            @(negedge clk);
            ce_in = 1'b0;
            #6;
            if (rd_out !== {128{1'bx}}) begin
                $display("ram: read data not undefined after an idle cycle: %h", rd_out);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // write, overwrite with fewer ones, read back
        access(1'b1, 8'h05, {4{32'hffff0000}});
        access(1'b1, 8'h05, {4{32'h0f0f0f0f}});
        access(1'b1, 8'hff, {4{32'h12345678}});
        expect_read(8'h05, {4{32'h0f0f0f0f}});
        expect_read(8'hff, {4{32'h12345678}});

        // read during the write of the same cycle sees no new data
        @(negedge clk);
        ce_in = 1'b1;
        we_in = 1'b1;
        addr_in = 8'h07;
        wd_in = {4{32'hcafef00d}};
        @(posedge clk);
        #1;
        if (rd_out !== {128{1'bx}}) begin
            $display("ram: read data not undefined after a write: %h", rd_out);
            errors = errors + 1;
        end
        @(negedge clk);
        ce_in = 1'b0;
        we_in = 1'b0;
        expect_read(8'h07, {4{32'hcafef00d}});

        // clock gate: off, functional enable, scan enable
        @(negedge clk);
        gated_edges = 0;
        repeat (4) @(negedge clk);
        if (gated_edges != 0) begin
            $display("icg: %0d edges while disabled", gated_edges);
            errors = errors + 1;
        end
        enable = 1'b1;
        repeat (4) @(negedge clk);
        enable = 1'b0;
        if (gated_edges != 4) begin
            $display("icg: %0d edges with enable, expected 4", gated_edges);
            errors = errors + 1;
        end
        scan_en = 1'b1;
        repeat (3) @(negedge clk);
        scan_en = 1'b0;
        if (gated_edges != 7) begin
            $display("icg: %0d edges after scan enable, expected 7", gated_edges);
            errors = errors + 1;
        end

        // an enable that rises while the clock is high must not clip the pulse
        @(posedge clk);
        #1;
        enable = 1'b1;
        #1;
        if (gated_clk !== 1'b0) begin
            $display("icg: glitch from enable during the high phase");
            errors = errors + 1;
        end
        @(negedge clk);
        enable = 1'b0;

        if (errors == 0) begin
            $display("models: PASS");
        end else begin
            $display("models: FAIL %0d errors", errors);
        end
        $finish(0);
    end

endmodule
