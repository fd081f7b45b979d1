`timescale 1ns/1ps

module ctrl_tb;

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
  localparam logic [7:0] ADDR_PORT_STATUS0 = 8'h10;

  localparam int MAX_WORDS = 16 * 256;

  logic        clk = 1'b0;
  logic        mgmt_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mgmt_rst_n = 1'b0;
  logic        cap_valid = 1'b0;
  logic        cap_ready;
  logic [63:0] cap_data = '0;
  logic [1:0]  cap_port = '0;
  logic        cap_last = 1'b0;
  logic        tap_valid;
  logic        tap_ready = 1'b0;
  logic [31:0] tap_data;
  logic [1:0]  tap_port;
  logic        tap_last;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  auburn_pte dut (.*);

  // clocks
  real clk_period_ns = 0.888;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = !clk;
  end

  always #4 mgmt_clk = !mgmt_clk;

  // case data
  string       case_dir = "tests/cases";
  string       case_name = "white_port0";
  logic [31:0] case_config [8];
  logic [63:0] case_words [MAX_WORDS];
  logic [31:0] case_taps [64];
  int          errors = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endtask

  // register port
  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] result);
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    do
      @(negedge mgmt_clk);
    while (!reg_ack);
    result = reg_rdata;
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] addr, output logic [31:0] data);
    access(1'b0, addr, '0, data);
  endtask

  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    read_register(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h under mask 0x%08h", addr, value, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    int polls = 0;
    do begin
      read_register(ADDR_STATUS, value);
      polls++;
    end while ((value & mask) != expected && polls < 2000);
    if (polls >= 2000)
      fail($sformatf("STATUS stuck at 0x%08h", value));
  endtask

  // capture link
  task automatic send_word(input logic [63:0] data, input logic [1:0] port, input logic last);
    logic taken;
    while ($urandom_range(3) == 0)
      @(negedge clk);
    cap_valid = 1'b1;
    cap_data = data;
    cap_port = port;
    cap_last = last;
    do begin
      taken = cap_ready;
      @(negedge clk);
    end while (!taken);
    cap_valid = 1'b0;
  endtask

  int words_taken = 0;

  always @(posedge clk)
    if (cap_valid && cap_ready)
      words_taken++;

  task automatic send_block(input int first, input int length, input logic [1:0] port, input logic closed = 1'b1);
    int taken_before;

    // start on a falling clk edge, because a caller that comes from a mgmt_clk edge could
    // otherwise raise a word and withdraw it before any rising clk edge sees it
    @(negedge clk);
    taken_before = words_taken;
    for (int n = 0; n < length; n++)
      send_word(case_words[first + n], port, closed && n == length - 1);
    if (words_taken - taken_before != length)
      fail($sformatf("%0d of %0d capture words taken", words_taken - taken_before, length));
  endtask

  // tap link
  int          taps_received = 0;
  logic [31:0] taps_seen [64];

  always @(negedge clk) begin
    tap_ready = $urandom_range(2) != 0;
    if (tap_valid && tap_ready) begin
      if (taps_received >= 64)
        fail("more than 64 tap words");
      else begin
        taps_seen[taps_received] = tap_data;
        if (tap_port !== case_config[0][1:0])
          fail($sformatf("tap word %0d on port %0d", taps_received, tap_port));
        if (tap_last !== (taps_received == 63))
          fail($sformatf("tap_last %b on word %0d", tap_last, taps_received));
      end
      taps_received++;
    end
  end

  task automatic check_taps();
    if (taps_received != 64)
      fail($sformatf("%0d tap words received", taps_received));
    for (int k = 0; k < 64 && k < taps_received; k++) begin
      if (taps_seen[k][28] !== (k == 0) || taps_seen[k][31:29] !== 3'd0)
        fail($sformatf("tap word %0d flags 0x%08h", k, taps_seen[k]));
      if (taps_seen[k][27:0] !== case_taps[k][27:0])
        fail($sformatf("tap word %0d is 0x%07h, expected 0x%07h", k, taps_seen[k][27:0], case_taps[k][27:0]));
    end
  endtask

  // one job of the case, with a short block and a block of another port ahead of it
  task automatic run_case();
    logic [31:0] value;
    int          blocks;
    logic [1:0]  port;
    logic        failed;

    port = case_config[0][1:0];
    blocks = int'(case_config[1]);
    failed = case_config[4][0];
    taps_received = 0;
    write_register(ADDR_EVENTS, '1);
    read_register(ADDR_FRAME_ERRORS, value);
    write_register(ADDR_CONFIG, {24'd0, 4'(blocks - 1), 2'd0, port});
    write_register(ADDR_RIDGE, case_config[2]);
    write_register(ADDR_PIVOT_FLOOR, case_config[3]);
    write_register(ADDR_IRQ_ENABLE, 32'h0000_0003);
    write_register(ADDR_COMMAND, 32'h1);
    write_register(ADDR_CONFIG, '0);
    write_register(ADDR_COMMAND, 32'h1);
    expect_register(ADDR_EVENTS, 32'h8, '1);
    write_register(ADDR_EVENTS, 32'h8);
    wait_status(32'h3, 32'h1);
    expect_register(ADDR_STATUS, {22'd0, port, 8'h01}, '1);

    send_block(0, 10, port);
    send_block(0, 256, port + 2'd1);
    for (int block = 0; block < blocks; block++)
      send_block(256 * block, 256, port);

    fork
      begin
        while (!reg_irq)
          @(negedge mgmt_clk);
      end
      begin
        #1ms;
      end
    join_any
    disable fork;
    if (!reg_irq)
      fail("no interrupt at the end of the job");

    if (failed) begin
      expect_register(ADDR_EVENTS, 32'h12, '1);
      expect_register(ADDR_PORT_STATUS0 + 8'(port), {23'd0, case_config[5][4:0], 4'd2}, '1);
      if (taps_received != 0)
        fail($sformatf("%0d tap words after a pivot failure", taps_received));
    end else begin
      expect_register(ADDR_EVENTS, 32'h11, '1);
      expect_register(ADDR_PORT_STATUS0 + 8'(port), 32'd1, '1);
      check_taps();
    end
    expect_register(ADDR_FRAME_ERRORS, value + 32'd1, '1);
    expect_register(ADDR_STATUS, {22'd0, port, 8'h00}, '1);
    read_register(ADDR_SOLVE_CYCLES, value);
    $display("FIGURE solve_cycles %0d", value);
    if (value == 0)
      fail("SOLVE_CYCLES is 0");
    write_register(ADDR_EVENTS, '1);
    repeat (2) @(negedge mgmt_clk);
    if (reg_irq)
      fail("interrupt still high after EVENTS was cleared");
  endtask

  task automatic start_job(input logic [1:0] port, input logic [3:0] last_block);
    write_register(ADDR_EVENTS, '1);
    write_register(ADDR_CONFIG, {24'd0, last_block, 2'd0, port});
    write_register(ADDR_COMMAND, 32'h1);
    wait_status(32'h3, 32'h1);
  endtask

  task automatic abort_waiting_job();
    start_job(2'd3, 4'd0);
    write_register(ADDR_COMMAND, 32'h2);
    wait_status(32'h1, 32'h0);
    expect_register(ADDR_EVENTS, 32'h4, '1);
    expect_register(ADDR_PORT_STATUS0 + 8'd3, 32'd3, '1);
  endtask

  // core reset after the first of two blocks was stored
  task automatic core_reset_in_job();
    start_job(2'd1, 4'd1);
    send_block(0, 256, 2'd1);
    send_block(0, 100, 2'd1, 1'b0);
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    wait_status(32'h8, 32'h8);
    #40ns;
    rst_n = 1'b1;
    wait_status(32'h8, 32'h0);
    expect_register(ADDR_EVENTS, 32'h24, '1);
    expect_register(ADDR_PORT_STATUS0 + 8'd1, 32'd3, '1);
    send_block(100, 156, 2'd1);
    repeat (20) @(negedge mgmt_clk);
    expect_register(ADDR_FRAME_ERRORS, 32'd1, '1);
    expect_register(ADDR_SOLVE_CYCLES, 32'd0, '1);
    expect_register(ADDR_STATUS, 32'd0, '1);
  endtask

  // register port reset while a job waits for blocks
  task automatic mgmt_reset_in_job();
    start_job(2'd0, 4'd0);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1'b0;
    #40ns;
    mgmt_rst_n = 1'b1;
    repeat (20) @(negedge mgmt_clk);
    expect_register(ADDR_EVENTS, 32'd0, '1);
    expect_register(ADDR_CONFIG, 32'd0, '1);
    for (int port = 0; port < 4; port++)
      expect_register(ADDR_PORT_STATUS0 + 8'(port), 32'd0, '1);
    expect_register(ADDR_STATUS, 32'd0, '1);
  endtask

  // watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int blocks;

    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    case_config[1] = '0;
    $readmemh({case_dir, "/", case_name, ".cfg.hex"}, case_config);
    $readmemh({case_dir, "/", case_name, ".cap.hex"}, case_words);
    $readmemh({case_dir, "/", case_name, ".taps.hex"}, case_taps);
    blocks = int'(case_config[1]);
    if (blocks < 1 || blocks > 16) begin
      $display("BENCH FAIL case %s not loaded", case_name);
      $finish;
    end

    // resets
    repeat (6) @(negedge mgmt_clk);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    repeat (4) @(negedge mgmt_clk);

    // registers
    expect_register(ADDR_ID, 32'h5054_4501, '1);
    expect_register(ADDR_LANES, 32'(pte_pkg::LANES), '1);
    expect_register(ADDR_STATUS, '0, '1);
    write_register(ADDR_RIDGE, '1);
    expect_register(ADDR_RIDGE, 32'h0003_FFFF, '1);
    write_register(ADDR_CONFIG, '1);
    expect_register(ADDR_CONFIG, 32'h0000_00F3, '1);
    write_register(8'h3F, '1);
    expect_register(8'h3F, '0, '1);
    expect_register(ADDR_COMMAND, '0, '1);

    // jobs
    run_case();
    abort_waiting_job();
    core_reset_in_job();
    mgmt_reset_in_job();
    run_case();

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
