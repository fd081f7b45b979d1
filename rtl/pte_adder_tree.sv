module pte_adder_tree
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                wake,
  input  logic                enable,
  input  logic signed [39:0]  products [LANES],
  output logic signed [39:0]  sum,
  output logic                sum_low_nonzero
);

  function automatic logic signed [39:0] add_saturate(input logic signed [39:0] a, input logic signed [39:0] b);
    return saturate40(42'(a) + 42'(b));
  endfunction

  // idle gate
  logic               clock_enable;
  logic               idle_clk;

  always_ff @(posedge clk) begin
    clock_enable <= wake;
  end

  pte_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  logic signed [39:0] tree_s1_sum [4];
  logic signed [39:0] tree_s2_sum [2];
  logic signed [39:0] tree_s3_sum;
  logic signed [39:0] last_sum;
  logic               tree_s3_low_nonzero;

  assign last_sum = add_saturate(tree_s2_sum[0], tree_s2_sum[1]);

  // one saturating add per stage, in the order that the model fixes
  always_ff @(posedge idle_clk) begin
    if (enable) begin
      for (int pair = 0; pair < 4; pair++) begin
        tree_s1_sum[pair] <= add_saturate(products[2*pair], products[2*pair+1]);
      end
      tree_s2_sum[0] <= add_saturate(tree_s1_sum[0], tree_s1_sum[1]);
      tree_s2_sum[1] <= add_saturate(tree_s1_sum[2], tree_s1_sum[3]);
      tree_s3_sum <= last_sum;
      tree_s3_low_nonzero <= last_sum[16:0] != 17'd0;
    end
  end

  // the back accumulator subtracts the sum from y shifted left by 17 bits, so
  // the borrow out of the low bits is found here
  assign sum = tree_s3_sum;
  assign sum_low_nonzero = tree_s3_low_nonzero;

  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  idle_gate_settled: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    clock_enable || !enable
  );

endmodule
