module rtu_link_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         port_reset,
    input  wire         trv_valid,
    input  wire [383:0] trv_data,
    output wire         trv_ready,
    output wire         beat_valid,
    output wire [383:0] beat_data,
    input  wire         beat_take,
    output wire         input_stall
);

    reg          ready_q;
    reg          main_valid_q;
    reg  [383:0] main_data_q;
    reg          skid_valid_q;
    reg  [383:0] skid_data_q;
    wire         accept;
    wire         main_free;
    wire         load_main_from_link;
    wire         load_main_from_skid;
    wire         load_skid;
    wire         skid_valid_next;

    assign accept = trv_valid & ready_q;
    assign main_free = ~main_valid_q | beat_take;

    // ready is registered, and a beat accepted while the main entry is held
    // goes to the skid entry before ready falls one cycle later
    assign load_main_from_skid = skid_valid_q & main_free;
    assign load_main_from_link = accept & ~skid_valid_q & main_free;
    assign load_skid = accept & ~skid_valid_q & ~main_free;
    assign skid_valid_next = (skid_valid_q & ~main_free) | load_skid;

    always @(posedge clk) begin
        if (port_reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~skid_valid_next;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            main_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            main_valid_q <= load_main_from_skid | load_main_from_link | (main_valid_q & ~beat_take);
            skid_valid_q <= skid_valid_next;
        end
    end

    always @(posedge clk) begin
        if (load_main_from_skid) begin
            main_data_q <= skid_data_q;
        end else if (load_main_from_link) begin
            main_data_q <= trv_data;
        end
    end

    always @(posedge clk) begin
        if (load_skid) begin
            skid_data_q <= trv_data;
        end
    end

    assign trv_ready = ready_q;
    assign beat_valid = main_valid_q;
    assign beat_data = main_data_q;
    assign input_stall = trv_valid & ~ready_q & ~reset;

endmodule
