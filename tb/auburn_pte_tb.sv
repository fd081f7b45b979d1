`timescale 1ns/1ps

module auburn_pte_tb;

  // test vectors by use
  string workload_cases [$] = '{"workload_port0", "workload_port1", "workload_port2", "workload_port3"};
  string stall_cases [$] = '{"white_port0", "white_port2"};
  string framing_case = "crosstalk_filtered";
  string pivot_cases [$] = '{"fail_silent_pair0", "fail_floor_pair3_copy", "fail_silent_pair2", "saturate_lags_16_blocks",
                             "saturate_persistent_4_blocks", "fail_pair3_ahead", "fail_floor_pair1_ahead"};
  string saturation_cases [$] = '{"ridge_max_full_diagonal", "ar2_pair0", "crosstalk_gain", "four_blocks_mixed", "saturate_16_blocks"};
  string range_cases [$] = '{"tiny_impulses", "tiny_pulses", "small_pivot_pair3_ahead", "residue_exponent_16",
                             "graded_shift_1", "graded_shift_2", "graded_shift_3", "graded_shift_4", "graded_shift_5",
                             "graded_shift_6", "graded_shift_7", "graded_shift_8", "graded_shift_9", "graded_shift_10",
                             "graded_shift_11", "graded_shift_12", "graded_shift_13", "graded_shift_18", "graded_shift_19"};
  string clip_cases [$] = '{"clip_numerator_gain_5", "clip_numerator_gain_7", "clip_scaled_negative", "clip_tap_positive"};
  string config_cases [$] = '{"white_port2", "white_port0"};
  string short_case = "white_port0";
  string abort_case = "clip_numerator_gain_5";
  string column_case = "fail_floor_pair1_ahead";

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LANES = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_CONFIG = 8'h03;
  localparam logic [7:0] ADDR_RIDGE = 8'h04;
  localparam logic [7:0] ADDR_PIVOT_FLOOR = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_EVENTS = 8'h07;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h08;
  localparam logic [7:0] ADDR_SOLVE_CYCLES = 8'h09;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h0A;
  localparam logic [7:0] ADDR_PORT_STATUS = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h5054_4501;
  localparam int LANES_RESET = 8;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_ABORT = 32'h2;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_START_PENDING = 32'h02;
  localparam logic [31:0] STATUS_ABORT_PENDING = 32'h04;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h08;
  localparam logic [31:0] STATUS_START_REJECTED = 32'h10;

  localparam logic [31:0] EVENT_JOB_DONE = 32'h01;
  localparam logic [31:0] EVENT_PIVOT_FAIL = 32'h02;
  localparam logic [31:0] EVENT_ABORTED = 32'h04;
  localparam logic [31:0] EVENT_START_REJECTED = 32'h08;
  localparam logic [31:0] EVENT_FRAME_ERROR = 32'h10;
  localparam logic [31:0] EVENT_CORE_RESET = 32'h20;
  localparam logic [31:0] EVENT_TAPS_CLIPPED = 32'h40;
  localparam logic [31:0] EVENT_ALL = 32'h7F;
  localparam logic [31:0] EVENT_JOB_END = 32'h07;
  localparam logic [31:0] EVENT_JOB_IRQ = EVENT_JOB_END | EVENT_TAPS_CLIPPED;

  localparam logic [31:0] PORT_STATUS_FIELDS = 32'h00FF_01F3;
  localparam logic [31:0] PORT_STATUS_RESULT = 32'h00FF_0003;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_SENT = 1;
  localparam int OUTCOME_PIVOT = 2;
  localparam int OUTCOME_ABORTED = 3;

  localparam logic [31:0] TAP_FIRST = 32'h1000_0000;

  logic clk;
  logic rst_n;
  logic cap_valid;
  logic cap_ready;
  logic [63:0] cap_data;
  logic [1:0] cap_port;
  logic cap_last;
  logic tap_valid;
  logic tap_ready;
  logic [31:0] tap_data;
  logic [1:0] tap_port;
  logic tap_last;
  logic mgmt_clk;
  logic mgmt_rst_n;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  auburn_pte dut (.*);

  // run control
  string test_name;
  int unsigned seed;
  real period_ns;
  realtime clk_half;
  realtime mgmt_phase;
  int errors;
  longint cycle;
  int unsigned random_state;
  int lanes;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % int'(limit));
  endfunction

  function automatic logic [63:0] random_samples();
    return {random_word(), random_word()};
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors >= 20)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("%t  %s", $realtime, message);
  endtask

  // assertion times must fall between the edges of both clocks
  task automatic avoid_edges();
    longint now_ps;
    longint half_ps;
    longint clk_offset;
    longint mgmt_offset;
    now_ps = longint'($realtime * 1000.0);
    half_ps = longint'(clk_half * 1000.0);
    clk_offset = now_ps % half_ps;
    mgmt_offset = (now_ps + 8000 - longint'(mgmt_phase * 1000.0)) % 4000;
    if (clk_offset < 30 || clk_offset > half_ps - 30 || mgmt_offset < 30 || mgmt_offset > 3970)
      #0.060;
  endtask

  task automatic between_clk_edges();
    @(posedge clk);
    #(0.100 + 0.002 * random_below(90));
  endtask

  task automatic between_mgmt_edges();
    @(posedge mgmt_clk);
    #(0.500 + 0.002 * random_below(1500));
  endtask

  // resets
  bit cut_allowed;

  task automatic pulse_reset(input bit core, input bit mgmt, input realtime length);
    avoid_edges();
    cut_allowed = 1'b1;
    if (core)
      rst_n = 1'b0;
    if (mgmt) begin
      mgmt_rst_n = 1'b0;
      mgmt_resets++;
    end
    #(length);
    avoid_edges();
    if (core)
      rst_n = 1'b1;
    if (mgmt)
      mgmt_rst_n = 1'b1;
  endtask

  // capture source
  typedef struct packed {
    logic [63:0] data;
    logic [1:0] port;
    logic last;
    logic mark;
  } capture_word_t;

  capture_word_t capture_queue [$];
  bit capture_enable;
  bit capture_offering;
  bit cap_mark;
  int capture_gap_permille;
  int capture_pause_permille;
  int capture_pause;
  capture_word_t next_word;

  always @(posedge clk) begin
    if (cap_valid && cap_ready)
      capture_offering = 1'b0;
    if (!capture_offering) begin
      if (capture_pause > 0)
        capture_pause--;
      else if (capture_enable && capture_queue.size() > 0) begin
        if (random_below(1000) >= capture_gap_permille) begin
          next_word = capture_queue.pop_front();
          cap_data <= next_word.data;
          cap_port <= next_word.port;
          cap_last <= next_word.last;
          cap_mark <= next_word.mark;
          capture_offering = 1'b1;
        end
        if (random_below(1000) < capture_pause_permille)
          capture_pause = 20 + random_below(400);
      end
      cap_valid <= capture_offering;
      if (!capture_offering) begin
        cap_data <= random_samples();
        cap_port <= 2'(random_below(4));
        cap_last <= 1'(random_below(2));
        cap_mark <= 1'b0;
      end
    end
  end

  function automatic void queue_word(input logic [63:0] data, input int port, input bit last, input bit mark);
    capture_queue.push_back({data, 2'(port), last, mark});
  endfunction

  function automatic void queue_random_block(input int port, input int length, input int last_at, input int change_at, input int other_port);
    for (int n = 1; n <= length; n++)
      queue_word(random_samples(), change_at > 0 && n >= change_at ? other_port : port, n == last_at, 1'b0);
  endfunction

  // other ports' DSPs
  bit feeder_on;
  logic [3:0] feeder_avoid;
  int feeder_port;

  always @(posedge clk) begin
    if (feeder_on && capture_queue.size() < 16 && feeder_avoid != 4'hF) begin
      feeder_port = random_below(4);
      while (feeder_avoid[feeder_port])
        feeder_port = (feeder_port + 1) % 4;
      queue_random_block(feeder_port, 256, 256, 0, 0);
    end
  end

  // tap sink
  int tap_mode;
  int tap_stall_permille;
  bit tap_hold;
  int tap_pause;
  int tap_phase;
  int tap_mode_now;

  always @(posedge clk) begin
    tap_phase++;
    if (tap_mode == 4 && tap_phase % 128 == 0)
      tap_mode_now = 1 + random_below(3);
    else if (tap_mode != 4)
      tap_mode_now = tap_mode;
    if (tap_pause > 0)
      tap_pause--;
    if (tap_hold)
      tap_ready <= 1'b0;
    else if (tap_mode_now == 1)
      tap_ready <= random_below(1000) >= tap_stall_permille;
    else if (tap_mode_now == 2)
      tap_ready <= tap_phase % 4 != 3;
    else if (tap_mode_now == 3) begin
      if (tap_pause == 0 && random_below(1000) < 8)
        tap_pause = 50 + random_below(400);
      tap_ready <= tap_pause == 0 && random_below(1000) >= tap_stall_permille;
    end else
      tap_ready <= 1'b1;
  end

  // expected tap sets and the reference sink
  logic [31:0] expected_taps [4][64];
  bit expect_set [4];
  int adopted [4];
  int tap_words [4];
  bit sink_active;
  int set_starts;
  int starts_at_arm;
  int sink_index;
  int sink_port;
  bit sink_ok;
  longint first_tap_cycle;
  bit first_tap_wanted;
  bit tap_held;
  logic [31:0] held_data;
  logic [1:0] held_port;
  logic held_last;

  task automatic take_tap_word(input logic [31:0] data, input logic [1:0] port, input logic last);
    logic [31:0] want;
    tap_words[port]++;
    if (data[31:29] != 3'b000)
      fail($sformatf("tap word 0x%08h has bits [31:29] set", data));
    if (data[28]) begin
      if (sink_active && !cut_allowed)
        fail($sformatf("tap set of port %0d restarted at word %0d without an abort or reset", sink_port, sink_index));
      sink_active = 1'b1;
      set_starts++;
      sink_index = 0;
      sink_port = port;
      sink_ok = 1'b1;
      cut_allowed = 1'b0;
    end else if (!sink_active) begin
      fail($sformatf("tap word 0x%08h of port %0d outside a set", data, port));
      return;
    end else
      sink_index++;
    if (port != 2'(sink_port)) begin
      fail($sformatf("tap_port changed from %0d to %0d within a set", sink_port, port));
      sink_ok = 1'b0;
    end
    if (sink_index > 63) begin
      fail($sformatf("tap set of port %0d longer than 64 words", sink_port));
      sink_ok = 1'b0;
      return;
    end
    if (!expect_set[port]) begin
      fail($sformatf("tap word %0d sent for port %0d, which has no tap set due", sink_index, port));
      sink_ok = 1'b0;
    end else begin
      want = expected_taps[port][sink_index];
      if (data != want) begin
        fail($sformatf("port %0d tap word %0d is 0x%08h, expected 0x%08h", port, sink_index, data, want));
        sink_ok = 1'b0;
      end
    end
    if (last != (sink_index == 63)) begin
      fail($sformatf("tap_last is %0d on word %0d", last, sink_index));
      sink_ok = 1'b0;
    end
    if (last) begin
      if (sink_ok)
        adopted[port]++;
      else
        fail($sformatf("tap set of port %0d ended with faults and is not adopted", port));
      sink_active = 1'b0;
      expect_set[port] = 1'b0;
    end
  endtask

  // capture framing reference
  int frame_errors;
  bit frame_open;
  bit frame_bad;
  int frame_count;
  int frame_port;
  longint last_capture_cycle;
  int capture_handshakes;

  function automatic void frame_word(input logic [1:0] port, input logic last);
    if (!frame_open) begin
      frame_open = 1'b1;
      frame_bad = 1'b0;
      frame_count = 0;
      frame_port = port;
    end
    frame_count++;
    if (port != 2'(frame_port))
      frame_bad = 1'b1;
    if (last) begin
      if ((frame_bad || frame_count != 256) && frame_errors < 32'hFFFF)
        frame_errors++;
      frame_open = 1'b0;
    end else if (frame_count >= 256)
      frame_bad = 1'b1;
  endfunction

  // clk domain monitor
  logic [1:0] core_sync;

  bit checking;

  always @(posedge clk) begin
    cycle++;
    if (checking && !core_sync[1]) begin
      if (cap_ready)
        fail("cap_ready is 1 while the core reset is in effect");
      if (tap_valid)
        fail("tap_valid is 1 while the core reset is in effect");
    end
    if (!rst_n) begin
      frame_open = 1'b0;
      frame_errors = 0;
    end

    if (cap_valid && cap_ready && rst_n && core_sync[1]) begin
      capture_handshakes++;
      frame_word(cap_port, cap_last);
      if (cap_mark)
        last_capture_cycle = cycle;
    end

    if (tap_held && rst_n && core_sync[1]) begin
      if (!tap_valid)
        fail("tap_valid fell before the word on offer was taken");
      else if (tap_data != held_data || tap_port != held_port || tap_last != held_last)
        fail($sformatf("tap word on offer changed from 0x%08h to 0x%08h before it was taken", held_data, tap_data));
    end
    if (tap_valid && first_tap_wanted && tap_data[28]) begin
      first_tap_cycle = cycle;
      first_tap_wanted = 1'b0;
    end
    if (tap_valid && tap_ready && checking)
      take_tap_word(tap_data, tap_port, tap_last);
    tap_held = tap_valid && !tap_ready && rst_n;
    held_data = tap_data;
    held_port = tap_port;
    held_last = tap_last;

    // test mode bypasses the synchronizer, so the pin is the reset
    if (test_mode)
      core_sync = {rst_n, rst_n};
    else
      core_sync = {core_sync[0], rst_n};
  end

  // register port monitor
  logic [2:0] mgmt_sync;
  bit ack_before;
  int ack_count;
  bit irq_seen;

  always @(posedge mgmt_clk) begin
    if (reg_ack && checking) begin
      ack_count++;
      if (ack_before)
        fail("reg_ack is 1 in two consecutive cycles");
      if (!reg_req)
        fail("reg_ack without a request");
      if (reg_write && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata is 0x%08h in the acknowledge of a write", reg_rdata));
    end
    if (checking && !mgmt_sync[2] && reg_ack)
      fail("reg_ack is 1 while the register port is in reset");
    if (checking && !mgmt_sync[2] && reg_irq)
      fail("reg_irq is 1 while the register port is in reset");
    ack_before = reg_ack;
    irq_seen |= reg_irq;
    mgmt_sync = {mgmt_sync[1:0], mgmt_rst_n};
  end

  // register master
  // nonblocking assignments from a resumed initial process are committed before the
  // design samples the same edge in this simulator, so the master drives 100 ps after it
  bit register_busy;
  bit request_valid;
  bit request_done;
  bit request_write;
  logic [7:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;
  realtime release_time;
  int waited;
  int mgmt_resets;
  int resets_at_request;

  task automatic register_master();
    forever begin
      wait (request_valid);
      if ($realtime != release_time) begin
        @(posedge mgmt_clk);
        #0.1;
      end
      reg_req = 1'b1;
      reg_write = request_write;
      reg_addr = request_address;
      reg_wdata = request_write ? request_wdata : random_word();
      resets_at_request = mgmt_resets;
      waited = 0;
      do begin
        @(posedge mgmt_clk);
        if (mgmt_rst_n)
          waited++;
        if (!mgmt_rst_n || mgmt_sync != 3'b111)
          resets_at_request = -1;
      end while (!reg_ack && waited < 100);
      if (!reg_ack)
        fail($sformatf("no reg_ack for a request to address 0x%02h (write %0d)", request_address, request_write));
      if (reg_ack && waited != 2 && mgmt_resets == resets_at_request && mgmt_rst_n)
        fail($sformatf("reg_ack for address 0x%02h came %0d edges after the request, expected 2", request_address, waited));
      request_rdata = reg_rdata;
      #0.1;
      release_time = $realtime;
      reg_req = 1'b0;
      reg_write = 1'(random_below(2));
      reg_addr = 8'(random_below(256));
      reg_wdata = random_word();
      request_valid = 1'b0;
      request_done = 1'b1;
    end
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    while (register_busy)
      @(posedge mgmt_clk);
    register_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_done = 1'b0;
    request_valid = 1'b1;
    wait (request_done);
    rdata = request_rdata;
    register_busy = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_mgmt(input int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  task automatic drain_capture();
    while (capture_queue.size() != 0 || capture_offering)
      @(posedge clk);
  endtask

  // snapshots of core state may be up to 100 ns old
  task automatic settle();
    #150.0;
  endtask

  task automatic wait_irq(input int limit, output bit seen);
    seen = 1'b0;
    for (int waited = 0; waited < limit && !seen; waited++) begin
      @(posedge mgmt_clk);
      seen = reg_irq;
    end
  endtask

  task automatic wait_idle(input int limit, output bit idle);
    logic [31:0] status;
    idle = 1'b0;
    for (int poll = 0; poll < limit && !idle; poll++) begin
      read_register(ADDR_STATUS, status);
      idle = !status[0];
    end
  endtask

  task automatic clear_events();
    write_register(ADDR_EVENTS, EVENT_ALL);
  endtask

  // test cases
  logic [31:0] case_config [0:7];
  logic [63:0] case_words [0:4095];
  logic [31:0] case_taps [0:63];
  logic [31:0] case_clip_file [0:0];
  string case_name;
  int case_port;
  int case_blocks;
  logic [31:0] case_ridge;
  logic [31:0] case_floor;
  int case_outcome;
  int case_column;
  int case_clipped;
  int port_outcome [4];
  int port_clipped [4];
  int adopted_before;
  longint solve_max;
  bit irq_expected;

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name};
    $readmemh({path, ".cfg.hex"}, case_config);
    $readmemh({path, ".cap.hex"}, case_words);
    $readmemh({path, ".taps.hex"}, case_taps);
    case_clip_file[0] = 32'hFFFF_FFFF;
    $readmemh({path, ".clipped.hex"}, case_clip_file);
    case_name = name;
    case_port = int'(case_config[0]);
    case_blocks = int'(case_config[1]);
    case_ridge = case_config[2];
    case_floor = case_config[3];
    case_outcome = case_config[4] == 0 ? OUTCOME_SENT : OUTCOME_PIVOT;
    case_column = int'(case_config[5]);
    case_clipped = int'(case_clip_file[0]);
    if (case_port > 3 || case_blocks < 1 || case_blocks > 16 || case_config[6] != 32'(case_blocks * 256))
      fail($sformatf("case %s has an unusable configuration", name));
    if (case_clip_file[0] > 32'd128 || (case_outcome != OUTCOME_SENT && case_clipped != 0))
      fail($sformatf("case %s has an unusable clipped-tap count", name));
  endtask

  // result that PORT_STATUS of a port must hold until its next job ends
  function automatic void expect_port(input int port, input int outcome, input int clipped);
    port_outcome[port] = outcome;
    port_clipped[port] = outcome == OUTCOME_SENT ? clipped : 0;
  endfunction

  function automatic logic [31:0] port_result(input int port);
    return 32'(port_outcome[port]) | 32'(port_clipped[port]) << 16;
  endfunction

  function automatic logic [31:0] config_word(input int port, input int blocks);
    return {24'h0, 4'(blocks - 1), 2'b00, 2'(port)};
  endfunction

  task automatic program_case();
    write_register(ADDR_CONFIG, config_word(case_port, case_blocks));
    write_register(ADDR_RIDGE, case_ridge);
    write_register(ADDR_PIVOT_FLOOR, case_floor);
  endtask

  task automatic arm_case();
    for (int k = 0; k < 64; k++)
      expected_taps[case_port][k] = case_taps[k] | (k == 0 ? TAP_FIRST : 32'h0);
    expect_set[case_port] = case_outcome == OUTCOME_SENT;
    adopted_before = adopted[case_port];
    starts_at_arm = set_starts;
    first_tap_wanted = 1'b1;
    first_tap_cycle = 0;
    last_capture_cycle = 0;
  endtask

  task automatic start_job();
    logic [31:0] status;
    write_register(ADDR_COMMAND, COMMAND_START);
    for (int poll = 0; ; poll++) begin
      read_register(ADDR_STATUS, status);
      if (!status[1])
        break;
      if (poll == 50) begin
        fail("START_PENDING still 1 after 50 reads");
        break;
      end
    end
    if (!status[0])
      fail($sformatf("STATUS 0x%08h: BUSY is 0 after the core took START for %s", status, case_name));
    if (status[9:8] != 2'(case_port))
      fail($sformatf("STATUS 0x%08h: JOB_PORT is not %0d", status, case_port));
  endtask

  function automatic void queue_case_block(input int block, input bit mark);
    for (int n = 0; n < 256; n++)
      queue_word(case_words[block * 256 + n], case_port, n == 255, mark && n == 255);
  endfunction

  function automatic void queue_job(input int others);
    for (int block = 0; block < case_blocks; block++) begin
      for (int extra = random_below(others + 1); extra > 0; extra--)
        queue_random_block((case_port + 1 + random_below(3)) % 4, 256, 256, 0, 0);
      queue_case_block(block, block == case_blocks - 1);
    end
  endfunction

  // TAPS_CLIPPED against the interrupt: the job-end bits are cleared first, so that
  // it alone holds reg_irq while IRQ_ENABLE bit 6 is set
  task automatic check_clip_event(input logic [31:0] events);
    logic [31:0] enable;
    read_register(ADDR_IRQ_ENABLE, enable);
    write_register(ADDR_EVENTS, events & EVENT_JOB_END);
    if (reg_irq != |(events & enable & EVENT_TAPS_CLIPPED))
      fail($sformatf("reg_irq is %0d with EVENTS 0x%02h and IRQ_ENABLE 0x%02h after the job-end bits were cleared", reg_irq, events & ~EVENT_JOB_END, enable));
    if (!(events & EVENT_TAPS_CLIPPED))
      return;
    check_register(ADDR_EVENTS, EVENT_TAPS_CLIPPED, EVENT_TAPS_CLIPPED, "TAPS_CLIPPED after a write of 0 to its bit");

    write_register(ADDR_IRQ_ENABLE, enable ^ EVENT_TAPS_CLIPPED);
    if (reg_irq != !enable[6])
      fail($sformatf("reg_irq is %0d after IRQ_ENABLE bit 6 changed to %0d with TAPS_CLIPPED set", reg_irq, !enable[6]));
    write_register(ADDR_IRQ_ENABLE, enable);
    if (reg_irq != enable[6])
      fail($sformatf("reg_irq is %0d after IRQ_ENABLE bit 6 returned to %0d with TAPS_CLIPPED set", reg_irq, enable[6]));

    write_register(ADDR_EVENTS, EVENT_TAPS_CLIPPED);
    if (reg_irq)
      fail("reg_irq still 1 one cycle after TAPS_CLIPPED was cleared");
    check_register(ADDR_EVENTS, EVENT_TAPS_CLIPPED, 32'h0, "TAPS_CLIPPED after a write of 1 to its bit");
  endtask

  task automatic finish_job(input int patience);
    logic [31:0] events;
    logic [31:0] value;
    logic [31:0] want;
    bit seen;
    int limit;
    int clipped;
    limit = (case_blocks * 1500 + 2000) * patience;
    wait_irq(limit, seen);
    if (!seen) begin
      fail($sformatf("job %s did not end within %0d mgmt_clk cycles", case_name, limit));
      return;
    end
    settle();
    read_register(ADDR_EVENTS, events);
    want = case_outcome == OUTCOME_SENT ? EVENT_JOB_DONE : EVENT_PIVOT_FAIL;
    clipped = case_outcome == OUTCOME_SENT ? case_clipped : 0;
    if (clipped > 0)
      want |= EVENT_TAPS_CLIPPED;
    if ((events & EVENT_JOB_IRQ) != want)
      fail($sformatf("job %s with %0d clipped taps: EVENTS 0x%02h, expected 0x%02h in bits 6 and [2:0]", case_name, clipped, events, want));
    check_clip_event(events);

    read_register(ADDR_PORT_STATUS + 8'(case_port), value);
    if (value[1:0] != 2'(case_outcome))
      fail($sformatf("job %s: PORT_STATUS%0d 0x%08h, OUTCOME expected %0d", case_name, case_port, value, case_outcome));
    if (case_outcome == OUTCOME_PIVOT && value[8:4] != 5'(case_column))
      fail($sformatf("job %s: FAIL_COLUMN %0d, expected %0d", case_name, value[8:4], case_column));
    if (value[23:16] != 8'(clipped))
      fail($sformatf("job %s: PORT_STATUS%0d 0x%08h, CLIPPED expected %0d", case_name, case_port, value, clipped));
    if (value & ~PORT_STATUS_FIELDS)
      fail($sformatf("PORT_STATUS%0d 0x%08h has bits set outside its fields", case_port, value));
    expect_port(case_port, case_outcome, clipped);

    read_register(ADDR_STATUS, value);
    if (value[0] || value[9:8] != 2'(case_port))
      fail($sformatf("job %s: STATUS 0x%08h after the job", case_name, value));

    read_register(ADDR_SOLVE_CYCLES, value);
    if (case_outcome == OUTCOME_SENT)
      note($sformatf("job %s on port %0d: SOLVE_CYCLES %0d, %0d cycles from the last capture word to the first tap word, CLIPPED %0d",
                     case_name, case_port, value, first_tap_cycle - last_capture_cycle, clipped));
    else
      note($sformatf("job %s on port %0d: SOLVE_CYCLES %0d, PORT_STATUS 0x%08h", case_name, case_port, value, 32'(case_outcome) | 32'(case_column) << 4));
    if (value == 0 || value > 32'hFFFF)
      fail($sformatf("SOLVE_CYCLES 0x%08h out of range", value));
    if (value * lanes > 2500 * 8)
      fail($sformatf("SOLVE_CYCLES %0d at %0d lanes is over 2,500 cycles at eight lanes", value, lanes));
    if (case_outcome == OUTCOME_SENT && last_capture_cycle > 0 && first_tap_cycle > 0 && longint'(value) >= first_tap_cycle - last_capture_cycle)
      fail($sformatf("SOLVE_CYCLES %0d is not below the %0d cycles seen at the ports", value, first_tap_cycle - last_capture_cycle));
    if (case_outcome == OUTCOME_SENT && (last_capture_cycle == 0 || first_tap_cycle == 0))
      fail("the last capture word or the first tap word of the job was not seen");
    if (longint'(value) > solve_max)
      solve_max = longint'(value);

    if (case_outcome == OUTCOME_SENT && adopted[case_port] != adopted_before + 1)
      fail($sformatf("job %s: the tap set of port %0d was not adopted", case_name, case_port));
    if (case_outcome != OUTCOME_SENT && adopted[case_port] != adopted_before)
      fail($sformatf("job %s: a tap set was adopted after a pivot failure", case_name));
  endtask

  // a pivot failure does not depend on the port, so such a case may be moved
  task automatic run_case(input string name, input int others, input int patience, input int port = -1);
    int words_before;
    load_case(name);
    if (port >= 0)
      case_port = port;
    program_case();
    arm_case();
    words_before = tap_words[case_port];
    if (reg_irq)
      fail($sformatf("reg_irq is 1 before the START of %s", case_name));
    start_job();
    queue_job(others);
    finish_job(patience);
    if (case_outcome != OUTCOME_SENT && tap_words[case_port] != words_before)
      fail($sformatf("job %s: %0d tap words sent after a pivot failure", case_name, tap_words[case_port] - words_before));
  endtask

  task automatic check_outcomes(input string what);
    for (int port = 0; port < 4; port++)
      check_register(ADDR_PORT_STATUS + 8'(port), PORT_STATUS_RESULT, port_result(port), {what, ", PORT_STATUS OUTCOME and CLIPPED"});
  endtask

  task automatic check_frame_errors(input string what);
    settle();
    check_register(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF, 32'(frame_errors), what);
  endtask

  // every register at its reset value
  task automatic check_defaults(input string what);
    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    check_register(ADDR_LANES, 32'hFFFF_FFFF, 32'(LANES_RESET), what);
    check_register(ADDR_COMMAND, 32'hFFFF_FFFF, 32'h0, what);
    check_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, what);
    check_register(ADDR_RIDGE, 32'hFFFF_FFFF, 32'h0, what);
    check_register(ADDR_PIVOT_FLOOR, 32'hFFFF_FFFF, 32'h0, what);
    check_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, what);
    check_register(ADDR_EVENTS, 32'hFFFF_FFFF, frame_errors > 0 ? EVENT_FRAME_ERROR : 32'h0, what);
    check_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, what);
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, what);
    check_register(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF, 32'(frame_errors), what);
    for (int port = 0; port < 4; port++)
      check_register(ADDR_PORT_STATUS + 8'(port), 32'hFFFF_FFFF, 32'h0, what);
    for (int address = 8'h0B; address < 8'h10; address++)
      check_register(8'(address), 32'hFFFF_FFFF, 32'h0, {what, ", unmapped"});
    check_register(8'h14, 32'hFFFF_FFFF, 32'h0, {what, ", unmapped"});
    check_register(8'h93, 32'hFFFF_FFFF, 32'h0, {what, ", unmapped"});
    check_register(8'hFF, 32'hFFFF_FFFF, 32'h0, {what, ", unmapped"});
    if (reg_irq)
      fail({what, ": reg_irq is 1"});
  endtask

  // write masks and read-only registers
  task automatic check_fields();
    logic [31:0] ones;
    ones = 32'hFFFF_FFFF;
    write_register(ADDR_CONFIG, ones);
    write_register(ADDR_RIDGE, ones);
    write_register(ADDR_PIVOT_FLOOR, ones);
    write_register(ADDR_IRQ_ENABLE, ones);
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_LANES, 32'h0);
    write_register(ADDR_STATUS, ones);
    write_register(ADDR_EVENTS, ones);
    write_register(ADDR_SOLVE_CYCLES, ones);
    write_register(ADDR_FRAME_ERRORS, ones);
    for (int port = 0; port < 4; port++)
      write_register(ADDR_PORT_STATUS + 8'(port), ones);
    write_register(8'h0C, ones);
    write_register(8'hFF, ones);
    write_register(ADDR_COMMAND, 32'hFFFF_FFFC);
    check_register(ADDR_CONFIG, ones, 32'h0000_00F3, "CONFIG fields");
    check_register(ADDR_RIDGE, ones, 32'h0003_FFFF, "RIDGE field");
    check_register(ADDR_PIVOT_FLOOR, ones, ones, "PIVOT_FLOOR field");
    check_register(ADDR_IRQ_ENABLE, ones, EVENT_ALL, "IRQ_ENABLE fields");
    check_register(ADDR_ID, ones, ID_VALUE, "ID after a write");
    check_register(ADDR_LANES, ones, 32'(LANES_RESET), "LANES after a write");
    check_register(ADDR_STATUS, ones, 32'h0, "STATUS after writes");
    check_register(ADDR_EVENTS, ones, 32'h0, "EVENTS after writes");
    check_register(ADDR_SOLVE_CYCLES, ones, 32'h0, "SOLVE_CYCLES after a write");
    check_register(ADDR_FRAME_ERRORS, ones, 32'h0, "FRAME_ERRORS after a write");
    for (int port = 0; port < 4; port++)
      check_register(ADDR_PORT_STATUS + 8'(port), ones, 32'h0, "PORT_STATUS after a write");
    check_register(8'h0C, ones, 32'h0, "unmapped address after a write");
    check_register(8'hFF, ones, 32'h0, "unmapped address after a write");
    if (reg_irq)
      fail("reg_irq is 1 with every event enabled and none set");
    write_register(ADDR_CONFIG, 32'h0);
    write_register(ADDR_RIDGE, 32'h0);
    write_register(ADDR_PIVOT_FLOOR, 32'h0);
    write_register(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // workload of all four ports back to back
  task automatic test_workload();
    realtime begin_time;
    longint begin_cycle;
    capture_gap_permille = 20;
    tap_mode = 1;
    tap_stall_permille = 20;
    feeder_on = 1'b1;
    begin_time = $realtime;
    begin_cycle = cycle;
    for (int index = 0; index < workload_cases.size(); index++) begin
      load_case(workload_cases[index]);
      feeder_avoid = 4'(1 << case_port) | 4'(1 << ((case_port + 1) % 4));
      run_case(workload_cases[index], 1, 1);
    end
    $display("FIGURE workload_start_ns %0d", longint'(begin_time));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", cycle - begin_cycle);
    $display("FIGURE solve_cycles %0d", solve_max);
    $display("FIGURE lanes %0d", lanes);
    feeder_on = 1'b0;
  endtask

  // stalls on both links
  task automatic test_stalls();
    capture_gap_permille = 300;
    tap_mode = 2;
    run_case(stall_cases[0], 0, 3);
    capture_gap_permille = 150;
    capture_pause_permille = 20;
    tap_mode = 4;
    tap_stall_permille = 500;
    run_case(stall_cases[1], 1, 8);
    tap_mode = 3;
    tap_stall_permille = 300;
    run_case(stall_cases[0], 2, 8);
  endtask

  // framing errors among other ports' blocks
  task automatic test_framing();
    logic [31:0] events;
    int other;
    capture_gap_permille = 50;
    tap_mode = 1;
    tap_stall_permille = 100;
    queue_random_block(1, 100, 100, 0, 0);
    queue_random_block(2, 300, 300, 0, 0);
    queue_random_block(3, 256, 256, 50, 1);
    queue_random_block(0, 256, 256, 0, 0);
    drain_capture();
    check_frame_errors("framing errors with no job");
    if (frame_errors != 3)
      fail($sformatf("the reference counts %0d framing errors, expected 3", frame_errors));
    check_register(ADDR_EVENTS, EVENT_FRAME_ERROR, EVENT_FRAME_ERROR, "FRAME_ERROR event");
    clear_events();

    queue_random_block(1, 3, 3, 0, 0);
    do
      @(posedge clk);
    while (!(cap_valid && cap_ready && cap_last));
    #120.0;
    check_register(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF, 32'(frame_errors), "FRAME_ERRORS 120 ns after a framing error");
    clear_events();

    load_case(framing_case);
    program_case();
    arm_case();
    queue_random_block(case_port, 100, 0, 0, 0);
    drain_capture();
    start_job();
    queue_random_block(case_port, 156, 156, 0, 0);
    other = (case_port + 2) % 4;
    queue_random_block(case_port, 40, 40, 0, 0);
    queue_random_block(other, 256, 256, 0, 0);
    queue_case_block(0, 1'b0);
    queue_random_block(case_port, 260, 260, 0, 0);
    queue_random_block(other, 256, 256, 128, case_port);
    queue_random_block(case_port, 256, 256, 128, other);
    queue_random_block(case_port, 200, 200, 100, other);
    queue_random_block(other, 256, 256, 0, 0);
    queue_case_block(1, 1'b1);
    queue_random_block(case_port, 256, 256, 0, 0);
    finish_job(1);
    check_frame_errors("framing errors during a job");
    if (frame_errors != 9)
      fail($sformatf("the reference counts %0d framing errors, expected 9", frame_errors));
    check_register(ADDR_EVENTS, EVENT_FRAME_ERROR, EVENT_FRAME_ERROR, "FRAME_ERROR event during the job");
    clear_events();
    check_register(ADDR_EVENTS, EVENT_ALL, 32'h0, "EVENTS after clearing");

    // one-word blocks up to saturation
    capture_gap_permille = 0;
    for (int block = 0; block < 65540; block++)
      queue_word(random_samples(), random_below(4), 1'b1, 1'b0);
    drain_capture();
    check_frame_errors("FRAME_ERRORS at saturation");
    if (frame_errors != 32'hFFFF)
      fail($sformatf("the reference counts %0d framing errors, expected 65535", frame_errors));
  endtask

  // pivot failures
  task automatic test_pivot();
    bit seen;
    int words;
    logic [31:0] value;

    // every port holds a clipped-tap count, which its pivot failure must clear
    for (int port = 0; port < 4; port++)
      run_case(clip_cases[port % clip_cases.size()], 0, 1, port);

    write_register(ADDR_IRQ_ENABLE, EVENT_PIVOT_FAIL);
    for (int index = 0; index < pivot_cases.size(); index++) begin
      words = tap_words[0] + tap_words[1] + tap_words[2] + tap_words[3];
      run_case(pivot_cases[index], 1, 1);
      if (tap_words[0] + tap_words[1] + tap_words[2] + tap_words[3] != words)
        fail("tap words were sent during a job with a pivot failure");
    end

    // a register port reset alone clears the fail column of every port
    for (int port = 0; port < 4; port++) begin
      read_register(ADDR_PORT_STATUS + 8'(port), value);
      if (value[1:0] != 2'(OUTCOME_PIVOT) || value[8:4] == 5'd0)
        fail($sformatf("bench: PORT_STATUS%0d 0x%08h holds no fail column before mgmt_rst_n", port, value));
    end
    between_mgmt_edges();
    pulse_reset(1'b0, 1'b1, 32.0);
    wait_mgmt(3);
    for (int port = 0; port < 4; port++) begin
      check_register(ADDR_PORT_STATUS + 8'(port), 32'hFFFF_FFFF, 32'h0, "PORT_STATUS after mgmt_rst_n");
      expect_port(port, OUTCOME_NONE, 0);
    end
    check_register(ADDR_EVENTS, EVENT_ALL, 32'h0, "EVENTS after mgmt_rst_n");

    // a job cut by rst_n or ABORT leaves no fail column behind
    write_register(ADDR_IRQ_ENABLE, EVENT_PIVOT_FAIL);
    for (int cut = 0; cut < 8; cut++) begin
      run_case(column_case, 0, 1, cut % 4);
      cut_job(cut % 4, cut >= 4);
    end

    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    run_case(short_case, 0, 1);
    check_outcomes("after pivot failures");
  endtask

  task automatic cut_job(input int port, input bit by_abort);
    logic [31:0] status;
    bit idle;
    string what;
    what = $sformatf("%s of a job on port %0d after a pivot failure", by_abort ? "ABORT" : "rst_n", port);
    load_case(short_case);
    case_port = port;
    program_case();
    start_job();
    between_mgmt_edges();
    if (by_abort)
      write_register(ADDR_COMMAND, COMMAND_ABORT);
    else
      pulse_reset(1'b1, 1'b0, 32.0);
    wait_idle(40, idle);
    for (int poll = 0; poll < 40; poll++) begin
      read_register(ADDR_STATUS, status);
      if (!(status & STATUS_CORE_RESET))
        break;
    end
    if (!idle || (status & (STATUS_BUSY | STATUS_CORE_RESET)))
      fail($sformatf("%s: STATUS 0x%08h", what, status));
    check_register(ADDR_PORT_STATUS + 8'(port), 32'hFFFF_FFFF, 32'(OUTCOME_ABORTED), what);
    check_register(ADDR_EVENTS, EVENT_ABORTED | EVENT_JOB_IRQ, EVENT_ABORTED, what);
    expect_port(port, OUTCOME_ABORTED, 0);
    clear_events();
  endtask

  // saturation and strongly coloured noise
  task automatic test_saturation();
    capture_gap_permille = 10;
    tap_mode = 1;
    tap_stall_permille = 100;
    foreach (saturation_cases[index])
      run_case(saturation_cases[index], 0, 1);
    foreach (range_cases[index])
      run_case(range_cases[index], 0, 1);
    foreach (clip_cases[index])
      run_case(clip_cases[index], 0, 1);
    test_clip_interrupt();
    check_outcomes("after the saturation cases");
  endtask

  // a clipped job with one of its two events enabled: the other must be set when reg_irq rises
  task automatic clip_job_events(input string name, input logic [31:0] enable);
    logic [31:0] events;
    bit seen;
    write_register(ADDR_IRQ_ENABLE, enable);
    load_case(name);
    program_case();
    arm_case();
    start_job();
    queue_job(0);
    wait_irq((case_blocks * 1500 + 2000), seen);
    read_register(ADDR_EVENTS, events);
    if (!seen || (events & EVENT_JOB_IRQ) != (EVENT_JOB_DONE | EVENT_TAPS_CLIPPED))
      fail($sformatf("job %s with IRQ_ENABLE 0x%02h: reg_irq %0d, EVENTS 0x%02h when it rose", name, enable, seen, events));
    finish_job(1);
  endtask

  task automatic test_clip_interrupt();
    logic [31:0] events;
    int port;

    // TAPS_CLIPPED alone, and the last case again on its port, whose count restarts with the job
    port = case_port;
    clip_job_events(case_name, EVENT_TAPS_CLIPPED);
    clip_job_events(clip_cases[0], EVENT_JOB_DONE);

    // a job without clipped taps clears CLIPPED and raises no interrupt
    write_register(ADDR_IRQ_ENABLE, EVENT_TAPS_CLIPPED);
    load_case(short_case);
    case_port = port;
    program_case();
    arm_case();
    start_job();
    queue_job(0);
    irq_seen = 1'b0;
    events = 32'h0;
    for (int poll = 0; poll < 2000 && !(events & EVENT_JOB_DONE); poll++) begin
      wait_mgmt(8);
      read_register(ADDR_EVENTS, events);
    end
    if (!(events & EVENT_JOB_DONE))
      fail($sformatf("job %s did not end while only TAPS_CLIPPED was enabled", case_name));
    if (irq_seen || (events & EVENT_TAPS_CLIPPED))
      fail($sformatf("job %s without clipped taps: reg_irq rose or EVENTS 0x%02h with only TAPS_CLIPPED enabled", case_name, events));
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    finish_job(1);
  endtask

  // configuration rewritten under a pending START and a running job
  task automatic test_config();
    logic [31:0] status;
    logic [31:0] events;
    string next;
    capture_gap_permille = 20;
    tap_mode = 1;
    tap_stall_permille = 50;
    load_case(config_cases[1]);
    next = case_name;
    load_case(config_cases[0]);
    program_case();
    arm_case();
    write_register(ADDR_COMMAND, COMMAND_START);
    write_register(ADDR_CONFIG, config_word((case_port + 1) % 4, 16));
    write_register(ADDR_RIDGE, 32'h3_FFFF);
    write_register(ADDR_PIVOT_FLOOR, 32'hFFFF_FFFF);
    read_register(ADDR_STATUS, status);
    note($sformatf("STATUS 0x%08h two writes after START", status));
    if (!status[0])
      fail("BUSY is 0 right after START");
    wait_mgmt(20);
    check_register(ADDR_STATUS, 32'h303, 32'(case_port) << 8 | STATUS_BUSY, "STATUS of the started job");
    check_register(ADDR_CONFIG, 32'hFF, config_word((case_port + 1) % 4, 16), "CONFIG written after START");
    queue_case_block(0, 1'b0);
    wait_clk(2000);

    write_register(ADDR_COMMAND, COMMAND_START);
    read_register(ADDR_EVENTS, events);
    if (!(events & EVENT_START_REJECTED))
      fail($sformatf("EVENTS 0x%02h: START while BUSY was not rejected", events));
    check_register(ADDR_STATUS, STATUS_START_REJECTED | STATUS_START_PENDING | STATUS_BUSY, STATUS_START_REJECTED | STATUS_BUSY, "STATUS after a rejected START");
    write_register(ADDR_EVENTS, EVENT_START_REJECTED);
    check_register(ADDR_STATUS, STATUS_START_REJECTED, 32'h0, "STATUS.START_REJECTED after clearing the event");

    write_register(ADDR_CONFIG, 32'h0000_00F0 | 32'((case_port + 3) % 4));
    write_register(ADDR_PIVOT_FLOOR, 32'hFFFF_FFFF);
    for (int block = 1; block < case_blocks; block++)
      queue_case_block(block, block == case_blocks - 1);
    wait_clk(3000);
    write_register(ADDR_RIDGE, 32'h2_0000);
    load_case(next);
    write_register(ADDR_CONFIG, config_word(case_port, case_blocks));
    write_register(ADDR_RIDGE, case_ridge);
    write_register(ADDR_PIVOT_FLOOR, case_floor);
    load_case(config_cases[0]);
    finish_job(1);

    load_case(next);
    check_register(ADDR_CONFIG, 32'hFF, config_word(case_port, case_blocks), "CONFIG written during the job");
    arm_case();
    start_job();
    queue_job(1);
    finish_job(1);
    check_outcomes("after the configuration run");
  endtask

  task automatic wait_for_set(input int words);
    while (!(set_starts > starts_at_arm && sink_active && sink_port == case_port && sink_index >= words))
      @(posedge clk);
  endtask

  // aborts
  task automatic test_abort();
    logic [31:0] status;
    logic [31:0] events;
    bit seen;
    bit idle;
    int words;
    int taken;
    int delay;
    longint job_cycles;
    realtime abort_time;

    write_register(ADDR_COMMAND, COMMAND_ABORT);
    wait_idle(20, idle);
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "ABORT with no job");
    check_register(ADDR_STATUS, 32'h1F, 32'h0, "STATUS after ABORT with no job");
    clear_events();
    check_outcomes("ABORT with no job");

    load_case(stall_cases[1]);
    program_case();
    write_register(ADDR_COMMAND, COMMAND_START | COMMAND_ABORT);
    wait_idle(20, idle);
    if (!idle)
      fail("BUSY after START and ABORT in one write");
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED | EVENT_START_REJECTED, "START and ABORT in one write");
    clear_events();
    check_outcomes("START and ABORT in one write");

    // each abort below follows a job with clipped taps on the same port, whose count it must clear
    run_case(abort_case, 0, 1);
    load_case(abort_case);
    program_case();
    arm_case();
    expect_set[case_port] = 1'b0;
    words = tap_words[case_port];
    write_register(ADDR_COMMAND, COMMAND_START);
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    wait_idle(40, idle);
    if (!idle)
      fail("BUSY after ABORT while START was pending");
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "ABORT while START pending");
    expect_port(case_port, OUTCOME_ABORTED, 0);
    check_outcomes("ABORT while START pending");
    clear_events();

    // register abort while the job waits for its second block
    run_case(abort_case, 0, 1);
    write_register(ADDR_CONFIG, config_word(case_port, 2));
    start_job();
    queue_random_block(case_port, 256, 256, 0, 0);
    queue_random_block(case_port, 100, 0, 0, 0);
    wait_clk(7000);
    check_register(ADDR_STATUS, 32'h7, STATUS_BUSY, "STATUS while the job waits for a block");
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    abort_time = $realtime;
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    wait_irq(200, seen);
    if (!seen)
      fail("no interrupt after ABORT of a job that waits for a block");
    note($sformatf("abort of a waiting job signalled after %0.0f ns", $realtime - abort_time));
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "two ABORTs while the job waits for a block");
    queue_random_block(case_port, 156, 156, 0, 0);
    settle();
    check_register(ADDR_STATUS, 32'h7, 32'h0, "STATUS after the abort");
    expect_port(case_port, OUTCOME_ABORTED, 0);
    clear_events();
    check_outcomes("ABORT while the job waits for a block");

    // management reset while the job waits
    load_case(stall_cases[1]);
    program_case();
    arm_case();
    expect_set[case_port] = 1'b0;
    start_job();
    queue_random_block(case_port, 256, 256, 0, 0);
    wait_clk(7000);
    between_mgmt_edges();
    pulse_reset(1'b0, 1'b1, 32.0);
    wait_mgmt(3);
    check_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after mgmt_rst_n");
    check_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after mgmt_rst_n");
    wait_idle(40, idle);
    if (!idle)
      fail("BUSY after mgmt_rst_n aborted a waiting job");
    read_register(ADDR_PORT_STATUS + 8'(case_port), status);
    note($sformatf("PORT_STATUS%0d 0x%08h after mgmt_rst_n aborted its job", case_port, status));
    if (!(status[1:0] inside {2'd0, 2'd3}))
      fail("PORT_STATUS after mgmt_rst_n is neither its reset value nor aborted");
    for (int port = 0; port < 4; port++)
      expect_port(port, OUTCOME_NONE, 0);
    expect_port(case_port, int'(status[1:0]), 0);
    queue_case_block(1, 1'b0);
    wait_clk(8000);
    clear_events();
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);

    // abort in the middle of a tap set
    tap_mode = 1;
    tap_stall_permille = 300;
    run_case(abort_case, 0, 1);
    load_case(abort_case);
    program_case();
    arm_case();
    start_job();
    queue_job(0);
    wait_for_set(20);
    hold_tap_word();
    between_mgmt_edges();
    cut_allowed = 1'b1;
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    wait_irq(200, seen);
    if (!seen)
      fail("no interrupt after ABORT during a tap set");
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "ABORT during a tap set");
    wait_idle(20, idle);
    if (!idle)
      fail("BUSY after ABORT during a tap set");
    expect_port(case_port, OUTCOME_ABORTED, 0);
    check_outcomes("ABORT during a tap set");
    wait_clk(300);
    if (!tap_valid)
      fail("the tap word on offer was withdrawn after ABORT");
    if (tap_last)
      fail("tap_last on the word left on offer after ABORT");
    words = tap_words[case_port];
    tap_hold = 1'b0;
    wait_clk(1000);
    taken = tap_words[case_port] - words;
    if (taken != 1)
      fail($sformatf("%0d tap words taken after ABORT, expected only the one on offer", taken));
    if (adopted[case_port] != adopted_before)
      fail("a set cut by ABORT was adopted");
    clear_events();

    // abort during the correlation, the factorization and the back substitution. The
    // solve takes about the last 2,300 cycles before the first tap word, so each point
    // is set from the previous full job's cycles from the last capture word to that word.
    for (int phase = 0; phase < 3; phase++) begin
      run_case(abort_case, 0, 1);
      job_cycles = first_tap_cycle - last_capture_cycle;
      delay = phase == 0 ? 2000 : phase == 1 ? int'(job_cycles) - 1600 : int'(job_cycles) - 350;
      load_case(abort_case);
      program_case();
      arm_case();
      expect_set[case_port] = 1'b0;
      words = tap_words[case_port];
      start_job();
      queue_job(0);
      while (last_capture_cycle == 0)
        @(posedge clk);
      wait_clk(delay);
      note($sformatf("ABORT %0d cycles after the last capture word of %s", delay, case_name));
      write_register(ADDR_COMMAND, COMMAND_ABORT);
      wait_idle(40, idle);
      if (!idle)
        fail("BUSY after ABORT during the solve");
      check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "ABORT during the solve");
      expect_port(case_port, OUTCOME_ABORTED, 0);
      check_outcomes("ABORT during the solve");
      if (tap_words[case_port] != words)
        fail("tap words sent after ABORT during the solve");
      clear_events();
    end

    run_case(abort_case, 1, 1);
    run_case(short_case, 1, 1);
    run_case(stall_cases[1], 1, 1);

    // abort as the job ends
    load_case(abort_case);
    program_case();
    arm_case();
    start_job();
    queue_job(0);
    wait_for_set(62);
    tap_hold = 1'b1;
    wait_clk(3);
    cut_allowed = 1'b1;
    fork
      write_register(ADDR_COMMAND, COMMAND_ABORT);
      begin
        #(0.002 * random_below(8000));
        tap_hold = 1'b0;
      end
    join
    wait_clk(200);
    settle();
    read_register(ADDR_PORT_STATUS + 8'(case_port), status);
    read_register(ADDR_EVENTS, events);
    note($sformatf("ABORT as the job ends: PORT_STATUS%0d 0x%08h, EVENTS 0x%02h, %0d sets adopted", case_port, status, events, adopted[case_port] - adopted_before));
    if (!(events & EVENT_ABORTED))
      fail($sformatf("EVENTS 0x%02h without ABORTED after ABORT as the job ended", events));
    if (status[1:0] == 2'(OUTCOME_SENT) && (!(events & EVENT_JOB_DONE) || adopted[case_port] != adopted_before + 1))
      fail("OUTCOME 1 without JOB_DONE and an adopted set");
    if (!(status[1:0] inside {2'(OUTCOME_SENT), 2'(OUTCOME_ABORTED)}))
      fail($sformatf("PORT_STATUS%0d 0x%08h after ABORT as the job ended", case_port, status));
    if (((events & EVENT_TAPS_CLIPPED) != 0) != (status[1:0] == 2'(OUTCOME_SENT) && case_clipped > 0))
      fail($sformatf("EVENTS 0x%02h with PORT_STATUS%0d 0x%08h after ABORT as the job ended", events, case_port, status));
    expect_port(case_port, int'(status[1:0]), case_clipped);
    expect_set[case_port] = 1'b0;
    clear_events();
    wait_idle(20, idle);
    if (!idle)
      fail("BUSY after ABORT as the job ended");
    check_outcomes("after the aborts");
  endtask

  // stall the sink with a word on offer, since the set may have gaps
  task automatic hold_tap_word();
    for (int attempt = 0; attempt < 200; attempt++) begin
      tap_hold = 1'b1;
      wait_clk(3);
      #0.2;
      if (tap_valid)
        return;
      tap_hold = 1'b0;
      wait_clk(1 + random_below(3));
    end
    fail("no tap word on offer in the middle of a set");
  endtask

  // resets in mid-traffic
  task automatic wait_both_links();
    int tries;
    tries = 0;
    forever begin
      between_clk_edges();
      tries++;
      if (cap_valid && tap_valid && ((cap_ready && tap_ready) || tries > 200))
        break;
    end
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] events;
    bit idle;
    bit seen;
    int words;
    int taken;
    int errors_before;
    int clip_port;
    int other_port;

    check_fields();
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);

    // a clipped-tap count on another port, which the core reset must keep and the
    // register port reset must clear
    run_case(clip_cases[2], 0, 1);
    clip_port = case_port;
    feeder_on = 1'b1;
    tap_mode = 1;
    tap_stall_permille = 400;
    capture_gap_permille = 50;

    // core reset alone in the middle of both links
    load_case(short_case);
    feeder_avoid = 4'(1 << case_port);
    program_case();
    arm_case();
    start_job();
    queue_job(0);
    wait_for_set(10);
    wait_both_links();
    note("rst_n asserted in the middle of both links");
    pulse_reset(1'b1, 1'b0, 32.0);
    wait_clk(3);
    settle();
    check_register(ADDR_STATUS, STATUS_BUSY | STATUS_START_PENDING | STATUS_ABORT_PENDING, 32'h0, "STATUS after the core reset");
    read_register(ADDR_EVENTS, events);
    if ((events & (EVENT_CORE_RESET | EVENT_ABORTED | EVENT_JOB_IRQ)) != (EVENT_CORE_RESET | EVENT_ABORTED))
      fail($sformatf("EVENTS 0x%02h after a core reset during a job", events));
    expect_port(case_port, OUTCOME_ABORTED, 0);
    check_outcomes("core reset during a job");
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, "SOLVE_CYCLES after the core reset");
    feeder_on = 1'b0;
    drain_capture();
    check_frame_errors("FRAME_ERRORS after the core reset");
    note($sformatf("FRAME_ERRORS %0d after the cut block", frame_errors));
    if (adopted[case_port] != adopted_before)
      fail("a set cut by a core reset was adopted");
    clear_events();

    // long core reset, with START refused and a word in the first cycle after it
    capture_enable = 1'b0;
    capture_gap_permille = 0;
    queue_random_block(1, 256, 256, 0, 0);
    queue_random_block(1, 10, 10, 0, 0);
    between_clk_edges();
    avoid_edges();
    rst_n = 1'b0;
    #200.0;
    check_register(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS.CORE_RESET during a core reset");
    write_register(ADDR_COMMAND, COMMAND_START);
    check_register(ADDR_STATUS, STATUS_BUSY | STATUS_START_REJECTED, STATUS_START_REJECTED, "START while the core is in reset");
    check_register(ADDR_EVENTS, EVENT_START_REJECTED | EVENT_CORE_RESET, EVENT_START_REJECTED | EVENT_CORE_RESET, "EVENTS during a core reset");
    between_clk_edges();
    avoid_edges();
    rst_n = 1'b1;
    @(posedge clk);
    #0.2;
    capture_enable = 1'b1;
    @(posedge clk);
    #0.2;
    if (!cap_valid)
      fail("bench: no capture word offered in the first cycle after the core reset");
    drain_capture();
    check_frame_errors("a block offered in the first cycle after the core reset");
    if (frame_errors != 1)
      fail($sformatf("the reference counts %0d framing errors, expected 1", frame_errors));
    clear_events();
    check_register(ADDR_STATUS, 32'h1F, 32'h0, "STATUS after the long core reset");
    check_outcomes("after the long core reset");

    // register port reset alone during a tap set
    feeder_on = 1'b1;
    program_case();
    arm_case();
    start_job();
    queue_job(0);
    wait_for_set(12);
    hold_tap_word();
    between_mgmt_edges();
    note("mgmt_rst_n asserted during a tap set");
    pulse_reset(1'b0, 1'b1, 32.0);
    @(posedge mgmt_clk);
    #0.5;
    check_register(ADDR_PORT_STATUS + 8'(clip_port), 32'hFFFF_FFFF, 32'h0, "PORT_STATUS read raised in the first cycle after mgmt_rst_n");
    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after mgmt_rst_n");
    check_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after mgmt_rst_n");
    check_register(ADDR_RIDGE, 32'hFFFF_FFFF, 32'h0, "RIDGE after mgmt_rst_n");
    check_register(ADDR_PIVOT_FLOOR, 32'hFFFF_FFFF, 32'h0, "PIVOT_FLOOR after mgmt_rst_n");
    check_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after mgmt_rst_n");
    check_register(ADDR_LANES, 32'hFFFF_FFFF, 32'(LANES_RESET), "LANES after mgmt_rst_n");
    check_register(ADDR_EVENTS, ~EVENT_ABORTED, 32'h0, "EVENTS after mgmt_rst_n");
    wait_idle(40, idle);
    if (!idle)
      fail("BUSY after mgmt_rst_n during a tap set");
    for (int port = 0; port < 4; port++) begin
      read_register(ADDR_PORT_STATUS + 8'(port), value);
      if (port != case_port && value != 32'h0)
        fail($sformatf("PORT_STATUS%0d 0x%08h after mgmt_rst_n", port, value));
      if (port == case_port && !(value inside {32'h0, 32'h3}))
        fail($sformatf("PORT_STATUS%0d 0x%08h after mgmt_rst_n aborted its job", port, value));
      expect_port(port, int'(value[1:0]), 0);
    end
    wait_clk(500);
    if (!tap_valid)
      fail("the tap word on offer was withdrawn after mgmt_rst_n");
    words = tap_words[case_port];
    tap_hold = 1'b0;
    wait_clk(1000);
    taken = tap_words[case_port] - words;
    if (taken != 1)
      fail($sformatf("%0d tap words taken after mgmt_rst_n, expected only the one on offer", taken));
    if (adopted[case_port] != adopted_before)
      fail("a set cut by mgmt_rst_n was adopted");
    clear_events();
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);

    // both resets during a tap set, a read raised while they are asserted, with a
    // clipped-tap count on another port
    feeder_avoid = 4'(1 << case_port) | 4'(1 << clip_port);
    run_case(clip_cases[2], 0, 1);
    load_case(short_case);
    program_case();
    arm_case();
    start_job();
    queue_job(0);
    wait_for_set(30);
    wait_both_links();
    note("both resets asserted in the middle of both links");
    fork
      pulse_reset(1'b1, 1'b1, 32.0);
      begin
        #10.0;
        check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "read raised during both resets");
      end
    join
    feeder_on = 1'b0;
    drain_capture();
    settle();
    for (int port = 0; port < 4; port++)
      expect_port(port, OUTCOME_NONE, 0);
    check_defaults("after both resets");
    note($sformatf("the block cut by both resets counts %0d framing errors", frame_errors));
    if (adopted[case_port] != adopted_before)
      fail("a set cut by both resets was adopted");

    // both resets while idle, then an access in the first cycle of each domain
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    run_case(clip_cases[3], 0, 1);
    clip_port = case_port;
    capture_enable = 1'b0;
    capture_gap_permille = 0;
    queue_random_block(3, 256, 256, 0, 0);
    queue_random_block(3, 7, 7, 0, 0);
    between_clk_edges();
    pulse_reset(1'b1, 1'b1, 32.0);
    fork
      begin
        @(posedge clk);
        #0.2;
        capture_enable = 1'b1;
        @(posedge clk);
        #0.2;
        if (!cap_valid)
          fail("bench: no capture word offered in the first cycle after both resets");
      end
      begin
        @(posedge mgmt_clk);
        #0.5;
        check_register(ADDR_PORT_STATUS + 8'(clip_port), 32'hFFFF_FFFF, 32'h0, "PORT_STATUS read raised in the first cycle after both resets");
        check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after both resets");
      end
    join
    for (int port = 0; port < 4; port++)
      expect_port(port, OUTCOME_NONE, 0);
    drain_capture();
    check_frame_errors("a block offered in the first cycle after both resets");
    if (frame_errors != 1)
      fail($sformatf("the reference counts %0d framing errors, expected 1", frame_errors));
    clear_events();

    // clipped jobs on two ports, then a core reset in the middle of the solve of a
    // job on the first. The solve runs from about 5,000 to 7,250 cycles after the
    // last capture word. The status snapshot still holds the other port's count, which
    // the reset port must not take.
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    load_case(short_case);
    run_case(abort_case, 0, 1, case_port);
    run_case(clip_cases[2], 0, 1);
    other_port = case_port;
    load_case(short_case);
    program_case();
    arm_case();
    expect_set[case_port] = 1'b0;
    words = tap_words[case_port];
    start_job();
    queue_job(0);
    while (last_capture_cycle == 0)
      @(posedge clk);
    wait_clk(6000);
    note("rst_n asserted in the middle of the solve");
    between_clk_edges();
    pulse_reset(1'b1, 1'b0, 32.0);
    @(posedge mgmt_clk);
    #0.5;
    check_register(ADDR_PORT_STATUS + 8'(other_port), 32'hFFFF_FFFF, port_result(other_port),
                   "PORT_STATUS of the other port read in the first cycle after rst_n");
    wait_clk(3000);
    settle();
    check_register(ADDR_STATUS, 32'h1F, 32'h0, "STATUS after a core reset during the solve");
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, "SOLVE_CYCLES after a core reset during the solve");
    check_register(ADDR_EVENTS, EVENT_JOB_IRQ, EVENT_ABORTED, "EVENTS after a core reset during the solve");
    if (tap_words[case_port] != words)
      fail("tap words sent after a core reset during the solve");
    check_register(ADDR_PORT_STATUS + 8'(case_port), 32'hFFFF_FFFF, 32'(OUTCOME_ABORTED), "PORT_STATUS of the port whose job the core reset ended");
    expect_port(case_port, OUTCOME_ABORTED, 0);
    check_outcomes("core reset during the solve");
    clear_events();

    tap_mode = 1;
    tap_stall_permille = 50;
    run_case(short_case, 1, 1);
    check_frame_errors("after the reset run");

    // core reset in test mode, where rst_n drives the internal reset directly
    between_clk_edges();
    test_mode = 1'b1;
    wait_clk(2);
    note("rst_n asserted in test mode");
    between_clk_edges();
    rst_n = 1'b0;
    #0.05;
    if (cap_ready || tap_valid)
      fail("cap_ready or tap_valid is 1 while rst_n is low in test mode");
    #32.0;
    avoid_edges();
    rst_n = 1'b1;
    wait_clk(4);
    between_clk_edges();
    test_mode = 1'b0;
    settle();
    check_register(ADDR_STATUS, 32'h1F, 32'h0, "STATUS after a core reset in test mode");
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, "SOLVE_CYCLES after a core reset in test mode");
    check_register(ADDR_EVENTS, EVENT_CORE_RESET | EVENT_JOB_IRQ, EVENT_CORE_RESET, "EVENTS after a core reset in test mode");
    check_frame_errors("FRAME_ERRORS after a core reset in test mode");
    clear_events();
    run_case(short_case, 0, 1);
  endtask

  // resets swept over the clock domain crossings
  int sweep_outcomes [3][4];

  task automatic recover(input int kind, input bit abort_allowed, input string what);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] value;
    bit idle;
    wait_mgmt(4);
    settle();
    wait_idle(12, idle);
    if (!idle) begin
      if (!abort_allowed)
        fail({what, ": BUSY stays 1 with no job possible"});
      write_register(ADDR_COMMAND, COMMAND_ABORT);
      wait_idle(20, idle);
      if (!idle)
        fail({what, ": BUSY stays 1 after ABORT"});
      sweep_outcomes[kind][3]++;
    end
    read_register(ADDR_EVENTS, events);
    if (kind == 0 && !(events & EVENT_CORE_RESET))
      fail($sformatf("%s: EVENTS 0x%02h without CORE_RESET", what, events));
    if (events & (EVENT_JOB_DONE | EVENT_PIVOT_FAIL | EVENT_TAPS_CLIPPED))
      fail($sformatf("%s: EVENTS 0x%02h shows a job end", what, events));
    if (events & EVENT_ABORTED)
      sweep_outcomes[kind][0]++;
    else if (events & EVENT_START_REJECTED)
      sweep_outcomes[kind][1]++;
    else
      sweep_outcomes[kind][2]++;
    clear_events();
    check_register(ADDR_STATUS, 32'h1F, 32'h0, {what, ", STATUS"});
  endtask

  task automatic prove_start(input string what);
    logic [31:0] status;
    bit idle;
    write_register(ADDR_CONFIG, config_word(case_port, 1));
    start_job();
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    wait_idle(20, idle);
    if (!idle)
      fail({what, ": BUSY after the recovery job was aborted"});
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, {what, ", recovery job aborted"});
    check_register(ADDR_PORT_STATUS + 8'(case_port), PORT_STATUS_RESULT, 32'(OUTCOME_ABORTED), {what, ", recovery job outcome"});
    clear_events();
  endtask

  task automatic test_sweep();
    realtime delay;
    logic [31:0] count_after_reset;
    logic [31:0] value;
    string what;
    int points;
    points = 80;
    load_case(short_case);
    capture_gap_permille = 0;

    // assertion swept over a START handshake
    for (int kind = 0; kind < 3; kind++)
      for (int point = 0; point < points; point++) begin
        delay = 8.001 + 0.598 * point;
        what = $sformatf("%s reset %0.3f ns into a START", kind == 0 ? "core" : kind == 1 ? "mgmt" : "both", delay);
        write_register(ADDR_CONFIG, config_word(case_port, 1));
        @(posedge mgmt_clk);
        fork
          write_register(ADDR_COMMAND, COMMAND_START);
          begin
            #(delay);
            pulse_reset(kind != 1, kind != 0, 32.0);
          end
        join
        recover(kind, kind != 0, what);
        prove_start(what);
      end
    for (int kind = 0; kind < 3; kind++)
      note($sformatf("START sweep, %s reset: %0d aborted, %0d rejected, %0d neither, %0d needed ABORT",
                     kind == 0 ? "core" : kind == 1 ? "mgmt" : "both",
                     sweep_outcomes[kind][0], sweep_outcomes[kind][1], sweep_outcomes[kind][2], sweep_outcomes[kind][3]));

    // assertion swept over a FRAME_ERRORS update
    for (int kind = 0; kind < 3; kind++)
      for (int point = 0; point < points; point++) begin
        delay = 0.102 + 0.554 * point;
        what = $sformatf("%s reset %0.3f ns after a framing error", kind == 0 ? "core" : kind == 1 ? "mgmt" : "both", delay);
        queue_random_block(2, 8, 8, 0, 0);
        do
          @(posedge clk);
        while (!(cap_valid && cap_ready && cap_last));
        #(delay);
        pulse_reset(kind != 1, kind != 0, 32.0);
        wait_mgmt(4);
        settle();
        read_register(ADDR_FRAME_ERRORS, count_after_reset);
        if (kind != 1 && count_after_reset != 0)
          fail($sformatf("%s: FRAME_ERRORS %0d after a core reset", what, count_after_reset));
        if (kind == 1 && count_after_reset != 32'(frame_errors) && count_after_reset != 0)
          fail($sformatf("%s: FRAME_ERRORS %0d, the reference counts %0d", what, count_after_reset, frame_errors));
        clear_events();
        queue_random_block(1, 5, 5, 0, 0);
        drain_capture();
        settle();
        check_register(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF, count_after_reset + 1, {what, ", next framing error"});
        check_register(ADDR_EVENTS, EVENT_FRAME_ERROR, EVENT_FRAME_ERROR, {what, ", FRAME_ERROR event"});
        clear_events();
      end
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    for (int port = 0; port < 4; port++)
      expect_port(port, OUTCOME_NONE, 0);
    run_case(short_case, 0, 1);
  endtask

  // main
  initial begin
    realtime first_reset;
    realtime limit;
    logic [31:0] lanes_read;
    $timeformat(-9, 3, " ns", 12);
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    cap_valid = 1'b0;
    cap_data = 64'h0;
    cap_port = 2'b00;
    cap_last = 1'b0;
    cap_mark = 1'b0;
    tap_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    errors = 0;
    cycle = 0;
    lanes = LANES_RESET;
    capture_enable = 1'b1;
    capture_offering = 1'b0;
    capture_gap_permille = 0;
    capture_pause_permille = 0;
    capture_pause = 0;
    feeder_on = 1'b0;
    feeder_avoid = 4'h0;
    tap_mode = 0;
    tap_stall_permille = 0;
    tap_hold = 1'b0;
    tap_pause = 0;
    tap_phase = 0;
    tap_mode_now = 0;
    sink_active = 1'b0;
    set_starts = 0;
    starts_at_arm = 0;
    sink_index = 0;
    sink_port = 0;
    sink_ok = 1'b0;
    first_tap_wanted = 1'b0;
    first_tap_cycle = 0;
    last_capture_cycle = 0;
    capture_handshakes = 0;
    tap_held = 1'b0;
    frame_errors = 0;
    frame_open = 1'b0;
    frame_bad = 1'b0;
    frame_count = 0;
    frame_port = 0;
    core_sync = 2'b11;
    mgmt_sync = 3'b111;
    checking = 1'b0;
    ack_before = 1'b0;
    ack_count = 0;
    irq_seen = 1'b0;
    register_busy = 1'b0;
    release_time = -1.0;
    request_valid = 1'b0;
    request_done = 1'b0;
    waited = 0;
    mgmt_resets = 0;
    resets_at_request = 0;
    cut_allowed = 1'b0;
    solve_max = 0;
    for (int port = 0; port < 4; port++) begin
      expect_set[port] = 1'b0;
      adopted[port] = 0;
      tap_words[port] = 0;
      expect_port(port, OUTCOME_NONE, 0);
      for (int kind = 0; kind < 3; kind++)
        sweep_outcomes[kind][port] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    clk_half = period_ns / 2.0;
    mgmt_phase = 1.001 + 0.002 * random_below(1900);
    note($sformatf("test %s, seed %0d, clk %0.3f ns, mgmt_clk phase %0.3f ns", test_name, seed, period_ns, mgmt_phase));

    // clocks
    clk = 1'b0;
    mgmt_clk = 1'b0;
    fork
      forever #(clk_half) clk = ~clk;
      begin
        #(mgmt_phase);
        forever begin
          mgmt_clk = 1'b1;
          #4.0;
          mgmt_clk = 1'b0;
          #4.0;
        end
      end
      register_master();
    join_none

    limit = test_name == "sweep" || test_name == "saturation" ? 400_000.0 : 300_000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit));
        finish_run();
      end
    join_none

    // both resets from the start state, at the minimum length in the reset runs
    first_reset = test_name == "resets" || test_name == "sweep" ? 32.0 : 40.0;
    #(first_reset);
    avoid_edges();
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    checking = 1'b1;
    wait_mgmt(3);
    settle();

    if (test_name == "resets")
      check_defaults("after power-up reset");
    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_register(ADDR_LANES, lanes_read);
    lanes = int'(lanes_read);
    if (lanes < 1 || lanes > 16) begin
      fail($sformatf("LANES reads %0d", lanes));
      lanes = LANES_RESET;
    end
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "framing": test_framing();
      "pivot": test_pivot();
      "saturation": test_saturation();
      "config": test_config();
      "abort": test_abort();
      "resets": test_resets();
      "sweep": test_sweep();
      default: fail({"unknown test ", test_name});
    endcase

    wait_clk(200);
    if (sink_active && !cut_allowed)
      fail($sformatf("a tap set of port %0d is unfinished at the end", sink_port));
    if (capture_queue.size() != 0)
      fail($sformatf("%0d capture words never taken", capture_queue.size()));
    note($sformatf("%0d capture words and %0d tap words taken, %0d register accesses, %0d cycles",
                   capture_handshakes, tap_words[0] + tap_words[1] + tap_words[2] + tap_words[3], ack_count, cycle));
    finish_run();
  end

endmodule
