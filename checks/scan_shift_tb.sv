`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 65536;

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
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  auburn_pte dut (.*);

  int          length [CHAINS];
  bit          parity [CHAINS];
  bit          sent [CHAINS][MAX_BITS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  logic [31:0] pattern [CHAINS];
  int          extra;
  int          cycles;
  int          failed;

  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = pattern[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    pattern[chain] = value;
    return value[0];
  endfunction

  initial begin
    string key;
    int seed;
    int value;
    int index;
    logic expected;

    if (!$value$plusargs("extra=%d", extra))
      extra = 100;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        $fatal(1, "no +length%0d", chain);
      length[chain] = value;
      key = $sformatf("parity%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        $fatal(1, "no +parity%0d", chain);
      parity[chain] = value[0];
      pattern[chain] = 32'h9E37_79B9 * (seed + chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (length[chain] + extra > MAX_BITS)
        $fatal(1, "chain %0d is longer than the bench allows", chain);
      if (2 * length[chain] + extra > cycles)
        cycles = 2 * length[chain] + extra;
    end

    // shift mode
    clk = 1'b0;
    mgmt_clk = 1'b0;
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    cap_valid = 1'b0;
    cap_data = '0;
    cap_port = '0;
    cap_last = 1'b0;
    tap_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // one tester cycle of 10 ns: inputs, clk edge, mgmt_clk edge 1 ns later, outputs.
    // The lag of mgmt_clk makes a chain that crosses from clk to mgmt_clk
    // without a lock-up latch lose a bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #0.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        if (cycle < MAX_BITS)
          sent[chain][cycle] = scan_in[chain];
      end
      #2.5 clk = 1'b1;
      #1.0 mgmt_clk = 1'b1;
      #4.0 clk = 1'b0;
      #1.0 mgmt_clk = 1'b0;
      #0.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - length[chain] + 1;
        if (index >= 0 && index < length[chain] + extra) begin
          expected = sent[chain][index] ^ parity[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = index;
          end
        end
      end
      #0.5;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d parity %0d compared %0d mismatches %0d first %0d", chain, length[chain],
               parity[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] != length[chain] + extra)
        failed++;
    end
    $display("cycles %0d", cycles);
    $display("SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
