module rtu_reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        port_request,
    output wire        port_we,
    output wire [15:0] port_addr,
    output wire [31:0] port_wdata,
    input  wire        core_ack,
    input  wire [31:0] core_rdata
);

    reg        host_req_q;
    reg        request_q;
    reg        ack_q;
    reg        we_q;
    reg [15:0] addr_q;
    reg [31:0] wdata_q;
    reg [31:0] rdata_q;
    wire       ack_sync;
    wire       start;
    wire       done;

    rtu_sync2 u_ack_sync (
        .clk (reg_clk),
        .d   (core_ack),
        .q   (ack_sync)
    );

    // a new request waits for the core acknowledge to fall, also after a port reset
    assign start = host_req_q & ~request_q & ~ack_q & ~ack_sync;
    assign done = request_q & ack_sync;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            host_req_q <= 1'b0;
            request_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            host_req_q <= reg_req;
            if (start) begin
                request_q <= 1'b1;
            end else if (done) begin
                request_q <= 1'b0;
            end
            if (done) begin
                ack_q <= 1'b1;
            end else if (!host_req_q) begin
                ack_q <= 1'b0;
            end
        end
    end

    // request fields, held until the core has answered
    always @(posedge reg_clk) begin
        if (start) begin
            we_q <= reg_we;
            addr_q <= reg_addr;
            wdata_q <= reg_wdata;
        end
    end

    always @(posedge reg_clk) begin
        if (done && !we_q) begin
            rdata_q <= core_rdata;
        end
    end

    assign reg_ack = ack_q;
    assign reg_rdata = rdata_q;
    assign port_request = request_q;
    assign port_we = we_q;
    assign port_addr = addr_q;
    assign port_wdata = wdata_q;

endmodule
