module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input [7:0] addr_in;
    input we_in;
    input [127:0] wd_in;
    input clk;
    input ce_in;

    reg [127:0] mem [0:255];
    integer index;

    // read data is defined only after a read cycle
    always @(posedge clk) begin
        rd_out <= {128{1'bx}};
        if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= mem[addr_in];
        end

        if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
            mem[addr_in] <= wd_in;
        end

        // an unknown enable or write address may have written any word
        if (ce_in !== 1'b0 && we_in !== 1'b0 && !(ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)) begin
            for (index = 0; index < 256; index = index + 1) begin
                mem[index] <= {128{1'bx}};
            end
        end
    end

endmodule
