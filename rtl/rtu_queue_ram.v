module rtu_queue_ram (
    input clk,
    input ce,
    input we,
    input [7:0] addr,
    input [383:0] wdata,
    output [383:0] rdata
);

    genvar bank;

    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : ram
            fakeram_256x128 u_ram (
                .clk(clk),
                .ce_in(ce),
                .we_in(we),
                .addr_in(addr),
                .wd_in(wdata[bank*128 +: 128]),
                .rd_out(rdata[bank*128 +: 128])
            );
        end
    endgenerate

endmodule
