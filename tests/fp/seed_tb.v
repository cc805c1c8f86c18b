`timescale 1ns/1ps

module seed_tb;

    reg [22:0] fraction;
    wire [31:0] seed;

    reg [31:0] words [0:(1<<22)-1];
    reg [1023:0] path;
    integer count;
    integer n;
    integer errors;

    rtu_rcp_seed dut (
        .fraction(fraction),
        .seed(seed)
    );

    initial begin
        if (!$value$plusargs("vectors=%s", path) || !$value$plusargs("count=%d", count)) begin
            $fatal(1, "usage: +vectors=FILE +count=N");
        end
        $readmemh(path, words, 0, 2 * count - 1);
        errors = 0;

        for (n = 0; n < count; n = n + 1) begin
            fraction = words[2*n][22:0];
            #1;
            if (seed !== words[2*n+1]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("mismatch seed(%08x) = %08x, expected %08x", words[2*n], seed, words[2*n+1]);
                end
            end
        end

        $display("rtu_rcp_seed: %0d vectors, %0d mismatches", count, errors);
        if (errors != 0) begin
            $fatal(1, "rtu_rcp_seed failed");
        end
        $finish;
    end

endmodule
