module rtu_allocator (
    input  wire          clk,
    input  wire          reset,
    input  wire [15:0]   entry_valid,
    input  wire [2175:0] entry_data,
    input  wire [7:0]    entry_older,
    output wire [15:0]   entry_pop,
    output wire [63:0]   match_lane,
    output wire [1063:0] match_data
);

    reg  [2:0]   grant_pointer_q [0:7];
    reg  [2:0]   accept_pointer_q [0:7];
    reg  [63:0]  match_lane_q;
    reg  [15:0]  take_q;
    reg  [7:0]   entry_lane [0:15];
    reg  [7:0]   request [0:7];
    reg  [7:0]   lane_request [0:7];
    reg  [7:0]   grant [0:7];
    reg  [7:0]   slice_grant [0:7];
    reg  [7:0]   accept [0:7];
    reg  [7:0]   accepted;
    reg  [2:0]   accept_lane [0:7];
    reg  [7:0]   lane_matched;
    reg  [2:0]   lane_slice [0:7];
    reg  [15:0]  entry_match;
    reg  [15:0]  take;
    integer      slice;
    integer      lane;
    integer      entry;

    // lowest set bit at or after the pointer, wrapping. Both searches run in
    // parallel and the masked one wins when it finds anything. The function
    // is automatic because the grant and accept blocks both call it, and
    // Yosys turns the locals of a static one into nets that both calls drive
    function automatic [7:0] round_robin;
        input [7:0] candidates;
        input [2:0] pointer;
        reg   [7:0] masked;
        reg   [7:0] first_masked;
        reg   [7:0] first_any;
        reg   [7:0] seen_masked;
        reg   [7:0] seen_any;
        integer     bit_index;
        begin
            masked = candidates & (8'hFF << pointer);
            seen_masked = 8'd0;
            seen_any = 8'd0;
            for (bit_index = 1; bit_index < 8; bit_index = bit_index + 1) begin
                seen_masked[bit_index] = seen_masked[bit_index - 1] | masked[bit_index - 1];
                seen_any[bit_index] = seen_any[bit_index - 1] | candidates[bit_index - 1];
            end
            first_masked = masked & ~seen_masked;
            first_any = candidates & ~seen_any;
            round_robin = (masked != 8'd0) ? first_masked : first_any;
        end
    endfunction

    // request: a slice asks for every lane found in its two entries
    always @(*) begin
        for (entry = 0; entry < 16; entry = entry + 1) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                entry_lane[entry][lane] = entry_valid[entry] & (entry_data[136 * entry +: 3] == lane[2:0]);
            end
        end
        for (slice = 0; slice < 8; slice = slice + 1) begin
            request[slice] = entry_lane[2 * slice] | entry_lane[2 * slice + 1];
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (slice = 0; slice < 8; slice = slice + 1) begin
                lane_request[lane][slice] = request[slice][lane];
            end
        end
    end

    // grant: each lane picks one slice
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            grant[lane] = round_robin(lane_request[lane], grant_pointer_q[lane]);
        end
        for (slice = 0; slice < 8; slice = slice + 1) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                slice_grant[slice][lane] = grant[lane][slice];
            end
        end
    end

    // accept: each slice picks one granting lane, then takes the older of its
    // entries for that lane
    always @(*) begin
        for (slice = 0; slice < 8; slice = slice + 1) begin
            accept[slice] = round_robin(slice_grant[slice], accept_pointer_q[slice]);
            accepted[slice] = slice_grant[slice] != 8'd0;
            accept_lane[slice] = 3'd0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (accept[slice][lane]) begin
                    accept_lane[slice] = lane[2:0];
                end
            end
            entry_match[2 * slice] = (entry_lane[2 * slice] & accept[slice]) != 8'd0;
            entry_match[2 * slice + 1] = (entry_lane[2 * slice + 1] & accept[slice]) != 8'd0;
            take[2 * slice] = entry_match[2 * slice] & (~entry_match[2 * slice + 1] | ~entry_older[slice]);
            take[2 * slice + 1] = entry_match[2 * slice + 1] & ~take[2 * slice];
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            lane_matched[lane] = 1'b0;
            lane_slice[lane] = 3'd0;
            for (slice = 0; slice < 8; slice = slice + 1) begin
                if (accept[slice][lane]) begin
                    lane_matched[lane] = 1'b1;
                    lane_slice[lane] = slice[2:0];
                end
            end
        end
    end

    // the accepted lane is kept one-hot and doubles as the valid bit, which
    // spares the crossbar a decoder
    always @(posedge clk) begin
        if (reset) begin
            match_lane_q <= 64'd0;
        end else begin
            for (slice = 0; slice < 8; slice = slice + 1) begin
                match_lane_q[8 * slice +: 8] <= accept[slice];
            end
        end
    end

    // the entry taken for each slice, kept for the crossbar's cycle
    always @(posedge clk) begin
        if (reset) begin
            take_q <= 16'd0;
        end else begin
            take_q <= take;
        end
    end

    // pointers move one past the matched index only on an accept
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slice
            always @(posedge clk) begin
                if (reset) begin
                    grant_pointer_q[g] <= 3'd0;
                end else if (lane_matched[g]) begin
                    grant_pointer_q[g] <= lane_slice[g] + 3'd1;
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    accept_pointer_q[g] <= 3'd0;
                end else if (accepted[g]) begin
                    accept_pointer_q[g] <= accept_lane[g] + 3'd1;
                end
            end

            // The matched entry is read from the result FIFO in the cycle after its pop.
            // Its data is still there, because the FIFO writes only entries that were
            // free before the edge, so a new result lands on it one edge later at the
            // earliest. The lane field is left out.
            assign match_data[133 * g +: 133] = take_q[2 * g + 1] ? entry_data[136 * (2 * g + 1) + 3 +: 133]
                                                                 : entry_data[136 * (2 * g) + 3 +: 133];
        end
    endgenerate

    assign entry_pop = take;
    assign match_lane = match_lane_q;

endmodule
