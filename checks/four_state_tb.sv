`timescale 1ns/1ps

module four_state_tb;

  // minimum reset length of the interface specification
  localparam realtime RESET_LENGTH = 32.0;

  logic        clk;
  logic        rst_n;
  logic        cap_valid;
  wire         cap_ready;
  logic [63:0] cap_data;
  logic [1:0]  cap_port;
  logic        cap_last;
  wire         tap_valid;
  logic        tap_ready;
  wire  [31:0] tap_data;
  wire  [1:0]  tap_port;
  wire         tap_last;
  logic        mgmt_clk;
  logic        mgmt_rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  auburn_pte dut (.*);

  bit released;
  int cycles;
  int clk_edges;
  int mgmt_edges;
  int unknown;

  task automatic check(input logic value, input string name, input string clock);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 20)
        $display("unknown %s = %b at %0.3f ns, %s edge", name, value, $realtime, clock);
      unknown++;
    end
  endtask

  // control outputs
  task automatic check_outputs(input string clock);
    check(cap_ready, "cap_ready", clock);
    check(tap_valid, "tap_valid", clock);
    check(tap_last, "tap_last", clock);
    check(tap_port[0], "tap_port[0]", clock);
    check(tap_port[1], "tap_port[1]", clock);
    check(reg_ack, "reg_ack", clock);
    check(reg_irq, "reg_irq", clock);
  endtask

  always @(posedge clk)
    if (released) begin
      check_outputs("clk");
      clk_edges++;
    end

  always @(posedge mgmt_clk)
    if (released) begin
      check_outputs("mgmt_clk");
      mgmt_edges++;
    end

  // clk at 888 ps; mgmt_clk at 8 ns, offset so that no edges meet
  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  initial begin
    mgmt_clk = 1'b0;
    #1.3;
    forever #4.0 mgmt_clk = ~mgmt_clk;
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 300;
    released = 1'b0;
    clk_edges = 0;
    mgmt_edges = 0;
    unknown = 0;

    // idle ports, both resets from time zero
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    cap_valid = 1'b0;
    cap_data = '0;
    cap_port = '0;
    cap_last = 1'b0;
    tap_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    #(RESET_LENGTH);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    released = 1'b1;

    repeat (cycles) @(posedge mgmt_clk);
    #1.0;
    $display("reset %0.1f ns, edges clk %0d mgmt_clk %0d, unknown %0d", RESET_LENGTH, clk_edges, mgmt_edges,
             unknown);
    $display("FOUR STATE %s", unknown == 0 && clk_edges > 0 && mgmt_edges > 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
