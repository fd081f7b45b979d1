module pte_narrow (
  input  logic signed [39:0] value,
  output logic signed [19:0] result
);

  logic signed [40:0] biased;
  logic signed [21:0] shifted;

  // rnd_sat(value, 19, 20)
  assign biased = 41'(value) + ((value < 0) ? 41'sd262143 : 41'sd262144);
  assign shifted = biased[40:19];

  always_comb begin
    if (shifted > 22'sd524287) begin
      result = 20'sd524287;
    end else if (shifted < -22'sd524288) begin
      result = -20'sd524288;
    end else begin
      result = shifted[19:0];
    end
  end

endmodule
