`timescale 1ns / 1ps

module scan_tb;

    localparam integer MAX_CYCLES = 32768;

    logic clk = 1'b0;
    logic reg_clk;
    logic rst_n = 1'b1;
    logic reg_rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [`CHAINS-1:0] scan_in = '0;
    logic [`CHAINS-1:0] scan_out;

    // slice ports
    logic qw_valid = 1'b0;
    logic [383:0] qw_data = '0;
    logic qw_credit;
    logic res_valid;
    logic [135:0] res_data;
    logic res_ready = 1'b0;

    // top ports
    logic trv_valid = 1'b0;
    logic [383:0] trv_data = '0;
    logic trv_ready;
    logic dist_valid;
    logic [34:0] dist_data;
    logic dist_ready = 1'b0;
    logic hit_valid;
    logic [135:0] hit_data;
    logic hit_ready = 1'b0;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic reg_ack;
    logic [31:0] reg_rdata;

    `DESIGN dut (.*);

    // shift clock of 10 ns on both clocks
    always #5 clk = ~clk;
    assign reg_clk = clk;

    integer length [`CHAINS];
    logic invert [`CHAINS];
    logic sent [`CHAINS][MAX_CYCLES];
    logic [31:0] lfsr [`CHAINS];
    integer errors [`CHAINS];
    integer first_error [`CHAINS];
    integer longest;
    integer shortest;
    integer cycles;
    integer random_bits;
    integer failed;
    integer file;
    integer chain;
    integer figure_length;
    integer figure_invert;

    initial begin
        file = $fopen(`CHAIN_FILE, "r");
        if (file == 0) begin
            $display("scan: FAIL cannot read %s", `CHAIN_FILE);
            $finish;
        end
        for (int j = 0; j < `CHAINS; j++) begin
            length[j] = -1;
        end
        while ($fscanf(file, "%d %d %d", chain, figure_length, figure_invert) == 3) begin
            length[chain] = figure_length;
            invert[chain] = figure_invert[0];
        end
        $fclose(file);

        longest = 0;
        shortest = MAX_CYCLES;
        for (int j = 0; j < `CHAINS; j++) begin
            if (length[j] < 1) begin
                $display("scan: FAIL chain %0d has no length", j);
                $finish;
            end
            longest = (length[j] > longest) ? length[j] : longest;
            shortest = (length[j] < shortest) ? length[j] : shortest;
            lfsr[j] = 32'h1 + j;
            errors[j] = 0;
            first_error[j] = -1;
        end

        // pseudo-random bits through every flop, then a single one in zeros
        random_bits = longest + 256;
        cycles = random_bits + 1 + longest + 16;
        if (cycles > MAX_CYCLES) begin
            $display("scan: FAIL %0d shift cycles needed, limit %0d", cycles, MAX_CYCLES);
            $finish;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int j = 0; j < `CHAINS; j++) begin
                if (cycle >= length[j] && scan_out[j] !== (sent[j][cycle - length[j]] ^ invert[j])) begin
                    if (errors[j] == 0) begin
                        first_error[j] = cycle;
                    end
                    errors[j]++;
                end
                if (cycle < random_bits) begin
                    sent[j][cycle] = lfsr[j][0];
                    lfsr[j] = {1'b0, lfsr[j][31:1]} ^ (lfsr[j][0] ? 32'h80200003 : 32'h0);
                end else begin
                    sent[j][cycle] = (cycle == random_bits);
                end
                scan_in[j] = sent[j][cycle];
            end
        end

        failed = 0;
        for (int j = 0; j < `CHAINS; j++) begin
            if (errors[j] > 0) begin
                $display("scan: chain %0d (%0d flops, %0s) has %0d wrong bits, the first at shift cycle %0d",
                         j, length[j], invert[j] ? "inverting" : "not inverting", errors[j], first_error[j]);
                failed++;
            end
        end
        if (failed > 0) begin
            $display("scan: FAIL %0d of %0d chains shift wrongly", failed, `CHAINS);
        end else begin
            $display("scan: PASS %0d chains of %0d to %0d flops, %0d shift cycles", `CHAINS, shortest, longest, cycles);
        end
        $finish;
    end

endmodule
