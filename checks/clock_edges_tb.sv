`timescale 1ns/1ps

module clock_edges_tb;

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

  // 0 outside the stretches, 1 quiet, 2 streaming; it changes at falling clk edges only,
  // so that every rising edge falls in exactly one stretch
  int stretch;
  int errors;
  int unsigned random_state;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // edge counters and enable forces for every gate and SRAM clock pin of the elaborated design
  `include "clock_edges_probes.svh"

  logic [31:0] case_config [0:7];
  logic [63:0] case_words [0:255];
  logic [31:0] case_taps [0:63];

  // capture source
  typedef struct packed {
    logic [63:0] data;
    logic [1:0] port;
    logic last;
  } capture_word_t;

  capture_word_t capture_queue [$];
  capture_word_t next_word;
  bit offering;
  int words_taken [3];

  always @(posedge clk) begin
    if (cap_valid && cap_ready) begin
      offering = 1'b0;
      words_taken[stretch]++;
    end
    if (!offering && capture_queue.size() > 0) begin
      next_word = capture_queue.pop_front();
      cap_data <= next_word.data;
      cap_port <= next_word.port;
      cap_last <= next_word.last;
      offering = 1'b1;
    end
    cap_valid <= offering;
  end

  function automatic void queue_block(input int port, input bit from_case);
    for (int n = 0; n < 256; n++)
      capture_queue.push_back({from_case ? case_words[n] : {random_word(), random_word()}, 2'(port), n == 255});
  endfunction

  // tap sink, always ready
  int tap_count;
  int tap_wrong;

  always @(posedge clk) begin
    if (tap_valid && tap_ready) begin
      if (tap_count > 63 || tap_data != (case_taps[tap_count] | (tap_count == 0 ? 32'h1000_0000 : 32'h0)) ||
          tap_last != (tap_count == 63) || tap_port != 2'd0)
        tap_wrong++;
      tap_count++;
    end
  end

  // inputs during the stretches
  int faults [3];

  always @(posedge clk) begin
    if (stretch == 1 && (cap_valid || tap_valid || reg_req || !rst_n || !mgmt_rst_n || test_mode || scan_en))
      faults[1]++;
    if (stretch == 2 && (!cap_valid || tap_valid || reg_req || !rst_n || !mgmt_rst_n || test_mode || scan_en))
      faults[2]++;
  end

  // register access, driven 100 ps after the mgmt_clk edge
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(posedge mgmt_clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (!reg_ack && waited < 20);
    if (!reg_ack)
      fail($sformatf("no reg_ack for address 0x%02h", address));
    rdata = reg_rdata;
    #0.1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    access(1'b0, address, 32'h0, data);
    if ((data & mask) != value)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic run_stretch(input int kind, input int cycles, input string name);
    @(negedge clk);
    stretch = kind;
    repeat (cycles)
      @(negedge clk);
    stretch = 0;
    $display("STRETCH %s cycles %0d faults %0d words %0d", name, cycles, faults[kind], words_taken[kind]);
  endtask

  initial begin
    int cycles;
    int forced;
    int waited;
    logic [31:0] status;
    stretch = 0;
    errors = 0;
    random_state = 32'h1357_9BDF;
    offering = 1'b0;
    tap_count = 0;
    tap_wrong = 0;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    cap_valid = 1'b0;
    cap_data = 64'h0;
    cap_port = 2'd0;
    cap_last = 1'b0;
    tap_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    if (!$value$plusargs("force_gate=%d", forced))
      forced = -1;

    $readmemh("tests/cases/white_port0.cfg.hex", case_config);
    $readmemh("tests/cases/white_port0.cap.hex", case_words);
    $readmemh("tests/cases/white_port0.taps.hex", case_taps);

    clk = 1'b0;
    mgmt_clk = 1'b0;
    fork
      forever #0.444 clk = ~clk;
      begin
        #1.3;
        forever #4.0 mgmt_clk = ~mgmt_clk;
      end
      begin
        #100_000.0;
        fail("watchdog at 100 us");
        $display("CLOCK EDGES BENCH FAIL");
        $finish;
      end
    join_none

    #40.1;
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    repeat (4)
      @(posedge mgmt_clk);

    // one job of white_port0 on port 0 to its end
    write_register(8'h08, 32'h0000_0007);
    write_register(8'h03, {24'h0, 4'(case_config[1] - 1), 4'(case_config[0])});
    write_register(8'h04, case_config[2]);
    write_register(8'h05, case_config[3]);
    write_register(8'h02, 32'h1);
    repeat (20)
      @(posedge mgmt_clk);
    queue_block(int'(case_config[0]), 1'b1);
    waited = 0;
    while (!reg_irq && waited < 20000) begin
      @(posedge mgmt_clk);
      waited++;
    end
    if (!reg_irq)
      fail("the job did not end");
    #150.0;
    check_register(8'h07, 32'h7F, 32'h01, "EVENTS after the job");
    write_register(8'h07, 32'h7F);
    check_register(8'h10, 32'hFF_01F3, 32'h1, "PORT_STATUS0 after the job");
    check_register(8'h06, 32'h1F, 32'h0, "STATUS after the job");
    if (tap_count != 64 || tap_wrong != 0)
      fail($sformatf("the job sent %0d tap words, %0d of them wrong", tap_count, tap_wrong));

    // quiet stretch: no job, cap_valid 0, no tap set pending, no register request
    if (forced >= 0) begin
      @(negedge clk);
      force_enable(forced);
      $display("FORCED %0d", forced);
    end
    run_stretch(1, cycles, "quiet");

    // streaming stretch: well-formed blocks of every port, with no job to store them
    for (int block = 0; block < cycles / 256 + 2; block++)
      queue_block(block % 4, 1'b0);
    while (!cap_valid)
      @(posedge clk);
    run_stretch(2, cycles, "streaming");
    if (forced >= 0)
      release_enable(forced);
    while (capture_queue.size() > 0 || offering)
      @(posedge clk);
    #150.0;
    check_register(8'h0A, 32'hFFFF, 32'h0, "FRAME_ERRORS after the streaming stretch");
    check_register(8'h07, 32'h7F, 32'h0, "EVENTS after the streaming stretch");
    check_register(8'h06, 32'h1F, 32'h0, "STATUS after the streaming stretch");
    if (tap_count != 64)
      fail("tap words were sent after the job");

    report_probes();
    $display("CLOCK EDGES BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
