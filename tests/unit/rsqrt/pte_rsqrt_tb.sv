module pte_rsqrt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_VECTORS = 65536;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic [39:0] in_d = '0;
  logic        out_valid;
  logic [19:0] out_mantissa;
  logic [5:0]  out_exponent;

  pte_rsqrt dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_d         (in_d),
    .out_valid    (out_valid),
    .out_mantissa (out_mantissa),
    .out_exponent (out_exponent)
  );

  always #5 clk = ~clk;

  logic [67:0] vectors [MAX_VECTORS];
  int          count;
  int          sent;
  int          checked;
  int          errors;
  longint      cycle;
  longint      issue_cycle [MAX_VECTORS];

  always @(posedge clk) cycle <= cycle + 1;

  // scoreboard, sampled away from the active edge
  always @(negedge clk) begin
    if (!reset && out_valid) begin
      if (checked >= sent) begin
        $display("BENCH FAIL unexpected out_valid at cycle %0d", cycle);
        errors++;
      end else begin
        if (out_mantissa !== vectors[checked][19:0] || out_exponent !== vectors[checked][25:20]) begin
          if (errors < 10) begin
            $display("mismatch d=%h got m=%h e=%0d expected m=%h e=%0d", vectors[checked][67:28], out_mantissa, out_exponent, vectors[checked][19:0], vectors[checked][25:20]);
          end
          errors++;
        end
        if (cycle - issue_cycle[checked] != longint'(pte_pkg::RSQRT_LATENCY)) begin
          $display("BENCH FAIL latency %0d for vector %0d", cycle - issue_cycle[checked], checked);
          errors++;
        end
        checked++;
      end
    end
  end

  task automatic issue(int index);
    in_valid = 1'b1;
    in_d = vectors[index][67:28];
    issue_cycle[index] = cycle;
    @(negedge clk);
    in_valid = 1'b0;
    in_d = 'x;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "build/num/rsqrt_vectors.hex";
    // inputs have bit 39 clear, so all ones marks the end
    for (int i = 0; i < MAX_VECTORS; i++) vectors[i] = '1;
    $readmemh(path, vectors);
    count = 0;
    while (count < MAX_VECTORS && !vectors[count][67]) count++;
    if (count == 0) begin
      $display("BENCH FAIL no vectors in %s", path);
      $finish;
    end

    cycle = 0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // back to back, then with random gaps
    sent = 0;
    while (sent < count) begin
      issue(sent);
      sent++;
      if (sent > count / 2 && $urandom_range(3) == 0) begin
        repeat ($urandom_range(8)) @(negedge clk);
      end
    end
    repeat (pte_pkg::RSQRT_LATENCY + 2) @(negedge clk);

    // reset with results in flight drops them
    for (int i = 0; i < 3; i++) begin
      in_valid = 1'b1;
      in_d = vectors[i][67:28];
      @(negedge clk);
    end
    in_valid = 1'b0;
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    repeat (pte_pkg::RSQRT_LATENCY + 2) @(negedge clk);
    if (out_valid) begin
      $display("BENCH FAIL out_valid after reset");
      errors++;
    end

    if (checked != count) begin
      $display("BENCH FAIL checked %0d of %0d", checked, count);
      errors++;
    end
    $display("%0d vectors, %0d errors", count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
