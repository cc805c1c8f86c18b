`timescale 1ns/1ps

module rtu_slice_tb;

  localparam int MAX_ENTRIES = 8192;
  localparam int CREDITS = 256;
  localparam int WATCHDOG_CYCLES = 3000;

  // rst_n is registered at the slice pins, so the outputs may still move at the first two edges of a reset
  localparam int RESET_GRACE = 2;

  // clock
  real period_ns = 1.176;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design
  logic rst_n = 1'b0;
  logic qw_valid = 1'b0;
  logic [383:0] qw_data = '0;
  wire qw_credit;
  wire res_valid;
  wire [135:0] res_data;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  rtu_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .qw_valid(qw_valid),
    .qw_data(qw_data),
    .qw_credit(qw_credit),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors
  string test_name = "stream";
  int seed = 1;
  int error_count = 0;
  longint cycle = 0;
  longint trace_from = 0;
  longint trace_to = -1;

  task automatic fail(input string message);
    error_count = error_count + 1;
    $display("ERROR %0s at %0.3f ns, clk cycle %0d: %0s", test_name, $realtime, cycle, message);
    if (error_count >= 12) begin
      $display("BENCH FAIL: %0d errors in %0s", error_count, test_name);
      $finish;
    end
  endtask

  task automatic finish_test();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0s", error_count, test_name);
    end
    $finish;
  endtask

  // queue entries and expected results
  logic [383:0] entry_mem [0:MAX_ENTRIES];
  logic [135:0] result_mem [0:MAX_ENTRIES];
  int entry_count = 0;
  int result_count = 0;
  int case_triangles = 0;
  int case_marked = 0;

  function automatic int lines_of(input string path);
    int handle;
    int lines;
    string line;
    lines = 0;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n") begin
        lines = lines + 1;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic bit count_agrees(input logic [383:0] word, input int count);
    int decimal;
    decimal = 0;
    for (int digit = 7; digit >= 0; digit--) begin
      decimal = decimal * 10 + int'(word[4 * digit +: 4]);
    end
    return word == count || decimal == count;
  endfunction

  task automatic load_case(input string name);
    int lines;
    int remaining;
    string entries_path;
    string results_path;
    entries_path = {"tests/cases/", name, "_slice_in.hex"};
    results_path = {"tests/cases/", name, "_slice_out.hex"};
    lines = lines_of(entries_path);
    if (lines < 2 || lines > MAX_ENTRIES) begin
      fail($sformatf("cannot read %0s", entries_path));
      finish_test();
    end
    $readmemh(entries_path, entry_mem, 0, lines - 1);
    entry_count = lines - 1;
    if (!count_agrees(entry_mem[0], entry_count)) begin
      fail($sformatf("%0s: the count on its first line differs from its entries", entries_path));
    end
    lines = lines_of(results_path);
    if (lines < 2 || lines > MAX_ENTRIES) begin
      fail($sformatf("cannot read %0s", results_path));
      finish_test();
    end
    $readmemh(results_path, result_mem, 0, lines - 1);
    result_count = lines - 1;
    if (!count_agrees(384'(result_mem[0]), result_count)) begin
      fail($sformatf("%0s: the count on its first line differs from its entries", results_path));
    end

    // every header copy is followed by its count of triangles
    case_triangles = 0;
    case_marked = 0;
    remaining = 0;
    for (int index = 1; index <= entry_count; index++) begin
      if (remaining == 0) begin
        if (!entry_mem[index][383]) begin
          fail($sformatf("%0s entry %0d is not a header copy", entries_path, index));
        end
        remaining = int'(entry_mem[index][238:234]);
      end else begin
        remaining = remaining - 1;
        case_triangles = case_triangles + 1;
        case_marked = case_marked + int'(entry_mem[index][383]);
      end
    end
    if (case_triangles != result_count) begin
      fail($sformatf("%0d triangles in the queue entries, %0d expected results", case_triangles, result_count));
    end
    $display("slice case %0s: %0d entries, %0d results, %0d triangles marked", name, entry_count, result_count, case_marked);
  endtask

  // controls, written by the script between clk edges
  int write_ptr = 1;
  bit write_on = 1'b0;
  int gap_pct = 0;
  bit burst_mode = 1'b0;
  int burst_gap = 0;
  int burst_left = 0;
  int burst_wait = 0;
  int ready_mode = 2;
  int ready_pct = 100;

  // checking state
  int low_run = 0;
  int reset_age = 1000000;
  bit acted = 1'b0;
  bit prev_rst_n = 1'b0;
  bit prev_wait = 1'b0;
  logic [135:0] prev_data = '0;
  int credits = CREDITS;
  int result_index = 0;
  int results_seen = 0;
  int credits_seen = 0;
  longint last_progress = 0;

  always @(posedge clk) begin : slice_side
    bit quiet;
    bit credit;
    bit result;

    cycle = cycle + 1;
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d rst_n %b qw %b %h credit %b res %b%b %h", cycle, rst_n, qw_valid, qw_data[383:230], qw_credit, res_valid,
               res_ready, res_data);
    end
    if (!rst_n) begin
      low_run = low_run + 1;
      if (low_run >= 3) begin
        acted = 1'b1;
      end
    end else begin
      low_run = 0;
    end
    if (low_run == 1) begin
      reset_age = 0;
    end
    if (reset_age < 1000000) begin
      reset_age = reset_age + 1;
    end
    quiet = !rst_n && low_run > RESET_GRACE;
    credit = qw_credit === 1'b1;
    result = res_valid === 1'b1 && res_ready;

    if (acted) begin
      if ($isunknown({qw_credit, res_valid})) begin
        fail("qw_credit or res_valid is unknown after reset");
      end
      if (quiet && (credit || result)) begin
        fail($sformatf("credit %0d or result %0d during reset, rst_n low for %0d edges", credit, result, low_run));
      end

      // valid held and data stable while waiting; a one-edge rst_n pulse still clears the output register one edge
      // after it has ended, because the slice registers rst_n
      if (rst_n && prev_rst_n && reset_age > RESET_GRACE + 1 && prev_wait && (res_valid !== 1'b1 || res_data !== prev_data)) begin
        fail($sformatf("result output changed while waiting for res_ready: %h, was %h", res_data, prev_data));
      end

      if (result) begin
        last_progress = cycle;
        results_seen = results_seen + 1;
        if (result_index >= result_count) begin
          fail($sformatf("result %h beyond the %0d expected", res_data, result_count));
        end else if (res_data !== result_mem[result_index + 1]) begin
          fail($sformatf("result %0d is %h, model %h", result_index, res_data, result_mem[result_index + 1]));
        end
        result_index = result_index + 1;
      end
      if (credit && rst_n) begin
        last_progress = cycle;
        credits_seen = credits_seen + 1;
        credits = credits + 1;
        if (credits > CREDITS) begin
          fail("qw_credit returned more credits than entries written");
          credits = CREDITS;
        end
      end
    end
    prev_rst_n = rst_n;
    prev_wait = res_valid === 1'b1 && !res_ready;
    prev_data = res_data;

    // the queue is empty after a reset and every credit is back, once the grace edges have passed
    if ((!rst_n && low_run >= RESET_GRACE) || reset_age == RESET_GRACE) begin
      credits = CREDITS;
      result_index = 0;
      burst_left = 0;
      burst_wait = 0;
    end

    // queue writes by credit, never more than 256 entries outstanding
    // in burst mode a batch goes out in consecutive cycles, as the packer writes it
    qw_valid <= 1'b0;
    if (burst_mode) begin
      if (burst_wait > 0) begin
        burst_wait = burst_wait - 1;
      end
      if (burst_left == 0 && write_on && write_ptr <= entry_count && burst_wait == 0
          && credits >= int'(entry_mem[write_ptr][238:234]) + 1) begin
        burst_left = int'(entry_mem[write_ptr][238:234]) + 1;
        burst_wait = burst_gap;
      end
      if (burst_left > 0) begin
        qw_valid <= 1'b1;
        qw_data <= entry_mem[write_ptr];
        write_ptr = write_ptr + 1;
        credits = credits - 1;
        burst_left = burst_left - 1;
      end
    end else if (write_on && write_ptr <= entry_count && credits > 0 && (gap_pct == 0 || $urandom_range(99) >= gap_pct)) begin
      qw_valid <= 1'b1;
      qw_data <= entry_mem[write_ptr];
      write_ptr = write_ptr + 1;
      credits = credits - 1;
    end

    case (ready_mode)
      0: res_ready <= $urandom_range(99) < ready_pct;
      1: res_ready <= 1'b0;
      default: res_ready <= 1'b1;
    endcase

    // watchdog
    if (!rst_n || (write_ptr > entry_count && result_index >= result_count) || ready_mode == 1) begin
      last_progress = cycle;
    end else if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no result or credit for %0d cycles", WATCHDOG_CYCLES));
      finish_test();
    end
  end

  // script helpers, run between clk edges
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_stream(input int gap);
    write_ptr = 1;
    gap_pct = gap;
    write_on = 1'b1;
  endtask

  task automatic wait_drained(input string label);
    longint start;
    start = cycle;
    @(negedge clk);
    while (write_ptr <= entry_count || result_index < result_count || credits != CREDITS) begin
      @(negedge clk);
      if (cycle - start > 20000 + 24 * result_count) begin
        fail($sformatf("%0s: the stream did not drain (%0d of %0d results, %0d credits)", label, result_index, result_count, credits));
        finish_test();
      end
    end
    cycles(60);
    if (res_valid || credits != CREDITS) begin
      fail($sformatf("%0s: result or credit after the stream drained", label));
    end
  endtask

  // reset in mid-traffic; rst_n is registered at the slice pins, so the first write after the reset is allowed at the
  // second edge that samples rst_n high, and the bench places it exactly there
  task automatic reset_in_traffic(input int length);
    int gap;
    gap = gap_pct;
    gap_pct = 0;
    write_on = 1'b0;
    rst_n = 1'b0;
    repeat (length - 1) @(negedge clk);
    write_ptr = 1;
    @(negedge clk);
    rst_n = 1'b1;
    write_on = 1'b1;
    @(posedge clk);
    if (qw_valid !== 1'b0) begin
      fail("queue write at the first edge after the reset");
    end
    @(posedge clk);
    if (qw_valid !== 1'b1) begin
      fail("no queue write at the second edge after the reset");
    end
    gap_pct = gap;
  endtask

  task automatic test_stream();
    load_case("slice");
    ready_mode = 0;
    ready_pct = seed == 2 ? 30 : 75;
    start_stream(seed == 2 ? 0 : 25);
    while (write_ptr <= entry_count) begin
      cycles(500);
      if (seed == 2) begin
        // long stalls fill the queue to its 256 entries
        ready_mode = 1;
        cycles(900);
        ready_mode = 0;
      end else begin
        ready_pct = 20 + $urandom_range(79);
        gap_pct = $urandom_range(60);
      end
    end
    ready_mode = 0;
    ready_pct = 60;
    wait_drained("stream");
    if (seed == 2 && credits_seen < entry_count) begin
      fail($sformatf("%0d credits returned for %0d entries", credits_seen, entry_count));
    end
  endtask

  task automatic test_reset();
    load_case("slice");
    ready_mode = 0;
    ready_pct = 60;
    start_stream(10);
    while (result_index < result_count / 3) begin
      @(negedge clk);
    end
    ready_mode = 1;
    cycles(30);
    reset_in_traffic(5);
    ready_mode = 0;
    cycles(400);
    reset_in_traffic(1);
    ready_pct = 80;
    gap_pct = 0;
    wait_drained("after the resets");
  endtask

  // one triangle per 24 / FMA_UNITS cycles while the queue holds work, with writes in bursts of a whole batch
  task automatic test_rate();
    real rate;
    int first;
    longint first_cycle;
    load_case("batch16");
    ready_mode = 2;
    burst_mode = 1'b1;
    burst_gap = 100;
    start_stream(0);
    while (result_index < 16) begin
      @(negedge clk);
    end
    first = result_index;
    first_cycle = cycle;
    while (result_index < result_count - 40) begin
      @(negedge clk);
    end
    rate = 1000.0 * real'(result_index - first) / real'(cycle - first_cycle);
    $display("slice: %0d results in %0d cycles", result_index - first, cycle - first_cycle);
    $display("FIGURE slice_results_per_kcycle %0.1f", rate);
    if (rate < 1000.0 / 12.0 * 0.99) begin
      fail($sformatf("the slice returns %0.1f results per 1000 cycles, one per 12 cycles is %0.1f", rate, 1000.0 / 12.0));
    end
    wait_drained("rate");
  endtask

  // a triangle entry with bit 383 set, between two plain ones, must still give its own result and leave the batch's
  // lane and tag to the triangles after it
  task automatic test_marked();
    load_case("marked");
    if (case_marked == 0) begin
      fail("the marked case holds no triangle with bit 383 set");
    end
    ready_mode = 2;
    start_stream(0);
    wait_drained("marked");
  endtask

  initial begin
    #5ms;
    fail("watchdog: time limit reached");
    finish_test();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    rst_n = 1'b0;
    cycles(16);
    rst_n = 1'b1;
    cycles(4);
    $display("test %0s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "stream": test_stream();
      "reset": test_reset();
      "rate": test_rate();
      "marked": test_marked();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_test();
  end

endmodule
