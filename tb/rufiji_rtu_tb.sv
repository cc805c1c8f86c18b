`timescale 1ns/1ps

module rufiji_rtu_tb;

  localparam int MAX_BEATS = 32768;
  localparam int MAX_RAYS = 8192;
  localparam int LANES = 8;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int REG_TIMEOUT = 300;
  localparam real REG_PERIOD = 10.0;

  // transfers are still allowed at the first edge that samples rst_n low
  localparam int RESET_GRACE = 1;
  // trv_ready stays low for 8 to 10 cycles after the first edge that samples rst_n high
  localparam int RESET_HOLD = 9;
  localparam int READY_BY = 12;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS0 = 16'h0008;
  localparam logic [15:0] ADDR_STATUS1 = 16'h000C;
  localparam logic [15:0] ADDR_LEAVES = 16'h0010;
  localparam logic [15:0] ADDR_TESTS = 16'h0014;
  localparam logic [15:0] ADDR_HITS = 16'h0018;
  localparam logic [15:0] ADDR_STALLS = 16'h001C;
  localparam logic [15:0] ADDR_CLEAR = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h52540100;
  localparam logic [31:0] CTRL_RESET = 32'd4;

  // clocks
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the phase offset keeps the two clocks from sharing edges at the start
  initial begin
    #2.71;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // the register host drives just after reg_clk edges, so the design takes a slightly later copy
  // of reg_clk and every register-port flop sees those inputs at the same edge
  wire reg_clk_dut;
  assign #0.05 reg_clk_dut = reg_clk;

  // design
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trv_valid = 1'b0;
  logic [383:0] trv_data = '0;
  wire trv_ready;
  wire dist_valid;
  wire [34:0] dist_data;
  logic dist_ready = 1'b0;
  wire hit_valid;
  wire [135:0] hit_data;
  logic hit_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  rufiji_rtu dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk_dut),
    .reg_rst_n(reg_rst_n),
    .trv_valid(trv_valid),
    .trv_data(trv_data),
    .trv_ready(trv_ready),
    .dist_valid(dist_valid),
    .dist_data(dist_data),
    .dist_ready(dist_ready),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_ready(hit_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors
  string test_name = "directed";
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
    if (reset_output_events > 1) begin
      $display("ERROR %0s: outputs high during core reset in %0d resets", test_name, reset_output_events);
    end
    $display("%0s: %0d beats taken, %0d discarded, %0d hit records, %0d rays checked, %0d clk cycles", test_name, beats_accepted,
             beats_discarded, hit_records, rays_done, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %0s", error_count, test_name);
    end
    $finish;
  endtask

  // case data
  logic [383:0] beat_mem [0:MAX_BEATS];
  logic [159:0] ray_mem [0:MAX_RAYS];
  int beat_count = 0;
  int ray_count = 0;

  int ray_lane [0:MAX_RAYS-1];
  int ray_leaves [0:MAX_RAYS-1];
  logic [31:0] ray_tmax [0:MAX_RAYS-1];
  logic [135:0] ray_final [0:MAX_RAYS-1];
  int lane_list [0:LANES-1][0:MAX_RAYS-1];
  int lane_rays [0:LANES-1];
  int leaf_end [0:MAX_BEATS];
  bit header_beat [0:MAX_BEATS];
  int case_leaves = 0;
  int case_triangles = 0;
  int case_hit_rays = 0;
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
    string beats_path;
    string rays_path;
    int lines;
    int expect_triangles;
    int lane;
    int ray;
    int current [0:LANES-1];

    beats_path = {"tests/cases/", name, "_in.hex"};
    rays_path = {"tests/cases/", name, "_rays.hex"};
    lines = lines_of(beats_path);
    if (lines < 2 || lines > MAX_BEATS) begin
      fail($sformatf("cannot read %0s", beats_path));
      finish_test();
    end
    $readmemh(beats_path, beat_mem, 0, lines - 1);
    beat_count = lines - 1;
    if (!count_agrees(beat_mem[0], beat_count)) begin
      fail($sformatf("%0s holds %0d beats, not the count on its first line", beats_path, beat_count));
    end
    lines = lines_of(rays_path);
    if (lines < 1 || lines > MAX_RAYS) begin
      fail($sformatf("cannot read %0s", rays_path));
      finish_test();
    end
    $readmemh(rays_path, ray_mem, 0, lines - 1);
    ray_count = lines - 1;
    if (!count_agrees(ray_mem[0][159:0], ray_count)) begin
      fail($sformatf("%0s holds %0d rays, not the count on its first line", rays_path, ray_count));
    end

    // rays in issue order, with the packer's rule for beats outside a record
    for (int index = 0; index < LANES; index++) begin
      lane_rays[index] = 0;
      current[index] = -1;
    end
    case_leaves = 0;
    case_triangles = 0;
    case_hit_rays = 0;
    case_marked = 0;
    ray = 0;
    expect_triangles = 0;
    for (int index = 1; index <= beat_count; index++) begin
      header_beat[index] = expect_triangles == 0 && beat_mem[index][383];
      if (expect_triangles == 0) begin
        if (beat_mem[index][383]) begin
          lane = int'(beat_mem[index][232:230]);
          if (beat_mem[index][233]) begin
            if (ray >= MAX_RAYS) begin
              fail("too many rays in the case");
              finish_test();
            end
            ray_lane[ray] = lane;
            ray_leaves[ray] = 0;
            ray_tmax[ray] = beat_mem[index][223:192];
            lane_list[lane][lane_rays[lane]] = ray;
            lane_rays[lane] = lane_rays[lane] + 1;
            current[lane] = ray;
            ray = ray + 1;
          end
          if (current[lane] < 0) begin
            fail($sformatf("%0s beat %0d continues a ray that never started", name, index));
          end else begin
            ray_leaves[current[lane]] = ray_leaves[current[lane]] + 1;
          end
          case_leaves = case_leaves + 1;
          expect_triangles = int'(beat_mem[index][238:234]);
          case_triangles = case_triangles + expect_triangles;
        end
      end else begin
        case_marked = case_marked + int'(beat_mem[index][383]);
        expect_triangles = expect_triangles - 1;
      end
      leaf_end[index] = expect_triangles == 0 ? index + 1 : 0;
    end
    leaf_end[beat_count + 1] = beat_count + 1;
    for (int index = beat_count; index >= 1; index--) begin
      if (leaf_end[index] == 0) begin
        leaf_end[index] = leaf_end[index + 1];
      end
    end
    if (expect_triangles != 0) begin
      fail($sformatf("%0s ends inside a record", name));
    end
    if (ray != ray_count) begin
      fail($sformatf("%0s starts %0d rays, %0s lists %0d", name, ray, rays_path, ray_count));
    end
    for (int index = 0; index < ray && index < ray_count; index++) begin
      ray_final[index] = ray_mem[index + 1][135:0];
      if (int'(ray_mem[index + 1][159:152]) != ray_leaves[index] || int'(ray_mem[index + 1][2:0]) != ray_lane[index]) begin
        fail($sformatf("%0s ray %0d: lane or leaf count differs from the beats", rays_path, index));
      end
      if (ray_final[index][7]) begin
        case_hit_rays = case_hit_rays + 1;
      end else if (ray_final[index][135:8] != {96'b0, ray_tmax[index]}) begin
        fail($sformatf("%0s ray %0d: a record without a hit holds more than tmax", rays_path, index));
      end
    end
    $display("case %0s: %0d beats, %0d leaves, %0d triangles, %0d rays, %0d triangles marked", name, beat_count, case_leaves,
             case_triangles, ray_count, case_marked);
  endtask

  // link, output and checking controls (the script writes them between clk edges)
  int src_ptr = 1;
  int src_end = 1;
  bit link_on = 1'b0;
  bit link_pause = 1'b0;
  int gap_pct = 0;
  int hit_mode = 2;
  int dist_mode = 2;
  int hit_pct = 100;
  int dist_pct = 100;
  int trigger_beat = -1;
  bit trigger_seen = 1'b0;
  int restart_request = 0;
  int restart_done = 0;

  // core-side state
  int low_run = 0;
  int high_run = 0;
  bit core_acted = 1'b0;
  bit core_free = 1'b0;
  bit prev_rst_n = 1'b0;
  bit prev_quiet = 1'b0;
  bit reset_flagged = 1'b0;
  int reset_output_events = 0;
  bit hit_loaded = 1'b0;
  bit dist_loaded = 1'b0;
  bit prev_hit_wait = 1'b0;
  bit prev_dist_wait = 1'b0;
  logic [135:0] prev_hit_data = '0;
  logic [34:0] prev_dist_data = '0;
  logic [135:0] pending_hit [0:255];
  int pending_head = 0;
  int pending_count = 0;
  int lane_pos [0:LANES-1];
  int lane_seen [0:LANES-1];
  logic [135:0] lane_last [0:LANES-1];
  int lane_headers [0:LANES-1];
  int lane_done [0:LANES-1];
  int expect_triangles = 0;
  int beats_accepted = 0;
  int beats_discarded = 0;
  int leaves_sent = 0;
  int triangles_sent = 0;
  int completions = 0;
  int hit_records = 0;
  int rays_done = 0;
  int stall_edges = 0;
  longint last_progress = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = 0;
  longint last_completion_cycle = 0;
  bit core_req_prev = 1'b0;
  bit free_since_req = 1'b0;
  real free_since_req_time = 0.0;
  longint req_seen_cycle = 0;

  function automatic bit all_done();
    bit done;
    done = pending_count == 0 && !hit_valid && !dist_valid && src_ptr >= src_end && !trv_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      done = done && lane_pos[lane] == lane_rays[lane];
    end
    return done;
  endfunction

  function automatic bit outstanding();
    bit busy;
    busy = pending_count != 0 || (link_on && src_ptr < src_end) || trv_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      busy = busy || lane_done[lane] < lane_headers[lane];
    end
    return busy;
  endfunction

  task automatic clear_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pos[lane] = 0;
      lane_seen[lane] = 0;
      lane_last[lane] = '0;
    end
  endtask

  task automatic check_hit_record(input logic [135:0] record);
    int lane;
    int ray;
    lane = int'(record[2:0]);
    lane_done[lane] = lane_done[lane] + 1;
    if (lane_done[lane] > lane_headers[lane]) begin
      fail($sformatf("hit record %h on lane %0d, which has no leaf in flight", record, lane));
      return;
    end
    if (lane_pos[lane] >= lane_rays[lane]) begin
      fail($sformatf("hit record %h on lane %0d after every ray of the lane has finished", record, lane));
      return;
    end
    ray = lane_list[lane][lane_pos[lane]];
    if (!record[7] && record[135:8] != {96'b0, ray_tmax[ray]}) begin
      fail($sformatf("ray %0d: record without a hit %h does not hold t = tmax %h and zeros", ray, record, ray_tmax[ray]));
    end
    if (lane_seen[lane] > 0 && lane_last[lane][7]) begin
      if (!record[7]) begin
        fail($sformatf("ray %0d: record %h lost the hit of the record before it %h", ray, record, lane_last[lane]));
      end else if (record[39:8] > lane_last[lane][39:8]
                   || (record[39:8] == lane_last[lane][39:8] && record[135:104] > lane_last[lane][135:104])) begin
        fail($sformatf("ray %0d: record %h is farther than the record before it %h", ray, record, lane_last[lane]));
      end
    end
    lane_seen[lane] = lane_seen[lane] + 1;
    lane_last[lane] = record;
    if (lane_seen[lane] == ray_leaves[ray]) begin
      if ({record[135:7], 4'b0, record[2:0]} != ray_final[ray]) begin
        fail($sformatf("ray %0d lane %0d: final record %h, model %h", ray, lane, record, ray_final[ray]));
      end
      lane_pos[lane] = lane_pos[lane] + 1;
      lane_seen[lane] = 0;
      rays_done = rays_done + 1;
    end
  endtask

  always @(posedge clk) begin : core_side
    bit trv_hs;
    bit hit_hs;
    bit dist_hs;
    bit quiet;
    bit holding;
    logic [135:0] record;
    logic [383:0] beat;

    cycle = cycle + 1;
    if (!rst_n) begin
      low_run = low_run + 1;
      high_run = 0;
      if (low_run >= 3) begin
        core_acted = 1'b1;
      end
    end else begin
      low_run = 0;
      if (high_run < 1000000) begin
        high_run = high_run + 1;
      end
    end
    quiet = (!rst_n && low_run > RESET_GRACE) || (rst_n && high_run <= RESET_HOLD);
    core_free = core_acted && rst_n && high_run >= RESET_HOLD;
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d rst_n %b trv %b%b %0d dist %b%b hit %b%b %h req %b ack %b", cycle, rst_n, trv_valid, trv_ready,
               trv_data[383], dist_valid, dist_ready, hit_valid, hit_ready, hit_data[39:0], reg_req, reg_ack);
    end
    trv_hs = trv_valid && trv_ready === 1'b1;
    hit_hs = hit_valid === 1'b1 && hit_ready;
    dist_hs = dist_valid === 1'b1 && dist_ready;

    if (core_acted) begin
      if ($isunknown({trv_ready, hit_valid, dist_valid})) begin
        fail("trv_ready, hit_valid or dist_valid is unknown after reset");
      end
      if (quiet && (trv_hs || hit_hs || dist_hs)) begin
        fail($sformatf("transfer during core reset (trv %0d hit %0d dist %0d, rst_n low for %0d edges, high for %0d)",
                       trv_hs, hit_hs, dist_hs, low_run, high_run));
      end else if (quiet && !reset_flagged && (trv_ready !== 1'b0 || hit_valid !== 1'b0 || dist_valid !== 1'b0)) begin
        // one error for the first reset that shows it, so that a run of many resets still reaches its own checks
        reset_flagged = 1'b1;
        reset_output_events = reset_output_events + 1;
        if (reset_output_events == 1) begin
          fail($sformatf("trv_ready %b hit_valid %b dist_valid %b during core reset (rst_n low for %0d edges, high for %0d)",
                         trv_ready, hit_valid, dist_valid, low_run, high_run));
        end
      end
      if (!quiet) begin
        reset_flagged = 1'b0;
      end

      // valid held and data stable while waiting, except where a reset discards the transfer
      if (rst_n && prev_rst_n && !quiet && !prev_quiet) begin
        if (prev_hit_wait && (hit_valid !== 1'b1 || hit_data !== prev_hit_data)) begin
          fail($sformatf("hit output changed while waiting for hit_ready: %h, was %h", hit_data, prev_hit_data));
        end
        if (prev_dist_wait && (dist_valid !== 1'b1 || dist_data !== prev_dist_data)) begin
          fail($sformatf("dist output changed while waiting for dist_ready: %h, was %h", dist_data, prev_dist_data));
        end
      end

      // output data change only when a new transfer is loaded
      if (hit_loaded && hit_data !== prev_hit_data && hit_valid !== 1'b1) begin
        fail($sformatf("hit_data changed from %h to %h with hit_valid low", prev_hit_data, hit_data));
      end
      if (dist_loaded && dist_data !== prev_dist_data && dist_valid !== 1'b1) begin
        fail($sformatf("dist_data changed from %h to %h with dist_valid low", prev_dist_data, dist_data));
      end
      if (rst_n && high_run == READY_BY && trv_ready !== 1'b1) begin
        fail($sformatf("trv_ready still low %0d cycles after the reset ended", READY_BY - 1));
      end

      // distance after its hit record
      if (dist_valid === 1'b1 && pending_count == 0 && (rst_n || low_run <= RESET_GRACE)) begin
        fail($sformatf("dist_valid with distance %h before its hit record was accepted", dist_data));
      end
      if (dist_hs) begin
        last_progress = cycle;
        if (pending_count > 0) begin
          record = pending_hit[pending_head];
          pending_head = (pending_head + 1) % 256;
          pending_count = pending_count - 1;
          if (dist_data !== {record[39:8], record[2:0]}) begin
            fail($sformatf("dist_data %h does not match its hit record %h", dist_data, record));
          end
        end
      end
      if (hit_hs) begin
        last_progress = cycle;
        last_completion_cycle = cycle;
        completions = completions + 1;
        hit_records = hit_records + 1;
        if ($isunknown(hit_data)) begin
          fail($sformatf("hit_data %h has unknown bits", hit_data));
        end
        check_hit_record(hit_data);
        pending_hit[(pending_head + pending_count) % 256] = hit_data;
        pending_count = pending_count + 1;
      end

      // beats taken by the link
      if (trv_hs) begin
        last_progress = cycle;
        last_accept_cycle = cycle;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = cycle;
        end
        beats_accepted = beats_accepted + 1;
        beat = trv_data;
        if (expect_triangles == 0) begin
          if (beat[383]) begin
            lane_headers[beat[232:230]] = lane_headers[beat[232:230]] + 1;
            leaves_sent = leaves_sent + 1;
            expect_triangles = int'(beat[238:234]);
            triangles_sent = triangles_sent + expect_triangles;
          end else begin
            beats_discarded = beats_discarded + 1;
          end
        end else begin
          expect_triangles = expect_triangles - 1;
        end
      end
      if (core_free && trv_valid && trv_ready === 1'b0) begin
        stall_edges = stall_edges + 1;
      end
    end

    hit_loaded = hit_loaded || (core_acted && hit_valid === 1'b1);
    dist_loaded = dist_loaded || (core_acted && dist_valid === 1'b1);
    prev_rst_n = rst_n;
    prev_quiet = quiet;
    prev_hit_wait = hit_valid === 1'b1 && !hit_ready;
    prev_dist_wait = dist_valid === 1'b1 && !dist_ready;
    prev_hit_data = hit_data;
    prev_dist_data = dist_data;

    // a core reset discards every leaf in flight and clears the statistics
    if (!rst_n) begin
      clear_expectations();
      pending_count = 0;
      expect_triangles = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_headers[lane] = 0;
        lane_done[lane] = 0;
      end
      leaves_sent = 0;
      triangles_sent = 0;
      completions = 0;
      stall_edges = 0;
    end
    if (restart_request != restart_done) begin
      clear_expectations();
      restart_done = restart_request;
    end

    // link driver: a beat once offered is held until taken
    holding = trv_valid && !trv_hs;
    if (!holding) begin
      trv_valid <= 1'b0;
      if (link_on && src_ptr < src_end && !(link_pause && header_beat[src_ptr])
          && (gap_pct == 0 || $urandom_range(99) >= gap_pct)) begin
        trv_valid <= 1'b1;
        trv_data <= beat_mem[src_ptr];
        if (src_ptr == trigger_beat) begin
          trigger_seen = 1'b1;
        end
        src_ptr = src_ptr + 1;
      end
    end

    // output ready
    case (hit_mode)
      0: hit_ready <= $urandom_range(99) < hit_pct;
      1: hit_ready <= 1'b0;
      3: hit_ready <= cycle[0];
      default: hit_ready <= 1'b1;
    endcase
    case (dist_mode)
      0: dist_ready <= $urandom_range(99) < dist_pct;
      1: dist_ready <= 1'b0;
      3: dist_ready <= !cycle[0];
      default: dist_ready <= 1'b1;
    endcase

    // register requests seen from the core clock
    if (reg_req && !core_req_prev) begin
      free_since_req = 1'b0;
      req_seen_cycle = cycle;
    end
    if (reg_req && core_free && !free_since_req) begin
      free_since_req = 1'b1;
      free_since_req_time = $realtime;
    end
    core_req_prev = reg_req;

    // watchdog
    if (!outstanding() || !rst_n) begin
      last_progress = cycle;
    end else if (cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with work outstanding", WATCHDOG_CYCLES));
      finish_test();
    end
  end

  // register port checks
  int reg_low_run = 0;
  bit reg_acted = 1'b0;
  bit prev_reg_rst_n = 1'b0;
  bit prev_ack = 1'b0;
  bit prev_req = 1'b0;
  int req_samples = 0;
  int since_reg_reset = 0;
  bit prev_read = 1'b0;
  bit rdata_known = 1'b0;
  logic [31:0] prev_rdata = '0;

  always @(posedge reg_clk) begin : register_side
    if (!reg_rst_n) begin
      reg_low_run = reg_low_run + 1;
      if (reg_low_run >= 3) begin
        reg_acted = 1'b1;
      end
    end else begin
      reg_low_run = 0;
    end
    if (reg_acted) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown after reset");
      end
      if (!reg_rst_n) begin
        if (reg_low_run > RESET_GRACE && reg_ack) begin
          fail("reg_ack high during a register-port reset");
        end
      end else if (!prev_reg_rst_n) begin
        if (reg_ack) begin
          fail("reg_ack high at the first edge after a register-port reset");
        end
      end else begin
        if (reg_ack && !prev_ack) begin
          if (req_samples < 3) begin
            fail($sformatf("reg_ack rose %0d reg_clk edges after reg_req, faster than two synchronizers allow", req_samples));
          end
          if (!free_since_req || free_since_req_time > $realtime - REG_PERIOD) begin
            fail("reg_ack rose although the core has been in reset since the request was raised");
          end
        end
        if (!reg_ack && prev_ack && reg_req && prev_req) begin
          fail("reg_ack fell while reg_req was held");
        end
        if (reg_ack && prev_ack && reg_rdata !== prev_rdata) begin
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", prev_rdata, reg_rdata));
        end else if (rdata_known && reg_rdata !== prev_rdata && !(prev_read && !prev_ack) && since_reg_reset > 10) begin
          fail($sformatf("reg_rdata changed from %h to %h with no read pending", prev_rdata, reg_rdata));
        end
      end
    end
    req_samples = (reg_req && reg_rst_n) ? req_samples + 1 : 0;
    since_reg_reset = reg_rst_n ? since_reg_reset + 1 : 0;
    rdata_known = rdata_known || (reg_acted && reg_ack && prev_read);
    prev_read = reg_req && !reg_we;
    prev_reg_rst_n = reg_rst_n;
    prev_ack = reg_ack;
    prev_req = reg_req;
    prev_rdata = reg_rdata;
  end

  // register host
  task automatic reg_raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    @(posedge reg_clk);
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail("watchdog: reg_ack stayed high before a new request");
        finish_test();
      end
    end
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  task automatic reg_wait_ack(output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("watchdog: no reg_ack for the request to %h", reg_addr));
        finish_test();
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
  endtask

  task automatic reg_finish();
    int waited;
    waited = 0;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (waited > REG_TIMEOUT) begin
        fail("watchdog: reg_ack did not fall after reg_req fell");
        finish_test();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    reg_raise(write, address, data);
    reg_wait_ack(read_data);
    reg_finish();
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'b0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%0s: register %h reads %h, expected %h", label, address, data, value));
    end
  endtask

  // script helpers, run between clk edges
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_free();
    while (!core_free) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_link_idle();
    @(negedge clk);
    while (trv_valid || (src_ptr < src_end && !(link_pause && header_beat[src_ptr]))) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_drained(input string label);
    longint start;
    start = cycle;
    @(negedge clk);
    while (!all_done()) begin
      @(negedge clk);
      if (cycle - start > 50000) begin
        fail($sformatf("%0s: traffic did not drain", label));
        finish_test();
      end
    end
    cycles(20);
    if (hit_valid || dist_valid || pending_count != 0) begin
      fail($sformatf("%0s: output after every ray had finished", label));
    end
  endtask

  task automatic send_case(input int gap);
    src_ptr = 1;
    src_end = beat_count + 1;
    gap_pct = gap;
    link_pause = 1'b0;
    link_on = 1'b1;
  endtask

  task automatic restart_expectations();
    restart_request = restart_request + 1;
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic random_outputs(input int hit_percent, input int dist_percent);
    hit_mode = 0;
    dist_mode = 0;
    hit_pct = hit_percent;
    dist_pct = dist_percent;
  endtask

  task automatic ready_outputs();
    hit_mode = 2;
    dist_mode = 2;
  endtask

  // the unit's statistics against what the bench has seen since the last core reset
  task automatic check_statistics(input string label, input int leaves_base, input int triangles_base, input bit stalls_exact,
                                  input int stalls_base);
    logic [31:0] data;
    reg_expect(ADDR_LEAVES, completions - leaves_base, {label, " leaves completed"});
    reg_expect(ADDR_TESTS, triangles_sent - triangles_base, {label, " triangles tested"});
    reg_read(ADDR_HITS, data);
    if (data > triangles_sent - triangles_base) begin
      fail($sformatf("%0s: %0d hits of %0d triangles tested", label, data, triangles_sent - triangles_base));
    end
    if (stalls_exact) begin
      reg_expect(ADDR_STALLS, stall_edges - stalls_base, {label, " input stall cycles"});
    end
    reg_expect(ADDR_STATUS0, 32'b0, {label, " status of lanes 0 to 3 when idle"});
    reg_expect(ADDR_STATUS1, 32'b0, {label, " status of lanes 4 to 7 when idle"});
  endtask

  // the number of triangles tested, read through the register port, over a window of traffic
  task automatic measure_rate(input string figure, input int start_beats, input int end_beats, output real rate);
    logic [31:0] first;
    logic [31:0] last;
    longint first_cycle;
    longint last_cycle;
    while (beats_accepted < start_beats) begin
      @(negedge clk);
    end
    reg_read(ADDR_TESTS, first);
    first_cycle = req_seen_cycle;
    while (beats_accepted < end_beats) begin
      @(negedge clk);
    end
    reg_read(ADDR_TESTS, last);
    last_cycle = req_seen_cycle;
    rate = 1000.0 * real'(last - first) / real'(last_cycle - first_cycle);
    $display("%0s: %0d triangles tested in %0d cycles", figure, last - first, last_cycle - first_cycle);
    $display("FIGURE %0s %0.1f", figure, rate);
  endtask

  // tests
  task automatic test_directed();
    load_case("directed");
    random_outputs(70, 70);
    send_case(30);
    wait_drained("directed");
    check_statistics("directed", 0, 0, 1'b0, 0);

    // shear cancellations at full link rate, which the packer spreads over every slice
    load_case("cancel");
    restart_expectations();
    ready_outputs();
    send_case(0);
    wait_drained("cancel");
    check_statistics("cancel", 0, 0, 1'b0, 0);
  endtask

  task automatic test_random();
    int gap;
    load_case(seed == 2 ? "random2" : "random1");
    gap = seed == 2 ? 45 : 15;
    random_outputs(seed == 2 ? 55 : 85, seed == 2 ? 80 : 60);
    send_case(gap);
    while (src_ptr < src_end) begin
      cycles(400);
      random_outputs(20 + $urandom_range(79), 20 + $urandom_range(79));
      gap_pct = $urandom_range(60);
    end
    ready_outputs();
    wait_drained("random");
    check_statistics("random", 0, 0, 1'b0, 0);
  endtask

  task automatic test_backpressure();
    load_case("random1");
    send_case(0);
    while (src_ptr < src_end) begin
      random_outputs(50, 50);
      cycles(200);

      // hit_ready low with dist_ready high: no distance may pass its hit record
      for (int round = 0; round < 8; round++) begin
        hit_mode = 1;
        dist_mode = 2;
        cycles(20);
        hit_mode = 2;
        cycles(1 + round % 3);
      end

      // distance blocked while hit records flow
      hit_mode = 2;
      dist_mode = 1;
      cycles(60);

      // both blocked long enough to fill the leaf slots and stop the link
      hit_mode = 1;
      dist_mode = 1;
      cycles(250);

      // alternate cycles, then sparse random ready
      hit_mode = 3;
      dist_mode = 3;
      cycles(100);
      random_outputs(10, 10);
      cycles(300);
      dist_mode = 2;
      hit_mode = 0;
      hit_pct = 30;
      cycles(100);
    end
    ready_outputs();
    wait_drained("backpressure");
    check_statistics("backpressure", 0, 0, 1'b0, 0);
  endtask

  // first triangle of the first leaf at or after beat `from` with at least `least` triangles
  function automatic int triangle_after(input int from, input int least);
    for (int index = from; index <= beat_count; index++) begin
      if (header_beat[index] && int'(beat_mem[index][238:234]) >= least && index + 1 <= beat_count) begin
        return index + 1;
      end
    end
    return -1;
  endfunction

  // reset while the link holds a triangle beat; after the reset the sender finishes that record
  task automatic reset_on_triangle(input int from, input int length, input string label);
    int target;
    int discarded;
    int gap;
    target = triangle_after(from, 4);
    if (target < 0) begin
      fail($sformatf("%0s: no leaf of four triangles after beat %0d", label, from));
      return;
    end
    gap = gap_pct;
    gap_pct = 0;
    trigger_seen = 1'b0;
    trigger_beat = target;
    while (!trigger_seen) begin
      @(negedge clk);
    end
    trigger_beat = -1;
    discarded = beats_discarded;
    src_end = leaf_end[target];
    rst_n = 1'b0;
    @(negedge clk);
    if (!trv_valid || header_beat[src_ptr - 1]) begin
      fail($sformatf("%0s: the link does not hold a triangle beat as the reset starts", label));
    end
    repeat (length - 1) @(negedge clk);
    rst_n = 1'b1;
    wait_link_idle();
    gap_pct = gap;
    if (beats_discarded == discarded) begin
      fail($sformatf("%0s: no beat of the cut record reached the link after the reset", label));
    end
  endtask

  task automatic test_core_reset();

    // reset in mid-traffic with a triangle beat held across it
    load_case("reset0");
    random_outputs(80, 80);
    send_case(20);
    reset_on_triangle(beat_count / 2, 6, "six-cycle reset");
    cycles(40);
    if (completions != 0 || pending_count != 0 || hit_valid || dist_valid) begin
      fail("output after a core reset with no leaf sent since");
    end

    // the next stream starts with beats of the cut record, dropped until a header
    load_case("reset1");
    hit_mode = 1;
    dist_mode = 0;
    dist_pct = 50;
    send_case(10);

    // one-cycle reset with hit records waiting at the output
    reset_on_triangle(beat_count / 3, 1, "one-cycle reset");
    random_outputs(70, 70);
    cycles(20);
    if (completions != 0) begin
      fail("hit record after a one-cycle core reset with no leaf sent since");
    end
    send_case(10);
    wait_drained("after the one-cycle reset");
    check_statistics("after the one-cycle reset", 0, 0, 1'b0, 0);

    // statistics and CTRL return to their reset values
    reg_write(ADDR_CTRL, 32'd7);
    reg_expect(ADDR_CTRL, 32'd7, "CTRL before a reset");
    core_reset(10);
    wait_core_free();
    cycles(4);
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after a core reset");
    reg_expect(ADDR_LEAVES, 32'b0, "leaves completed after a core reset");
    reg_expect(ADDR_TESTS, 32'b0, "triangles tested after a core reset");
    reg_expect(ADDR_HITS, 32'b0, "hits after a core reset");
    reg_expect(ADDR_STALLS, 32'b0, "input stall cycles after a core reset");

    // a register write raised during a reset is served after it, and a header offered in the first cycle after
    link_on = 1'b0;
    load_case("reset0");
    src_ptr = 1;
    src_end = beat_count + 1;
    gap_pct = 0;
    random_outputs(75, 75);
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        cycles(3);
        reg_write(ADDR_CTRL, 32'd9);
      end
      begin
        cycles(18);
        link_on = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        if (!trv_valid || !trv_data[383]) begin
          fail("the header is not offered in the first cycle after the reset");
        end
      end
    join
    gap_pct = 25;
    reg_expect(ADDR_CTRL, 32'd9, "CTRL written during a core reset");
    wait_drained("after the long reset");
    check_statistics("after the long reset", 0, 0, 1'b0, 0);
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    logic [31:0] previous_ctrl;
    logic [31:0] value;
    int phase;
    int length;
    bit write;

    load_case("random2");
    random_outputs(70, 70);
    send_case(30);
    previous_ctrl = CTRL_RESET;
    value = 5;
    for (int step = 0; step < 18; step++) begin
      phase = step % 6;
      length = 1 + step % 3;
      write = step % 2 == 0;
      value = 3 + (value + 4) % 14;
      reg_raise(write, ADDR_CTRL, value);

      // reg_rst_n in each phase of the handshake
      case (phase)
        0: @(posedge reg_clk);
        1: repeat (2) @(posedge reg_clk);
        2: repeat (4) @(posedge reg_clk);
        3: reg_wait_ack(data);
        4: begin
          reg_wait_ack(data);
          reg_req <= 1'b0;
          @(posedge reg_clk);
        end
        default: begin
          reg_wait_ack(data);
          reg_req <= 1'b0;
        end
      endcase
      reg_rst_n <= 1'b0;
      reg_req <= 1'b0;
      repeat (length) @(posedge reg_clk);

      // an access in the first reg_clk cycle after the reset
      reg_rst_n <= 1'b1;
      reg_we <= 1'b0;
      reg_addr <= ADDR_ID;
      reg_req <= 1'b1;
      reg_wait_ack(data);
      if (data !== ID_VALUE) begin
        fail($sformatf("first read after a register-port reset (phase %0d, %0d edges) returns %h, not the ID", phase, length, data));
      end
      reg_finish();

      // the cut write may or may not have been served
      reg_read(ADDR_CTRL, data);
      if (write && phase >= 3 && data !== value) begin
        fail($sformatf("CTRL reads %h after an acknowledged write of %h and a register-port reset", data, value));
      end else if (data !== previous_ctrl && !(write && data === value)) begin
        fail($sformatf("CTRL reads %h after a write of %h cut by a register-port reset, before it was %h", data, value, previous_ctrl));
      end
      previous_ctrl = data;
      if (step % 3 == 2) begin
        reg_write(ADDR_CTRL, 32'd3 + step % 14);
        reg_expect(ADDR_CTRL, 32'd3 + step % 14, "CTRL after a register-port reset");
        previous_ctrl = 32'd3 + step % 14;
      end
    end
    ready_outputs();
    wait_drained("reg_reset");
    check_statistics("reg_reset", 0, 0, 1'b0, 0);
  endtask

  // core reset in each core cycle of one reg_clk period after reg_ack rises
  task automatic sweep_after_ack(input int offset, input int length, input logic [31:0] value);
    logic [31:0] data;
    reg_write(ADDR_CTRL, value);
    fork
      begin
        reg_raise(1'b0, ADDR_CTRL, 32'b0);
        reg_wait_ack(data);
        if (data !== value) begin
          fail($sformatf("read of CTRL served before a core reset (offset %0d, length %0d) returns %h, not %h", offset, length, data, value));
        end
        reg_finish();
      end
      begin
        @(negedge clk);
        while (reg_ack !== 1'b1) begin
          @(negedge clk);
        end
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    reg_read(ADDR_CTRL, data);
    if (data !== CTRL_RESET) begin
      fail($sformatf("read of CTRL after a core reset (offset %0d, length %0d) returns %h, not %h", offset, length, data, CTRL_RESET));
    end
  endtask

  // core reset around the service of a request
  task automatic sweep_around_request(input int offset, input int length, input logic [31:0] value);
    logic [31:0] data;
    bit acked_before;
    reg_write(ADDR_CTRL, value);
    acked_before = 1'b0;
    fork
      begin
        reg_raise(1'b0, ADDR_CTRL, 32'b0);
        reg_wait_ack(data);
        reg_finish();
      end
      begin
        @(negedge clk);
        while (reg_req !== 1'b1) begin
          @(negedge clk);
        end
        repeat (offset) @(negedge clk);
        acked_before = reg_ack;
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    if (acked_before && data !== value) begin
      fail($sformatf("read of CTRL acknowledged before a core reset (offset %0d, length %0d) returns %h, not %h", offset, length, data, value));
    end else if (offset == 0 && data !== CTRL_RESET) begin
      fail($sformatf("read of CTRL raised as a core reset starts returns %h, not %h", data, CTRL_RESET));
    end else if (data !== value && data !== CTRL_RESET) begin
      fail($sformatf("read of CTRL around a core reset (offset %0d, length %0d) returns %h, neither %h nor %h", offset, length, data, value, CTRL_RESET));
    end
    wait_core_free();
  endtask

  // an access held back by a core reset and cut by a register-port reset, the core reset ending in each core
  // cycle around the cut. With the reset the host drives a write of another value to CTRL, which differs from
  // the cut access in one field and must never be performed.
  task automatic sweep_cut_access(input int offset, input int field, input logic [31:0] value, input logic [31:0] other);
    logic [31:0] data;
    @(negedge clk);
    rst_n = 1'b0;
    reg_raise(field != 2, field == 1 ? 16'h0024 : ADDR_CTRL, field == 0 ? value : other);
    fork
      begin
        repeat (4) @(posedge reg_clk);
        reg_rst_n <= 1'b0;
        reg_req <= 1'b0;
        reg_we <= 1'b1;
        reg_addr <= ADDR_CTRL;
        reg_wdata <= other;
        repeat (2) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
      begin
        repeat (2) @(posedge reg_clk);
        repeat (offset) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_core_free();
    reg_read(ADDR_CTRL, data);
    if (data !== CTRL_RESET && !(field == 0 && data === value)) begin
      fail($sformatf("CTRL reads %h after an access (field %0d changed to a write of %h) cut by both resets at offset %0d", data,
                     field, other, offset));
    end
  endtask

  task automatic test_reg_sweep();
    logic [31:0] value;
    int lengths [0:3];
    lengths = '{1, 3, 8, 20};
    value = 5;
    for (int offset = 0; offset < 9; offset++) begin
      for (int length = 1; length <= 20; length++) begin
        value = 5 + (value + 3) % 12;
        sweep_after_ack(offset, length, value);
      end
    end
    for (int offset = 0; offset < 36; offset++) begin
      for (int index = 0; index < 4; index++) begin
        value = 5 + (value + 3) % 12;
        sweep_around_request(offset, lengths[index], value);
      end
    end
    // field 0 is the write data, 1 the address and 2 the write enable
    for (int offset = 0; offset < 16; offset++) begin
      for (int field = 0; field < 3; field++) begin
        value = 5 + (value + 3) % 12;
        sweep_cut_access(offset, field, value, 5 + (value + 6) % 12);
      end
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after the sweep");
  endtask

  // beats before the first header that would take a lane past 15 leaves or 2 rays
  function automatic int quiet_prefix();
    int leaves [0:LANES-1];
    int rays [0:LANES-1];
    int lane;
    for (int index = 0; index < LANES; index++) begin
      leaves[index] = 0;
      rays[index] = 0;
    end
    for (int index = 1; index <= beat_count; index++) begin
      if (header_beat[index]) begin
        lane = int'(beat_mem[index][232:230]);
        if (leaves[lane] + 1 > 15 || rays[lane] + int'(beat_mem[index][233]) > 2) begin
          return index;
        end
        leaves[lane] = leaves[lane] + 1;
        rays[lane] = rays[lane] + int'(beat_mem[index][233]);
      end
    end
    return beat_count + 1;
  endfunction

  task automatic expect_status();
    int flight [0:LANES-1];
    for (int lane = 0; lane < LANES; lane++) begin
      flight[lane] = lane_headers[lane] - lane_done[lane];
    end
    if (hit_valid) begin
      flight[hit_data[2:0]] = flight[hit_data[2:0]] - 1;
    end
    reg_expect(ADDR_STATUS0, {8'(flight[3]), 8'(flight[2]), 8'(flight[1]), 8'(flight[0])}, "STATUS0 with the outputs blocked");
    reg_expect(ADDR_STATUS1, {8'(flight[7]), 8'(flight[6]), 8'(flight[5]), 8'(flight[4])}, "STATUS1 with the outputs blocked");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int leaves_base;
    int triangles_base;
    int stalls_base;
    logic [31:0] writes [0:14];
    logic [31:0] stored [0:14];
    logic [15:0] unmapped [0:7];

    // identity and reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after reset");
    reg_expect(ADDR_STATUS0, 32'b0, "STATUS0 after reset");
    reg_expect(ADDR_STATUS1, 32'b0, "STATUS1 after reset");
    reg_expect(ADDR_LEAVES, 32'b0, "leaves completed after reset");
    reg_expect(ADDR_TESTS, 32'b0, "triangles tested after reset");
    reg_expect(ADDR_HITS, 32'b0, "hits after reset");
    reg_expect(ADDR_STALLS, 32'b0, "input stall cycles after reset");
    reg_expect(ADDR_CLEAR, 32'b0, "STAT_CLEAR reads zero");

    // BATCH_MAX is held to 3 to 16
    writes = '{0, 1, 2, 3, 16, 17, 31, 32'h20, 32'hFFFF_FFFF, 32'h8000_0003, 32'h0000_0105, 5, 8, 12, 4};
    stored = '{3, 3, 3, 3, 16, 16, 16, 16, 16, 16, 16, 5, 8, 12, 4};
    for (int index = 0; index < 15; index++) begin
      reg_write(ADDR_CTRL, writes[index]);
      reg_expect(ADDR_CTRL, stored[index], $sformatf("CTRL after a write of %0d", writes[index]));
    end

    // unmapped addresses read zero and ignore writes
    unmapped = '{16'h0024, 16'h0040, 16'h0100, 16'h1004, 16'h1020, 16'h8000, 16'hFFFC, 16'h0006};
    for (int index = 0; index < 8; index++) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'b0, $sformatf("unmapped address %h", unmapped[index]));
    end
    reg_expect(ADDR_CTRL, 32'd4, "CTRL after writes to unmapped addresses");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS0, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS1, 32'hFFFF_FFFF);
    reg_write(ADDR_LEAVES, 32'hFFFF_FFFF);
    reg_write(ADDR_TESTS, 32'hFFFF_FFFF);
    reg_write(ADDR_HITS, 32'hFFFF_FFFF);
    reg_write(ADDR_STALLS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes to read-only registers");
    reg_expect(ADDR_STATUS0, 32'b0, "STATUS0 after writes to read-only registers");
    reg_expect(ADDR_STATUS1, 32'b0, "STATUS1 after writes to read-only registers");
    reg_expect(ADDR_LEAVES, 32'b0, "leaves completed after writes to read-only registers");
    reg_expect(ADDR_TESTS, 32'b0, "triangles tested after writes to read-only registers");
    reg_expect(ADDR_HITS, 32'b0, "hits after writes to read-only registers");
    reg_expect(ADDR_STALLS, 32'b0, "input stall cycles after writes to read-only registers");

    // leaves in flight with the outputs blocked
    load_case("random1");
    hit_mode = 1;
    dist_mode = 1;
    src_ptr = 1;
    src_end = quiet_prefix();
    gap_pct = 20;
    link_on = 1'b1;
    wait_link_idle();
    cycles(300);
    expect_status();
    dist_mode = 2;
    hit_mode = 0;
    hit_pct = 5;
    cycles(60);
    hit_mode = 1;
    cycles(20);
    expect_status();

    // the rest of the case with output stalls, so the link stalls too
    src_end = beat_count + 1;
    gap_pct = 0;
    for (int round = 0; round < 6; round++) begin
      random_outputs(40, 80);
      cycles(150);
      hit_mode = 1;
      cycles(120);
    end
    ready_outputs();
    wait_drained("registers");
    if (stall_edges == 0) begin
      fail("the link never stalled, so the stall counter is not tested");
    end
    check_statistics("registers", 0, 0, 1'b1, 0);
    reg_read(ADDR_HITS, data);
    if (data < case_hit_rays) begin
      fail($sformatf("%0d hits counted, but %0d rays ended with a hit", data, case_hit_rays));
    end

    // writes to unmapped addresses leave the statistics alone, STAT_CLEAR clears them
    reg_write(16'h1020, 32'hFFFF_FFFF);
    reg_write(16'h0030, 32'hFFFF_FFFF);
    check_statistics("after unmapped writes", 0, 0, 1'b1, 0);
    reg_write(ADDR_CLEAR, 32'h0000_0001);
    reg_expect(ADDR_LEAVES, 32'b0, "leaves completed after STAT_CLEAR");
    reg_expect(ADDR_TESTS, 32'b0, "triangles tested after STAT_CLEAR");
    reg_expect(ADDR_HITS, 32'b0, "hits after STAT_CLEAR");
    reg_expect(ADDR_STALLS, 32'b0, "input stall cycles after STAT_CLEAR");
    reg_expect(ADDR_CTRL, 32'd4, "CTRL after STAT_CLEAR");

    // counting resumes from zero, with BATCH_MAX changed in mid-traffic
    leaves_base = completions;
    triangles_base = triangles_sent;
    stalls_base = stall_edges;
    restart_expectations();
    random_outputs(50, 90);
    send_case(0);
    reg_write(ADDR_CTRL, 32'd3);
    cycles(150);
    reg_write(ADDR_CTRL, 32'd16);
    cycles(150);
    reg_write(ADDR_CTRL, 32'd9);
    wait_drained("registers after STAT_CLEAR");
    check_statistics("after STAT_CLEAR", leaves_base, triangles_base, 1'b1, stalls_base);
    reg_expect(ADDR_CTRL, 32'd9, "CTRL at the end");
  endtask

  // sixteen or more leaves on one lane, taken by the link at the write-bus rate
  task automatic test_burst();
    int lane_leaves [0:LANES-1];
    int busiest;
    int counted;
    int bus_cycles;
    int last_beat;
    int count;
    longint taken;
    load_case("burst");
    for (int lane = 0; lane < LANES; lane++) begin
      lane_leaves[lane] = 0;
    end
    for (int index = 1; index <= beat_count; index++) begin
      if (header_beat[index]) begin
        lane_leaves[beat_mem[index][232:230]] = lane_leaves[beat_mem[index][232:230]] + 1;
      end
    end
    busiest = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_leaves[lane] > lane_leaves[busiest]) begin
        busiest = lane;
      end
    end
    if (lane_leaves[busiest] < 16) begin
      fail($sformatf("the burst case has only %0d leaves on one lane", lane_leaves[busiest]));
    end

    // write-bus cycles up to the end of the sixteenth leaf of that lane, n + k per leaf
    counted = 0;
    bus_cycles = 0;
    last_beat = beat_count;
    for (int index = 1; index <= beat_count && counted < 16; index++) begin
      if (header_beat[index]) begin
        count = int'(beat_mem[index][238:234]);
        bus_cycles = bus_cycles + count + (count == 0 ? 1 : (count + int'(CTRL_RESET) - 1) / int'(CTRL_RESET));
        if (int'(beat_mem[index][232:230]) == busiest) begin
          counted = counted + 1;
          last_beat = leaf_end[index] - 1;
        end
      end
    end

    ready_outputs();
    send_case(0);
    while (beats_accepted < last_beat) begin
      @(negedge clk);
    end
    taken = last_accept_cycle - first_accept_cycle + 1;
    $display("burst: %0d beats up to the sixteenth leaf of lane %0d taken in %0d cycles, write bus %0d cycles", last_beat, busiest,
             taken, bus_cycles);
    $display("FIGURE burst_link_cycles %0d", taken);
    if (taken > bus_cycles + bus_cycles / 8 + 16) begin
      fail($sformatf("sixteen leaves on lane %0d took %0d cycles at the link, write bus needs %0d", busiest, taken, bus_cycles));
    end
    wait_drained("burst");
    check_statistics("burst", 0, 0, 1'b0, 0);
  endtask

  task automatic test_batch16();
    real rate;
    reg_write(ADDR_CTRL, 32'd16);
    reg_expect(ADDR_CTRL, 32'd16, "CTRL at BATCH_MAX 16");
    load_case("batch16");
    ready_outputs();
    send_case(0);
    measure_rate("batch16_tests_per_kcycle", beat_count / 6, beat_count - beat_count / 10, rate);
    if (rate < 660.0) begin
      fail($sformatf("BATCH_MAX 16 tests %0.1f triangles per 1000 cycles, the specification requires 660", rate));
    end
    wait_drained("batch16");
    check_statistics("batch16", 0, 0, 1'b0, 0);
  endtask

  task automatic test_workload();
    real rate;
    longint start;
    load_case("workload");
    ready_outputs();
    start = cycle;
    send_case(0);
    measure_rate("tests_per_kcycle", beat_count / 10, beat_count - beat_count / 20, rate);
    wait_drained("workload");
    $display("FIGURE cycles %0d", last_completion_cycle - start);
    check_statistics("workload", 0, 0, 1'b0, 0);
  endtask

  // triangle beats that carry bit 383 inside a leaf are still triangles to the unit
  task automatic test_marked();
    load_case("marked");
    if (case_marked == 0) begin
      fail("the marked case holds no triangle beat with bit 383 set");
    end
    ready_outputs();
    send_case(0);
    wait_drained("marked");
    check_statistics("marked", 0, 0, 1'b0, 0);
  endtask

  // time limit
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
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rays[lane] = 0;
      lane_pos[lane] = 0;
      lane_seen[lane] = 0;
      lane_headers[lane] = 0;
      lane_done[lane] = 0;
      lane_last[lane] = '0;
    end

    // both resets together at the start
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge reg_clk);
        reg_rst_n <= 1'b1;
      end
      begin
        cycles(24);
        rst_n = 1'b1;
      end
    join
    wait_core_free();
    cycles(4);
    $display("test %0s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reg_sweep": test_reg_sweep();
      "registers": test_registers();
      "burst": test_burst();
      "batch16": test_batch16();
      "workload": test_workload();
      "marked": test_marked();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase
    finish_test();
  end

endmodule
