module ICGx1_ASAP7_75t_L (
    GCLK,
    ENA,
    SE,
    CLK
);

    output GCLK;
    input ENA;
    input SE;
    input CLK;

    reg enable_latch;

    // transparent while the clock is low
    always @(CLK or ENA or SE) begin
        if (CLK == 1'b0) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

module DFFHQNx1_ASAP7_75t_L (
    QN,
    D,
    CLK
);

    output reg QN;
    input D;
    input CLK;

    always @(posedge CLK) begin
        QN <= ~D;
    end

endmodule

module SDFHx1_ASAP7_75t_L (
    QN,
    D,
    SE,
    SI,
    CLK
);

    output reg QN;
    input D;
    input SE;
    input SI;
    input CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFHx2_ASAP7_75t_L (
    QN,
    D,
    SE,
    SI,
    CLK
);

    output reg QN;
    input D;
    input SE;
    input SI;
    input CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFHx3_ASAP7_75t_L (
    QN,
    D,
    SE,
    SI,
    CLK
);

    output reg QN;
    input D;
    input SE;
    input SI;
    input CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule

module SDFHx4_ASAP7_75t_L (
    QN,
    D,
    SE,
    SI,
    CLK
);

    output reg QN;
    input D;
    input SE;
    input SI;
    input CLK;

    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end

endmodule
