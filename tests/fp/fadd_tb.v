`timescale 1ns/1ps

module fadd_tb;

    localparam LATENCY = 3;

    reg clk;
    reg [31:0] a;
    reg [31:0] b;
    wire [31:0] y;

    reg [31:0] words [0:(1<<22)-1];
    reg [1023:0] path;
    integer count;
    integer n;
    integer errors;
    integer base;

    rtu_fadd dut (
        .clk(clk),
        .a(a),
        .b(b),
        .y(y)
    );

    initial begin
        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "usage: +vectors=FILE +count=N");
        end
        $readmemh(path, words, 0, 3 * count - 1);
        clk = 0;
        errors = 0;
        a = 0;
        b = 0;

        // one vector per cycle, result checked LATENCY edges later
        for (n = 0; n < count + LATENCY; n = n + 1) begin
            if (n < count) begin
                a = words[3*n];
                b = words[3*n+1];
            end
            #5 clk = 1;
            #1;
            if (n >= LATENCY) begin
                base = 3 * (n - LATENCY);
                if (y !== words[base+2]) begin
                    errors = errors + 1;
                    if (errors <= 10) begin
                        $display("mismatch add(%08x, %08x) = %08x, expected %08x", words[base], words[base+1], y, words[base+2]);
                    end
                end
            end
            #4 clk = 0;
        end

        $display("rtu_fadd latency %0d: %0d vectors, %0d mismatches", LATENCY, count, errors);
        if (errors != 0) begin
            $fatal(1, "rtu_fadd failed");
        end
        $finish;
    end

endmodule
