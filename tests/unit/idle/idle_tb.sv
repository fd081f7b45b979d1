`timescale 1ns/1ps

module idle_tb;

  // every gate is closed after this many idle clk cycles, the length of the quiet idle stretch
  localparam int GATE_CYCLES = 2000;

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
  localparam int LANES_VALUE = 8;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_ABORT = 32'h2;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_START_PENDING = 32'h02;
  localparam logic [31:0] STATUS_ABORT_PENDING = 32'h04;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h08;
  localparam logic [31:0] STATUS_START_REJECTED = 32'h10;
  localparam logic [31:0] STATUS_FLAGS = 32'h1F;

  localparam logic [31:0] EVENT_JOB_DONE = 32'h01;
  localparam logic [31:0] EVENT_PIVOT_FAIL = 32'h02;
  localparam logic [31:0] EVENT_ABORTED = 32'h04;
  localparam logic [31:0] EVENT_START_REJECTED = 32'h08;
  localparam logic [31:0] EVENT_FRAME_ERROR = 32'h10;
  localparam logic [31:0] EVENT_CORE_RESET = 32'h20;
  localparam logic [31:0] EVENT_TAPS_CLIPPED = 32'h40;
  localparam logic [31:0] EVENT_ALL = 32'h7F;
  localparam logic [31:0] EVENT_JOB_END = 32'h07;
  localparam logic [31:0] EVENT_JOB_IRQ = 32'h47;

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

  // pin changes keep 30 ps away from the edges of both clocks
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

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_mgmt(input int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  // status snapshots are at most 100 ns old
  task automatic settle();
    #150.0;
  endtask

  // resets
  bit cut_allowed;
  int mgmt_resets;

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
  capture_word_t next_word;
  bit capture_enable;
  bit capture_offering;
  bit cap_mark;
  int capture_gap_permille;

  always @(posedge clk) begin
    if (cap_valid && cap_ready)
      capture_offering = 1'b0;
    if (!capture_offering && capture_enable && capture_queue.size() > 0 && random_below(1000) >= capture_gap_permille) begin
      next_word = capture_queue.pop_front();
      cap_data <= next_word.data;
      cap_port <= next_word.port;
      cap_last <= next_word.last;
      cap_mark <= next_word.mark;
      capture_offering = 1'b1;
    end
    cap_valid <= capture_offering;
    if (!capture_offering) begin
      cap_data <= random_samples();
      cap_port <= 2'(random_below(4));
      cap_last <= 1'(random_below(2));
      cap_mark <= 1'b0;
    end
  end

  function automatic void queue_word(input logic [63:0] data, input int port, input bit last, input bit mark);
    capture_queue.push_back({data, 2'(port), last, mark});
  endfunction

  function automatic void queue_random_block(input int port, input int length, input int last_at, input int change_at, input int other_port);
    for (int n = 1; n <= length; n++)
      queue_word(random_samples(), change_at > 0 && n >= change_at ? other_port : port, n == last_at, 1'b0);
  endfunction

  task automatic drain_capture();
    while (capture_queue.size() != 0 || capture_offering)
      @(posedge clk);
  endtask

  // tap sink: sink_ready sets the pattern, and hold_index stops it with that word of a set on offer
  bit sink_ready;
  int tap_stall_permille;
  int hold_index;
  int offered_index;

  always @(posedge clk)
    sink_ready <= tap_stall_permille == 0 || random_below(1000) >= tap_stall_permille;

  always_comb begin
    if (!tap_valid)
      offered_index = -1;
    else if (tap_data[28])
      offered_index = 0;
    else
      offered_index = sink_active ? sink_index + 1 : -1;
    tap_ready = sink_ready && !(hold_index >= 0 && offered_index == hold_index);
  end

  // reference sink
  logic [31:0] expected_taps [4][64];
  bit expect_set [4];
  int adopted [4];
  int tap_words [4];
  bit sink_active;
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
    tap_words[port]++;
    if (data[31:29] != 3'b000)
      fail($sformatf("tap word 0x%08h has bits [31:29] set", data));
    if (data[28]) begin
      if (sink_active && !cut_allowed)
        fail($sformatf("tap set of port %0d restarted at word %0d without an abort or reset", sink_port, sink_index));
      sink_active = 1'b1;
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
    end else if (data != expected_taps[port][sink_index]) begin
      fail($sformatf("port %0d tap word %0d is 0x%08h, expected 0x%08h", port, sink_index, data, expected_taps[port][sink_index]));
      sink_ok = 1'b0;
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

  // framing reference
  int frame_errors;
  bit frame_open;
  bit frame_bad;
  int frame_count;
  int frame_port;
  longint last_capture_cycle;
  int capture_handshakes;
  event marked_word_taken;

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

  // clk domain monitor; the synchronizer puts the core reset in effect from the third
  // rising edge after rst_n falls to the second after it rises
  logic [1:0] core_sync;
  bit checking;
  event tap_last_taken;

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
      if (cap_mark) begin
        last_capture_cycle = cycle;
        -> marked_word_taken;
      end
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
    if (tap_valid && tap_ready && checking) begin
      take_tap_word(tap_data, tap_port, tap_last);
      if (tap_last)
        -> tap_last_taken;
    end
    tap_held = tap_valid && !tap_ready && rst_n;
    held_data = tap_data;
    held_port = tap_port;
    held_last = tap_last;

    core_sync = {core_sync[0], rst_n};
  end

  // register port monitor; core_view models the two mgmt_clk flip-flops through which the
  // register port sees the core reset, and core_view_seen the cycle after
  logic [2:0] mgmt_sync;
  bit ack_before;
  int ack_count;
  logic [1:0] core_view;
  bit core_view_seen;
  int aborts_at_reset;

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
    if (checking && core_view[1] && !core_view_seen && reg_req && !reg_ack && reg_write && reg_addr == ADDR_COMMAND && reg_wdata[1])
      aborts_at_reset++;
    ack_before = reg_ack;
    mgmt_sync = {mgmt_sync[1:0], mgmt_rst_n};
    core_view_seen = core_view[1];
    core_view = {core_view[0], !core_sync[1]};
  end

  // register master; it drives 100 ps after the mgmt_clk edge, because Verilator commits a
  // nonblocking assignment from a resumed initial process before the design samples that edge
  bit register_busy;
  bit request_valid;
  bit request_done;
  bit request_write;
  logic [7:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_rdata;
  realtime release_time;
  int waited;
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

  task automatic wait_irq(input int limit, output bit seen);
    seen = 1'b0;
    for (int count = 0; count < limit && !seen; count++) begin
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

  task automatic wait_core_out_of_reset(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      read_register(ADDR_STATUS, status);
      if (!(status & STATUS_CORE_RESET))
        return;
    end
    fail({what, ": STATUS.CORE_RESET stays 1"});
  endtask

  task automatic clear_events();
    write_register(ADDR_EVENTS, EVENT_ALL);
  endtask

  // cases
  logic [31:0] case_config [0:7];
  logic [63:0] case_words [0:4095];
  logic [31:0] case_taps [0:63];
  logic [31:0] case_clip_file [0:0];
  int port_outcome [4];
  int port_clipped [4];
  int lanes;

  typedef struct {
    string name;
    int port;
    int blocks;
    logic [31:0] ridge;
    logic [31:0] floor;
    int outcome;
    int column;
    int clipped;
    int adopted_before;
    int words_before;
  } job_t;

  job_t job;
  longint job_cycles;

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name};
    $readmemh({path, ".cfg.hex"}, case_config);
    $readmemh({path, ".cap.hex"}, case_words);
    $readmemh({path, ".taps.hex"}, case_taps);
    case_clip_file[0] = 32'hFFFF_FFFF;
    $readmemh({path, ".clipped.hex"}, case_clip_file);
    job.name = name;
    job.port = int'(case_config[0]);
    job.blocks = int'(case_config[1]);
    job.ridge = case_config[2];
    job.floor = case_config[3];
    job.outcome = case_config[4] == 0 ? OUTCOME_SENT : OUTCOME_PIVOT;
    job.column = int'(case_config[5]);
    job.clipped = int'(case_clip_file[0]);
    if (job.port > 3 || job.blocks < 1 || job.blocks > 16 || case_config[6] != 32'(job.blocks * 256))
      fail($sformatf("case %s has an unusable configuration", name));
    if (case_clip_file[0] > 32'd128 || (job.outcome != OUTCOME_SENT && job.clipped != 0))
      fail($sformatf("case %s has an unusable clipped-tap count", name));
  endtask

  function automatic logic [31:0] config_word(input int port, input int blocks);
    return {24'h0, 4'(blocks - 1), 2'b00, 2'(port)};
  endfunction

  function automatic void expect_port(input int port, input int outcome, input int clipped);
    port_outcome[port] = outcome;
    port_clipped[port] = outcome == OUTCOME_SENT ? clipped : 0;
  endfunction

  function automatic logic [31:0] port_result(input int port);
    return 32'(port_outcome[port]) | 32'(port_clipped[port]) << 16;
  endfunction

  task automatic program_job();
    write_register(ADDR_CONFIG, config_word(job.port, job.blocks));
    write_register(ADDR_RIDGE, job.ridge);
    write_register(ADDR_PIVOT_FLOOR, job.floor);
  endtask

  task automatic arm_job();
    for (int k = 0; k < 64; k++)
      expected_taps[job.port][k] = case_taps[k] | (k == 0 ? TAP_FIRST : 32'h0);
    expect_set[job.port] = job.outcome == OUTCOME_SENT;
    job.adopted_before = adopted[job.port];
    job.words_before = tap_words[job.port];
    first_tap_wanted = 1'b1;
    first_tap_cycle = 0;
    last_capture_cycle = 0;
  endtask

  // START, then wait until the core has taken it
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
    if (!status[0] || (status & STATUS_START_PENDING))
      fail($sformatf("STATUS 0x%08h: BUSY is 0 after the core took START for %s", status, job.name));
    if (status[9:8] != 2'(job.port))
      fail($sformatf("STATUS 0x%08h: JOB_PORT is not %0d", status, job.port));
  endtask

  function automatic void queue_case_block(input int block);
    for (int n = 0; n < 256; n++)
      queue_word(case_words[block * 256 + n], job.port, n == 255, block == job.blocks - 1 && n == 255);
  endfunction

  function automatic void queue_job_blocks(input int others);
    for (int block = 0; block < job.blocks; block++) begin
      for (int extra = random_below(others + 1); extra > 0; extra--)
        queue_random_block((job.port + 1 + random_below(3)) % 4, 256, 256, 0, 0);
      queue_case_block(block);
    end
  endfunction

  task automatic launch_job(input string name, input int others);
    load_case(name);
    program_job();
    arm_job();
    start_job();
    queue_job_blocks(others);
  endtask

  task automatic await_job_end();
    bit seen;
    int limit;
    limit = job.blocks * 1500 + 2000;
    wait_irq(limit, seen);
    if (!seen)
      fail($sformatf("job %s did not end within %0d mgmt_clk cycles", job.name, limit));
  endtask

  // results of a job that has ended; next_running when the next job has started already
  task automatic check_job_end(input job_t ended, input bit next_running);
    logic [31:0] events;
    logic [31:0] value;
    logic [31:0] want;
    int clipped;
    read_register(ADDR_EVENTS, events);
    clipped = ended.outcome == OUTCOME_SENT ? ended.clipped : 0;
    want = ended.outcome == OUTCOME_SENT ? EVENT_JOB_DONE : EVENT_PIVOT_FAIL;
    if (clipped > 0)
      want |= EVENT_TAPS_CLIPPED;
    if ((events & EVENT_JOB_IRQ) != want)
      fail($sformatf("job %s: EVENTS 0x%02h, expected 0x%02h in bits 6 and [2:0]", ended.name, events, want));
    write_register(ADDR_EVENTS, EVENT_JOB_IRQ);

    read_register(ADDR_PORT_STATUS + 8'(ended.port), value);
    if (value[1:0] != 2'(ended.outcome))
      fail($sformatf("job %s: PORT_STATUS%0d 0x%08h, OUTCOME expected %0d", ended.name, ended.port, value, ended.outcome));
    if (ended.outcome == OUTCOME_PIVOT && value[8:4] != 5'(ended.column))
      fail($sformatf("job %s: FAIL_COLUMN %0d, expected %0d", ended.name, value[8:4], ended.column));
    if (value[23:16] != 8'(clipped))
      fail($sformatf("job %s: PORT_STATUS%0d 0x%08h, CLIPPED expected %0d", ended.name, ended.port, value, clipped));
    expect_port(ended.port, ended.outcome, clipped);

    if (!next_running) begin
      read_register(ADDR_STATUS, value);
      if ((value & STATUS_FLAGS) || value[9:8] != 2'(ended.port))
        fail($sformatf("job %s: STATUS 0x%08h after the job", ended.name, value));
      read_register(ADDR_SOLVE_CYCLES, value);
      if (value == 0 || value * lanes > 2500 * 8)
        fail($sformatf("job %s: SOLVE_CYCLES %0d", ended.name, value));
      note($sformatf("job %s on port %0d ended with OUTCOME %0d, SOLVE_CYCLES %0d", ended.name, ended.port, ended.outcome, value));
    end else
      note($sformatf("job %s on port %0d ended with OUTCOME %0d", ended.name, ended.port, ended.outcome));

    if (ended.outcome == OUTCOME_SENT && adopted[ended.port] != ended.adopted_before + 1)
      fail($sformatf("job %s: the tap set of port %0d was not adopted", ended.name, ended.port));
    if (ended.outcome != OUTCOME_SENT && tap_words[ended.port] != ended.words_before)
      fail($sformatf("job %s: tap words sent after a pivot failure", ended.name));
  endtask

  task automatic finish_job();
    await_job_end();
    settle();
    check_job_end(job, 1'b0);
    if (first_tap_cycle > 0 && last_capture_cycle > 0)
      job_cycles = first_tap_cycle - last_capture_cycle;
  endtask

  task automatic run_job(input string name, input int others = 0);
    launch_job(name, others);
    finish_job();
  endtask

  // a job that an abort or a reset will cut: no tap word may come
  task automatic launch_cut_job(input string name);
    load_case(name);
    program_job();
    arm_job();
    expect_set[job.port] = 1'b0;
    start_job();
    queue_job_blocks(0);
  endtask

  // a point in the factorization, from the previous full job's cycles from its last
  // capture word to its first tap word
  task automatic wait_into_solve();
    while (last_capture_cycle == 0)
      @(posedge clk);
    wait_clk(int'(job_cycles) - 1600);
    note($sformatf("%0d cycles after the last capture word of %s", job_cycles - 1600, job.name));
  endtask

  task automatic check_outcomes(input string what);
    for (int port = 0; port < 4; port++)
      check_register(ADDR_PORT_STATUS + 8'(port), 32'h00FF_0003, port_result(port), {what, ", PORT_STATUS OUTCOME and CLIPPED"});
  endtask

  task automatic check_frame_errors(input string what);
    settle();
    check_register(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF, 32'(frame_errors), what);
  endtask

  // nothing moves on any port while every gate closes
  task automatic quiet(input int cycles, input string what);
    int handshakes;
    int words;
    drain_capture();
    if (sink_active || tap_valid || register_busy)
      fail($sformatf("bench: %s does not start idle", what));
    handshakes = capture_handshakes;
    words = tap_words[0] + tap_words[1] + tap_words[2] + tap_words[3];
    wait_clk(cycles);
    if (capture_handshakes != handshakes || tap_words[0] + tap_words[1] + tap_words[2] + tap_words[3] != words || tap_valid)
      fail($sformatf("%s: a link moved while the block was idle", what));
  endtask

  // a core reset alone, then START in the first mgmt_clk cycle in which the register port
  // sees the core out of it
  task automatic launch_after_core_reset(input string name);
    load_case(name);
    program_job();
    arm_job();
    between_clk_edges();
    pulse_reset(1'b1, 1'b0, 32.0);
    wait_core_out_of_reset({"START after a core reset for ", name});
    start_job();
    queue_job_blocks(0);
  endtask

  // a capture block and a register read, both raised in the first cycle after a reset.
  // The block starts in the cycle after the second clk edge from the release of rst_n,
  // and the read is raised at the first mgmt_clk edge after the release, so it is pending
  // when the register port's own reset ends.
  task automatic access_after_reset(input bit core, input bit mgmt, input int block_port, input int block_length,
                                    input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    int gap;
    gap = capture_gap_permille;
    capture_enable = 1'b0;
    capture_gap_permille = 0;
    queue_random_block(block_port, block_length, block_length, 0, 0);
    between_clk_edges();
    pulse_reset(core, mgmt, 32.0);
    fork
      begin
        @(posedge clk);
        #0.2;
        capture_enable = 1'b1;
        @(posedge clk);
        #0.2;
        if (!cap_valid)
          fail({"bench: no capture word offered in the first cycle after ", what});
      end
      check_register(address, mask, value, {"read raised in the first cycle after ", what});
    join
    drain_capture();
    capture_gap_permille = gap;
  endtask

  // runs

  task automatic test_wake();
    // started as soon as both resets have ended
    run_job("white_port0", 1);

    // started after every gate has closed, on every port
    quiet(GATE_CYCLES, "idle before tiny_pulses");
    run_job("tiny_pulses", 1);
    quiet(GATE_CYCLES, "idle before graded_shift_3");
    run_job("graded_shift_3", 0);
    quiet(GATE_CYCLES, "idle before graded_shift_6");
    run_job("graded_shift_6", 1);
    quiet(GATE_CYCLES, "idle before white_port0");
    run_job("white_port0", 0);

    // a job that waits for each of its two blocks until every gate has closed, so that
    // the first capture word of each block wakes the correlation
    load_case("white_port2");
    program_job();
    arm_job();
    start_job();
    for (int block = 0; block < job.blocks; block++) begin
      wait_clk(GATE_CYCLES);
      note($sformatf("block %0d of %s offered after %0d cycles without a capture word", block, job.name, GATE_CYCLES));
      queue_case_block(block);
      drain_capture();
      if (block < job.blocks - 1)
        wait_clk(5500);
    end
    finish_job();

    // started in the first cycle in which the register port sees the core out of a reset
    launch_after_core_reset("graded_shift_1");
    finish_job();
    check_frame_errors("FRAME_ERRORS after the wake runs");
    check_outcomes("after the wake runs");
  endtask

  task automatic test_back_to_back();
    string names [$] = '{"white_port0", "tiny_pulses", "graded_shift_1", "fail_silent_pair0", "graded_shift_3", "tiny_impulses", "white_port0"};
    int delays [$] = '{0, 0, 1, 2, 0, 3, 5};
    job_t ended;
    logic [31:0] status;

    launch_job(names[0], 0);
    for (int index = 1; index < names.size(); index++) begin
      await_job_end();
      ended = job;

      // the next START as soon as BUSY has fallen, or a few mgmt_clk cycles later
      for (int poll = 0; poll < 40; poll++) begin
        read_register(ADDR_STATUS, status);
        if (!status[0])
          break;
      end
      if (status[0])
        fail($sformatf("BUSY stays 1 after job %s", ended.name));
      wait_mgmt(delays[index]);
      #(0.002 * random_below(3000));
      note($sformatf("START of %s %0d mgmt_clk cycles after BUSY fell", names[index], delays[index]));
      load_case(names[index]);
      program_job();
      arm_job();
      start_job();
      queue_job_blocks(index % 2);
      check_job_end(ended, 1'b1);
    end
    finish_job();
    check_frame_errors("FRAME_ERRORS after jobs back to back");
    check_outcomes("after jobs back to back");
  endtask

  task automatic test_registers();
    logic [31:0] solve_count;
    job_t previous;

    run_job("graded_shift_5", 1);
    read_register(ADDR_SOLVE_CYCLES, solve_count);
    previous = job;
    quiet(GATE_CYCLES, "idle before the register accesses");

    // reads while every gate is closed
    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID while idle");
    check_register(ADDR_LANES, 32'hFFFF_FFFF, 32'(LANES_VALUE), "LANES while idle");
    check_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'(previous.port) << 8, "STATUS while idle");
    check_register(ADDR_EVENTS, 32'hFFFF_FFFF, frame_errors > 0 ? EVENT_FRAME_ERROR : 32'h0, "EVENTS while idle");
    check_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, EVENT_JOB_IRQ, "IRQ_ENABLE while idle");
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, solve_count, "SOLVE_CYCLES while idle");
    check_register(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF, 32'(frame_errors), "FRAME_ERRORS while idle");
    check_register(ADDR_CONFIG, 32'hFFFF_FFFF, config_word(previous.port, previous.blocks), "CONFIG while idle");
    check_register(ADDR_RIDGE, 32'hFFFF_FFFF, previous.ridge, "RIDGE while idle");
    check_register(ADDR_PIVOT_FLOOR, 32'hFFFF_FFFF, previous.floor, "PIVOT_FLOOR while idle");
    check_register(ADDR_COMMAND, 32'hFFFF_FFFF, 32'h0, "COMMAND while idle");
    for (int port = 0; port < 4; port++)
      check_register(ADDR_PORT_STATUS + 8'(port), 32'hFFFF_FFFF, port_result(port), "PORT_STATUS while idle");
    check_register(8'h0B, 32'hFFFF_FFFF, 32'h0, "unmapped address while idle");
    check_register(8'hFF, 32'hFFFF_FFFF, 32'h0, "unmapped address while idle");

    // writes while every gate is closed: the next job's configuration, events and
    // read-only registers, then the same reads again
    load_case("tiny_impulses");
    write_register(ADDR_IRQ_ENABLE, EVENT_ALL);
    write_register(ADDR_COMMAND, 32'h0);
    write_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF);
    write_register(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_PORT_STATUS + 8'(previous.port), 32'hFFFF_FFFF);
    write_register(ADDR_EVENTS, EVENT_ALL);
    program_job();
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    if (reg_irq)
      fail("reg_irq is 1 while idle with no event");
    check_register(ADDR_CONFIG, 32'hFFFF_FFFF, config_word(job.port, job.blocks), "CONFIG written while idle");
    check_register(ADDR_RIDGE, 32'hFFFF_FFFF, job.ridge, "RIDGE written while idle");
    check_register(ADDR_PIVOT_FLOOR, 32'hFFFF_FFFF, job.floor, "PIVOT_FLOOR written while idle");
    check_register(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS cleared while idle");
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, solve_count, "SOLVE_CYCLES after a write while idle");
    check_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'(previous.port) << 8, "STATUS after a write while idle");
    check_outcomes("PORT_STATUS after writes while idle");

    // a second idle stretch, then the job that was configured while idle
    quiet(GATE_CYCLES, "idle after the register accesses");
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, solve_count, "SOLVE_CYCLES after a second idle stretch");
    check_frame_errors("FRAME_ERRORS after a second idle stretch");
    arm_job();
    start_job();
    queue_job_blocks(1);
    finish_job();
    check_outcomes("after the register run");
  endtask

  task automatic test_abort();
    bit seen;
    bit idle;
    int words;

    run_job("white_port0", 0);
    quiet(GATE_CYCLES, "idle before ABORT");

    // ABORT with no job while every gate is closed
    note("ABORT with no job while idle");
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    wait_idle(20, idle);
    if (!idle)
      fail("BUSY after ABORT with no job");
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "ABORT with no job while idle");
    check_register(ADDR_STATUS, STATUS_FLAGS, 32'h0, "STATUS after ABORT with no job");
    check_outcomes("ABORT with no job while idle");
    clear_events();
    run_job("graded_shift_5", 1);

    // ABORT in the factorization, and the next job straight after it
    launch_cut_job("tiny_pulses");
    wait_into_solve();
    note("ABORT in the factorization");
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    wait_idle(40, idle);
    if (!idle)
      fail("BUSY after ABORT in the factorization");
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "ABORT in the factorization");
    check_register(ADDR_PORT_STATUS + 8'(job.port), 32'hFFFF_FFFF, 32'(OUTCOME_ABORTED), "PORT_STATUS after ABORT in the factorization");
    expect_port(job.port, OUTCOME_ABORTED, 0);
    if (tap_words[job.port] != job.words_before)
      fail("tap words sent after ABORT in the factorization");
    clear_events();
    run_job("tiny_pulses", 0);

    // ABORT in a tap set, whose word on offer waits while every gate closes
    load_case("graded_shift_2");
    program_job();
    arm_job();
    hold_index = 20;
    start_job();
    queue_job_blocks(0);
    while (offered_index != 20)
      @(posedge clk);
    between_mgmt_edges();
    cut_allowed = 1'b1;
    note("ABORT with tap word 20 on offer");
    write_register(ADDR_COMMAND, COMMAND_ABORT);
    wait_irq(200, seen);
    if (!seen)
      fail("no interrupt after ABORT in a tap set");
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "ABORT in a tap set");
    wait_idle(20, idle);
    if (!idle)
      fail("BUSY after ABORT in a tap set");
    expect_port(job.port, OUTCOME_ABORTED, 0);
    check_outcomes("ABORT in a tap set");
    clear_events();
    wait_clk(GATE_CYCLES);
    if (!tap_valid || tap_last)
      fail($sformatf("after ABORT in a tap set and %0d idle cycles: tap_valid %0d, tap_last %0d", GATE_CYCLES, tap_valid, tap_last));
    words = tap_words[job.port];
    hold_index = -1;
    wait_clk(500);
    if (tap_words[job.port] - words != 1)
      fail($sformatf("%0d tap words taken after ABORT in a tap set, expected only the one on offer", tap_words[job.port] - words));
    if (adopted[job.port] != job.adopted_before)
      fail("a set cut by ABORT was adopted");
    run_job("graded_shift_2", 1);
    check_frame_errors("FRAME_ERRORS after the aborts");
    check_outcomes("after the aborts");
  endtask

  task automatic test_core_reset();
    logic [31:0] events;
    int other_port;

    run_job("graded_shift_6", 0);
    other_port = job.port;
    quiet(GATE_CYCLES, "idle before rst_n");

    // core reset alone while every gate is closed
    note("rst_n alone while idle");
    access_after_reset(1'b1, 1'b0, 2, 256, ADDR_PORT_STATUS + 8'(other_port), 32'hFFFF_FFFF, port_result(other_port), "rst_n while idle");
    check_frame_errors("a block offered in the first cycle after rst_n while idle");
    if (frame_errors != 0)
      fail($sformatf("the reference counts %0d framing errors after rst_n, expected 0", frame_errors));
    check_register(ADDR_STATUS, STATUS_FLAGS, 32'h0, "STATUS after rst_n while idle");
    read_register(ADDR_EVENTS, events);
    if ((events & EVENT_ALL) != EVENT_CORE_RESET)
      fail($sformatf("EVENTS 0x%02h after rst_n while idle, expected CORE_RESET alone", events));
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, "SOLVE_CYCLES after rst_n while idle");
    check_outcomes("after rst_n while idle");
    clear_events();
    run_job("graded_shift_18", 1);
    other_port = job.port;

    // core reset alone in the factorization
    launch_cut_job("white_port0");
    wait_into_solve();
    note("rst_n alone in the factorization");
    access_after_reset(1'b1, 1'b0, 3, 256, ADDR_PORT_STATUS + 8'(other_port), 32'hFFFF_FFFF, port_result(other_port), "rst_n in a job");
    check_frame_errors("a block offered in the first cycle after rst_n in a job");
    if (frame_errors != 0)
      fail($sformatf("the reference counts %0d framing errors after rst_n, expected 0", frame_errors));
    wait_core_out_of_reset("rst_n in a job");
    check_register(ADDR_STATUS, STATUS_FLAGS, 32'h0, "STATUS after rst_n in a job");
    read_register(ADDR_EVENTS, events);
    if ((events & EVENT_ALL) != (EVENT_CORE_RESET | EVENT_ABORTED))
      fail($sformatf("EVENTS 0x%02h after rst_n in a job, expected CORE_RESET and ABORTED", events));
    check_register(ADDR_PORT_STATUS + 8'(job.port), 32'hFFFF_FFFF, 32'(OUTCOME_ABORTED), "PORT_STATUS of the job cut by rst_n");
    expect_port(job.port, OUTCOME_ABORTED, 0);
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, "SOLVE_CYCLES after rst_n in a job");
    if (tap_words[job.port] != job.words_before)
      fail("tap words sent after rst_n in the factorization");
    clear_events();

    run_job("white_port0", 1);
    check_frame_errors("FRAME_ERRORS after the core resets");
    check_outcomes("after the core resets");
  endtask

  task automatic test_mgmt_reset();
    logic [31:0] solve_count;
    bit idle;
    int cut_port;

    run_job("graded_shift_3", 0);
    read_register(ADDR_SOLVE_CYCLES, solve_count);
    quiet(GATE_CYCLES, "idle before mgmt_rst_n");

    // register port reset alone while every gate is closed; the block is a framing error,
    // which the core, not being reset, must still count
    note("mgmt_rst_n alone while idle");
    access_after_reset(1'b0, 1'b1, 1, 200, ADDR_PORT_STATUS + 8'(job.port), 32'hFFFF_FFFF, 32'h0, "mgmt_rst_n while idle");
    for (int port = 0; port < 4; port++)
      expect_port(port, OUTCOME_NONE, 0);
    check_frame_errors("a block offered in the first cycle after mgmt_rst_n while idle");
    if (frame_errors != 1)
      fail($sformatf("the reference counts %0d framing errors after mgmt_rst_n, expected 1", frame_errors));
    check_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after mgmt_rst_n while idle");
    check_register(ADDR_RIDGE, 32'hFFFF_FFFF, 32'h0, "RIDGE after mgmt_rst_n while idle");
    check_register(ADDR_PIVOT_FLOOR, 32'hFFFF_FFFF, 32'h0, "PIVOT_FLOOR after mgmt_rst_n while idle");
    check_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after mgmt_rst_n while idle");
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_FRAME_ERROR, "EVENTS after mgmt_rst_n while idle");
    check_register(ADDR_STATUS, STATUS_FLAGS, 32'h0, "STATUS after mgmt_rst_n while idle");
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, solve_count, "SOLVE_CYCLES after mgmt_rst_n while idle");
    check_outcomes("after mgmt_rst_n while idle");
    clear_events();
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    run_job("small_pivot_pair3_ahead", 1);

    // register port reset alone in the factorization: no event and no outcome for the job
    launch_cut_job("graded_shift_3");
    cut_port = job.port;
    wait_into_solve();
    note("mgmt_rst_n alone in the factorization");
    access_after_reset(1'b0, 1'b1, 0, 256, ADDR_PORT_STATUS + 8'(cut_port), 32'hFFFF_FFFF, 32'h0, "mgmt_rst_n in a job");
    for (int port = 0; port < 4; port++)
      expect_port(port, OUTCOME_NONE, 0);
    wait_idle(40, idle);
    if (!idle)
      fail("BUSY after mgmt_rst_n aborted a job");
    settle();
    check_register(ADDR_EVENTS, EVENT_ALL, 32'h0, "EVENTS after mgmt_rst_n in a job");
    check_outcomes("after mgmt_rst_n in a job");
    check_frame_errors("a block offered in the first cycle after mgmt_rst_n in a job");
    if (tap_words[cut_port] != job.words_before)
      fail("tap words sent after mgmt_rst_n in the factorization");
    check_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after mgmt_rst_n in a job");
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    run_job("graded_shift_3", 0);
    check_frame_errors("FRAME_ERRORS after the register port resets");
    check_outcomes("after the register port resets");
  endtask

  // one tap set held with its first, a middle and its last word on offer while every other gate closes
  task automatic test_tap_stall();
    int hold_points [3] = '{0, 30, 63};

    load_case("graded_shift_5");
    program_job();
    arm_job();
    hold_index = hold_points[0];
    start_job();
    queue_job_blocks(0);
    foreach (hold_points[point]) begin
      hold_index = hold_points[point];
      while (offered_index != hold_points[point])
        @(posedge clk);
      if (tap_last != (hold_points[point] == 63))
        fail($sformatf("tap_last is %0d on word %0d on offer", tap_last, hold_points[point]));
      note($sformatf("tap word %0d held on offer for %0d cycles", hold_points[point], GATE_CYCLES));
      wait_clk(GATE_CYCLES);
      hold_index = -1;
    end
    finish_job();

    // random stalls on the next set, started right after
    tap_stall_permille = 700;
    run_job("tiny_impulses", 0);
    tap_stall_permille = 0;
    check_outcomes("after the stalled tap sets");
  endtask

  task automatic test_framing();
    logic [31:0] events;
    int words;

    quiet(GATE_CYCLES, "idle before the framing errors");

    // each faulty block arrives after every gate has closed
    queue_random_block(1, 100, 100, 0, 0);
    quiet(GATE_CYCLES, "idle after a short block");
    queue_random_block(2, 300, 300, 0, 0);
    quiet(GATE_CYCLES, "idle after a long block");
    queue_random_block(3, 256, 256, 50, 1);
    quiet(GATE_CYCLES, "idle after a block that changes port");
    queue_random_block(0, 300, 300, 20, 2);
    queue_random_block(2, 256, 256, 0, 0);
    queue_random_block(1, 1, 1, 0, 0);
    drain_capture();
    #120.0;
    check_register(ADDR_FRAME_ERRORS, 32'hFFFF_FFFF, 32'(frame_errors), "FRAME_ERRORS 120 ns after a framing error while idle");
    if (frame_errors != 5)
      fail($sformatf("the reference counts %0d framing errors, expected 5", frame_errors));
    check_register(ADDR_EVENTS, EVENT_ALL, EVENT_FRAME_ERROR, "EVENTS after framing errors while idle");
    check_register(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after framing errors while idle");
    check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, "SOLVE_CYCLES after framing errors while idle");
    check_outcomes("after framing errors while idle");
    clear_events();

    // well-formed blocks of every port streamed while idle are taken without a stall
    words = capture_handshakes;
    capture_gap_permille = 0;
    for (int block = 0; block < 8; block++)
      queue_random_block(block % 4, 256, 256, 0, 0);
    wait_clk(8 * 256 + 40);
    if (capture_handshakes - words != 8 * 256)
      fail($sformatf("%0d of %0d words streamed while idle were taken", capture_handshakes - words, 8 * 256));
    drain_capture();
    check_frame_errors("FRAME_ERRORS after blocks streamed while idle");
    read_register(ADDR_EVENTS, events);
    if (events & EVENT_ALL)
      fail($sformatf("EVENTS 0x%02h after well-formed blocks while idle", events));
    if (tap_words[0] + tap_words[1] + tap_words[2] + tap_words[3] != 0)
      fail("tap words sent with no job");

    quiet(GATE_CYCLES, "idle before the job");
    run_job("white_port0", 1);
    check_frame_errors("FRAME_ERRORS after the job");
    check_outcomes("after the framing run");
  endtask

  // ABORT sampled at each of four mgmt_clk edges around the one at which the register port
  // first sees a core reset, alone and one request after a START, with rst_n falling at
  // five phases of mgmt_clk and held low for 32 ns and for 100 ns
  task automatic test_abort_at_reset();
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] value;
    realtime length;
    realtime offset;
    string what;
    bit with_start;
    bit irq;
    int edge_index;
    int refused;
    int started;
    int failed;
    int hits;

    write_register(ADDR_CONFIG, config_word(2, 1));
    hits = aborts_at_reset;
    refused = 0;
    started = 0;
    failed = 0;
    for (int attempt = 0; attempt < 80; attempt++) begin
      length = attempt < 40 ? 32.0 : 100.0;
      with_start = 1'(attempt % 2);
      edge_index = 2 + attempt / 2 % 4;
      offset = 0.5 + 1.75 * (attempt / 8 % 5) + 0.002 * random_below(200);
      what = $sformatf("ABORT at edge %0d, START %0d, rst_n %0.3f ns after edge 4 for %0.0f ns", 4 + edge_index, with_start, offset, length);

      // rst_n falls after edge 4, the ABORT is sampled at edge 4 + edge_index
      @(posedge mgmt_clk);
      fork
        begin
          wait_mgmt(4);
          #(offset);
          pulse_reset(1'b1, 1'b0, length);
        end
        begin
          if (with_start) begin
            wait_mgmt(edge_index);
            #0.3;
            write_register(ADDR_COMMAND, COMMAND_START);
          end else begin
            wait_mgmt(edge_index + 2);
            #0.3;
          end
          write_register(ADDR_COMMAND, COMMAND_ABORT);
        end
      join
      #300.0;

      read_register(ADDR_STATUS, status);
      read_register(ADDR_EVENTS, events);
      irq = reg_irq;
      if ((status & STATUS_FLAGS & ~STATUS_START_REJECTED) || (events & EVENT_ALL & ~EVENT_START_REJECTED) != (EVENT_ABORTED | EVENT_CORE_RESET) ||
          (!with_start && (events & EVENT_START_REJECTED)) || !irq) begin
        failed++;
        fail($sformatf("%s: STATUS 0x%08h, EVENTS 0x%02h, reg_irq %0d, expected ABORTED and CORE_RESET, no STATUS flag and reg_irq 1",
                       what, status, events, irq));
      end

      // the START is either refused or its job is cut by the reset
      if (with_start) begin
        read_register(ADDR_PORT_STATUS + 8'd2, value);
        if (!(events & EVENT_START_REJECTED)) begin
          started++;
          expect_port(2, OUTCOME_ABORTED, 0);
        end else begin
          refused++;

          // a refused START leaves PORT_STATUS as it was, even if the core took it
          if (value[1:0] != 2'(port_outcome[2])) begin
            failed++;
            fail($sformatf("%s: START refused, but PORT_STATUS2 0x%08h, expected OUTCOME %0d", what, value, port_outcome[2]));
          end
        end
      end
      check_outcomes({"after ", what});
      check_frame_errors({"FRAME_ERRORS after ", what});
      clear_events();
      wait_mgmt(2);
      if (reg_irq)
        fail("reg_irq stays 1 after EVENTS was cleared");
    end

    hits = aborts_at_reset - hits;
    note($sformatf("%0d of 80 points failed, %0d ABORTs sampled at the edge at which the register port first sees the core reset, %0d STARTs refused, %0d cut",
                   failed, hits, refused, started));
    if (hits != 20)
      fail($sformatf("bench: %0d of 20 sweeps sampled an ABORT at the edge at which the register port first sees the core reset", hits));
    run_job("graded_shift_3", 0);
    check_outcomes("after the ABORTs around rst_n");
  endtask

  // rst_n 1, 9, ... 153 ns after the clk edge that took tap_last, one job on each delay,
  // then with tap_last held and released for the last clk edge before rst_n falls, for each
  // of the two edges before the reset takes effect, and after it
  task automatic test_reset_after_job();
    string names [4] = '{"white_port0", "clip_scaled_negative", "graded_shift_3", "clip_tap_positive"};
    logic [31:0] events;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] solve_count;
    logic [31:0] want;
    realtime delay;
    string what;
    bit ended;
    bit irq;
    int failed;

    failed = 0;
    for (int step = 0; step < 24; step++) begin
      launch_job(names[step % 4], 0);
      if (step < 20) begin
        delay = 1.0 + 8.0 * step;
        ended = 1'b1;
        what = $sformatf("rst_n %0.0f ns after tap_last of %s", delay, job.name);
        @(tap_last_taken);
        #(delay);
        pulse_reset(1'b1, 1'b0, 32.0);
      end else begin
        ended = step == 20;
        what = $sformatf("rst_n with tap_last of %s released for clk edge %0d after rst_n falls (0 is the edge before)", job.name, step - 20);
        hold_index = 63;
        while (offered_index != 63)
          @(posedge clk);
        wait_clk(10);
        between_clk_edges();
        if (step == 20) begin
          hold_index = -1;
          @(posedge clk);
          #0.1;
        end else if (step == 21)
          hold_index = -1;
        fork
          pulse_reset(1'b1, 1'b0, 32.0);
          if (step > 21) begin
            repeat (step - 21) @(posedge clk);
            #0.1;
            hold_index = -1;
          end
        join
      end
      #300.0;

      if (ended) begin
        want = EVENT_JOB_DONE | EVENT_CORE_RESET | (job.clipped > 0 ? EVENT_TAPS_CLIPPED : 32'h0);
        expect_port(job.port, OUTCOME_SENT, job.clipped);
        if (adopted[job.port] != job.adopted_before + 1)
          fail($sformatf("%s: the tap set was not adopted", what));
      end else begin
        want = EVENT_ABORTED | EVENT_CORE_RESET;
        expect_port(job.port, OUTCOME_ABORTED, 0);
      end
      read_register(ADDR_EVENTS, events);
      read_register(ADDR_PORT_STATUS + 8'(job.port), value);
      read_register(ADDR_STATUS, status);
      read_register(ADDR_SOLVE_CYCLES, solve_count);
      irq = reg_irq;
      if ((events & EVENT_ALL) != want || value != port_result(job.port) || (status & STATUS_FLAGS) || solve_count != 0 || !irq) begin
        failed++;
        fail($sformatf("%s: EVENTS 0x%02h, PORT_STATUS%0d 0x%08h, STATUS 0x%08h, SOLVE_CYCLES %0d, reg_irq %0d, expected EVENTS 0x%02h and PORT_STATUS 0x%08h",
                       what, events, job.port, value, status, solve_count, irq, want, port_result(job.port)));
        expect_port(job.port, int'(value[1:0]), int'(value[23:16]));
      end
      check_outcomes({"after ", what});
      check_frame_errors({"FRAME_ERRORS after ", what});
      clear_events();
      wait_mgmt(2);
      if (reg_irq)
        fail("reg_irq stays 1 after EVENTS was cleared");
    end
    note($sformatf("%0d of 24 points failed", failed));
    run_job("graded_shift_6", 0);
    check_outcomes("after the resets after jobs");
  endtask

  // a one-word block taken with no job, then rst_n 8, 16, ... 168 ns later for 32 ns,
  // with IRQ_ENABLE 0 and then with FRAME_ERROR enabled
  task automatic test_frame_error_before_reset();
    logic [31:0] enable;
    logic [31:0] events;
    logic [31:0] count;
    logic [31:0] status;
    realtime delay;
    bit irq;
    int failed;

    failed = 0;
    for (int step = 0; step < 42; step++) begin
      delay = 8.0 * (step % 21 + 1);
      enable = step < 21 ? 32'h0 : EVENT_FRAME_ERROR;
      write_register(ADDR_IRQ_ENABLE, enable);
      clear_events();
      check_register(ADDR_EVENTS, EVENT_ALL, 32'h0, "EVENTS before the one-word block");

      queue_word(random_samples(), random_below(4), 1'b1, 1'b1);
      @(marked_word_taken);
      #(delay);
      pulse_reset(1'b1, 1'b0, 32.0);
      #400.0;

      read_register(ADDR_EVENTS, events);
      read_register(ADDR_FRAME_ERRORS, count);
      read_register(ADDR_STATUS, status);
      irq = reg_irq;
      if ((events & EVENT_ALL) != (EVENT_FRAME_ERROR | EVENT_CORE_RESET) || count != 32'(frame_errors) || (status & STATUS_FLAGS) ||
          irq != (enable != 0)) begin
        failed++;
        fail($sformatf("rst_n %0.0f ns after a framing error, IRQ_ENABLE 0x%02h: EVENTS 0x%02h, FRAME_ERRORS %0d, STATUS 0x%08h, reg_irq %0d, expected EVENTS 0x30 and FRAME_ERRORS %0d",
                       delay, enable, events, count, status, irq, frame_errors));
      end
      check_outcomes("after rst_n after a framing error");
    end
    note($sformatf("%0d of 42 points failed", failed));
    if (frame_errors != 0)
      fail($sformatf("the reference counts %0d framing errors after rst_n, expected 0", frame_errors));
    clear_events();
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    run_job("tiny_pulses", 0);
    check_outcomes("after the framing errors before rst_n");
  endtask

  // 0, 1 or 3 framing errors, rst_n low for 32 ns, and a one-word block offered from 24 ns
  // before to 40 ns after rst_n rises, in steps of 4 ns, with IRQ_ENABLE 0 and then with
  // FRAME_ERROR enabled
  task automatic test_frame_error_after_reset();
    int counts [3] = '{0, 1, 3};
    logic [31:0] enable;
    logic [31:0] events;
    logic [31:0] count;
    logic [31:0] status;
    realtime offset;
    bit irq;
    int failed;
    int gap;

    failed = 0;
    gap = capture_gap_permille;
    for (int step = 0; step < 102; step++) begin
      offset = -24.0 + 4.0 * (step / 3 % 17);
      enable = step < 51 ? 32'h0 : EVENT_FRAME_ERROR;
      write_register(ADDR_IRQ_ENABLE, enable);
      for (int block = 0; block < counts[step % 3]; block++)
        queue_word(random_samples(), random_below(4), 1'b1, 1'b0);
      drain_capture();
      check_frame_errors("FRAME_ERRORS before rst_n");
      clear_events();
      check_register(ADDR_EVENTS, EVENT_ALL, 32'h0, "EVENTS before rst_n");

      capture_enable = 1'b0;
      capture_gap_permille = 0;
      queue_word(random_samples(), random_below(4), 1'b1, 1'b0);
      between_clk_edges();
      fork
        pulse_reset(1'b1, 1'b0, 32.0);
        begin
          #(32.0 + offset);
          capture_enable = 1'b1;
        end
      join
      drain_capture();
      capture_gap_permille = gap;
      #400.0;

      read_register(ADDR_EVENTS, events);
      read_register(ADDR_FRAME_ERRORS, count);
      read_register(ADDR_STATUS, status);
      irq = reg_irq;
      if ((events & EVENT_ALL) != (EVENT_FRAME_ERROR | EVENT_CORE_RESET) || count != 32'h1 || (status & STATUS_FLAGS) || irq != (enable != 0)) begin
        failed++;
        fail($sformatf("one-word block offered %0.0f ns from the end of rst_n, %0d errors before, IRQ_ENABLE 0x%02h: EVENTS 0x%02h, FRAME_ERRORS %0d, STATUS 0x%08h, reg_irq %0d, expected EVENTS 0x30 and FRAME_ERRORS 1",
                       offset, counts[step % 3], enable, events, count, status, irq));
      end
      if (frame_errors != 1)
        fail($sformatf("the reference counts %0d framing errors after rst_n, expected 1", frame_errors));
      check_outcomes("after a framing error after rst_n");
    end
    note($sformatf("%0d of 102 points failed", failed));
    clear_events();
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
    run_job("graded_shift_2", 0);
    check_frame_errors("FRAME_ERRORS after the framing errors after rst_n");
    check_outcomes("after the framing errors after rst_n");
  endtask

  // main
  initial begin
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
    sink_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    errors = 0;
    cycle = 0;
    lanes = LANES_VALUE;
    capture_enable = 1'b1;
    capture_offering = 1'b0;
    capture_gap_permille = 0;
    tap_stall_permille = 0;
    hold_index = -1;
    sink_active = 1'b0;
    sink_index = 0;
    sink_port = 0;
    sink_ok = 1'b0;
    first_tap_wanted = 1'b0;
    first_tap_cycle = 0;
    last_capture_cycle = 0;
    job_cycles = 7000;
    capture_handshakes = 0;
    tap_held = 1'b0;
    frame_errors = 0;
    frame_open = 1'b0;
    frame_bad = 1'b0;
    frame_count = 0;
    frame_port = 0;
    core_sync = 2'b11;
    mgmt_sync = 3'b111;
    core_view = 2'b00;
    core_view_seen = 1'b0;
    aborts_at_reset = 0;
    checking = 1'b0;
    ack_before = 1'b0;
    ack_count = 0;
    register_busy = 1'b0;
    release_time = -1.0;
    request_valid = 1'b0;
    request_done = 1'b0;
    waited = 0;
    mgmt_resets = 0;
    resets_at_request = 0;
    cut_allowed = 1'b0;
    for (int port = 0; port < 4; port++) begin
      expect_set[port] = 1'b0;
      adopted[port] = 0;
      tap_words[port] = 0;
      expect_port(port, OUTCOME_NONE, 0);
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "wake";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h2545_F491);
    if (random_state == 0)
      random_state = 1;
    clk_half = period_ns / 2.0;
    mgmt_phase = 1.001 + 0.002 * random_below(1900);
    capture_gap_permille = 10 + random_below(40);
    note($sformatf("test %s, seed %0d, clk %0.3f ns, mgmt_clk phase %0.3f ns", test_name, seed, period_ns, mgmt_phase));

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

    limit = test_name == "reset_after_job" ? 400_000.0 : 200_000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit));
        finish_run();
      end
    join_none

    #40.0;
    avoid_edges();
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    checking = 1'b1;
    wait_mgmt(3);
    settle();

    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_register(ADDR_LANES, lanes_read);
    lanes = int'(lanes_read);
    if (lanes < 1 || lanes > 16) begin
      fail($sformatf("LANES reads %0d", lanes));
      lanes = LANES_VALUE;
    end
    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);

    case (test_name)
      "wake": test_wake();
      "back_to_back": test_back_to_back();
      "registers": test_registers();
      "abort": test_abort();
      "core_reset": test_core_reset();
      "mgmt_reset": test_mgmt_reset();
      "tap_stall": test_tap_stall();
      "framing": test_framing();
      "abort_at_reset": test_abort_at_reset();
      "reset_after_job": test_reset_after_job();
      "frame_error_before_reset": test_frame_error_before_reset();
      "frame_error_after_reset": test_frame_error_after_reset();
      default: fail({"unknown test ", test_name});
    endcase

    wait_clk(200);
    if (sink_active && !cut_allowed)
      fail($sformatf("a tap set of port %0d is unfinished at the end", sink_port));
    if (capture_queue.size() != 0 || capture_offering)
      fail($sformatf("%0d capture words never taken", capture_queue.size()));
    note($sformatf("%0d capture words and %0d tap words taken, %0d register accesses, %0d cycles",
                   capture_handshakes, tap_words[0] + tap_words[1] + tap_words[2] + tap_words[3], ack_count, cycle));
    finish_run();
  end

endmodule
