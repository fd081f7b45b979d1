module pte_adder_tree
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                enable,
  input  logic signed [39:0]  products [LANES],
  output logic signed [39:0]  sum
);

  function automatic logic signed [39:0] add_saturate(input logic signed [39:0] a, input logic signed [39:0] b);
    logic signed [40:0] total;
    total = 41'(a) + 41'(b);
    if (total > 41'sh7f_ffff_ffff) begin
      return 40'sh7f_ffff_ffff;
    end
    if (total < -41'sh80_0000_0000) begin
      return -40'sh80_0000_0000;
    end
    return total[39:0];
  endfunction

  logic signed [39:0] tree_s1_sum [4];
  logic signed [39:0] tree_s2_sum [2];
  logic signed [39:0] tree_s3_sum;

  // one saturating add per stage, in the order that the model fixes
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int pair = 0; pair < 4; pair++) begin
        tree_s1_sum[pair] <= add_saturate(products[2*pair], products[2*pair+1]);
      end
      tree_s2_sum[0] <= add_saturate(tree_s1_sum[0], tree_s1_sum[1]);
      tree_s2_sum[1] <= add_saturate(tree_s1_sum[2], tree_s1_sum[3]);
      tree_s3_sum <= add_saturate(tree_s2_sum[0], tree_s2_sum[1]);
    end
  end

  assign sum = tree_s3_sum;

endmodule
