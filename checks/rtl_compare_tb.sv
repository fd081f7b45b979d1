`timescale 1ns/100fs

module auburn_pte (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [63:0] cap_data,
  input  logic [1:0]  cap_port,
  input  logic        cap_last,
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_data,
  output logic [1:0]  tap_port,
  output logic        tap_last,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // rtl copy
  logic        rtl_cap_ready;
  logic        rtl_tap_valid;
  logic [31:0] rtl_tap_data;
  logic [1:0]  rtl_tap_port;
  logic        rtl_tap_last;
  logic        rtl_reg_ack;
  logic [31:0] rtl_reg_rdata;
  logic        rtl_reg_irq;
  logic [7:0]  rtl_scan_out;

  auburn_pte_rtl u_rtl (
    .clk        (clk),
    .rst_n      (rst_n),
    .cap_valid  (cap_valid),
    .cap_ready  (rtl_cap_ready),
    .cap_data   (cap_data),
    .cap_port   (cap_port),
    .cap_last   (cap_last),
    .tap_valid  (rtl_tap_valid),
    .tap_ready  (tap_ready),
    .tap_data   (rtl_tap_data),
    .tap_port   (rtl_tap_port),
    .tap_last   (rtl_tap_last),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (rtl_reg_ack),
    .reg_rdata  (rtl_reg_rdata),
    .reg_irq    (rtl_reg_irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (rtl_scan_out)
  );

  // netlist copy, whose outputs go to the bench
  auburn_pte_netlist u_netlist (
    .clk        (clk),
    .rst_n      (rst_n),
    .cap_valid  (cap_valid),
    .cap_ready  (cap_ready),
    .cap_data   (cap_data),
    .cap_port   (cap_port),
    .cap_last   (cap_last),
    .tap_valid  (tap_valid),
    .tap_ready  (tap_ready),
    .tap_data   (tap_data),
    .tap_port   (tap_port),
    .tap_last   (tap_last),
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // compare points, generated from the netlist
  `include "rtl_compare_points.svh"

  bit                released;
  logic [POINTS-1:0] loaded;
  longint            edges;
  longint            point_checks;
  int                differences;
  bit                reported [string];

  initial begin
    released = 1'b0;
    loaded = '0;
    edges = 0;
    point_checks = 0;
    differences = 0;
  end

  always @(rst_n or mgmt_rst_n)
    if (rst_n && mgmt_rst_n)
      released = 1'b1;

  // a register without reset counts from the clk edge at which the RTL copy
  // first loads it after the resets are released; before that the two copies
  // hold their own start values
  always @(posedge clk)
    if (released)
      loaded <= loaded | point_load;

  // the first difference of every name is reported, later ones only counted
  task automatic report(input string name, input logic [31:0] rtl_value, input logic [31:0] netlist_value);
    differences++;
    if (!reported.exists(name)) begin
      reported[name] = 1'b1;
      $error("RTL COMPARE DIFFERENCE at %0.4f ns: %s RTL 0x%0h netlist 0x%0h", $realtime, name, rtl_value,
             netlist_value);
    end
  endtask

  task automatic compare_outputs();
    if (rtl_cap_ready !== cap_ready)
      report("cap_ready", 32'(rtl_cap_ready), 32'(cap_ready));
    if (rtl_tap_valid !== tap_valid)
      report("tap_valid", 32'(rtl_tap_valid), 32'(tap_valid));
    if (rtl_tap_data !== tap_data)
      report("tap_data", rtl_tap_data, tap_data);
    if (rtl_tap_port !== tap_port)
      report("tap_port", 32'(rtl_tap_port), 32'(tap_port));
    if (rtl_tap_last !== tap_last)
      report("tap_last", 32'(rtl_tap_last), 32'(tap_last));
    if (rtl_reg_ack !== reg_ack)
      report("reg_ack", 32'(rtl_reg_ack), 32'(reg_ack));
    if (rtl_reg_rdata !== reg_rdata)
      report("reg_rdata", rtl_reg_rdata, reg_rdata);
    if (rtl_reg_irq !== reg_irq)
      report("reg_irq", 32'(rtl_reg_irq), 32'(reg_irq));
  endtask

  task automatic compare_points();
    for (int index = 0; index < POINTS; index++)
      if (loaded[index]) begin
        point_checks++;
        if (rtl_point[index] !== netlist_point[index])
          report(point_name[index], 32'(rtl_point[index]), 32'(netlist_point[index]));
      end
  endtask

  // both copies are compared 0.5 ps after every edge of either clock; the
  // bench moves its inputs and both clocks on whole picoseconds, so by then
  // both copies have settled and nothing else happens in that time step
  always @(clk or mgmt_clk) begin
    #0.0005;
    if (released) begin
      edges++;
      compare_outputs();
      compare_points();
    end
  end

  final
    $display("RTL COMPARE edges %0d points loaded %0d of %0d point checks %0d differences %0d", edges,
             $countones(loaded), POINTS, point_checks, differences);

endmodule
