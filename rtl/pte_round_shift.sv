module pte_round_shift (
  input  logic signed [41:0] biased,
  input  logic signed [5:0]  shift,
  output logic signed [19:0] result
);

  logic signed [41:0] shifted_right;
  logic signed [59:0] shifted_left;
  logic signed [59:0] shifted;
  logic [4:0]         left_amount;

  assign left_amount = (shift < 6'sd0) ? 5'(-shift) : 5'd0;
  assign shifted_right = biased >>> ((shift > 6'sd0) ? shift : 6'sd0);
  assign shifted_left = 60'(biased) <<< left_amount;
  assign shifted = (shift < 6'sd0) ? shifted_left : 60'(shifted_right);

  always_comb begin
    if (shifted > 60'sd524287) begin
      result = 20'sd524287;
    end else if (shifted < -60'sd524288) begin
      result = -20'sd524288;
    end else begin
      result = shifted[19:0];
    end
  end

endmodule
