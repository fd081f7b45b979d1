module pte_round_bias (
  input  logic signed [5:0]  shift,
  input  logic               negative,
  output logic        [41:0] bias
);

  // half an output step, less one for a negative value, rounds ties away from zero
  always_comb begin
    bias = '0;
    for (int index = 0; index < 41; index++) begin
      if (negative) begin
        bias[index] = 7'(index) + 7'sd1 < 7'(shift);
      end else begin
        bias[index] = 7'(index) + 7'sd1 == 7'(shift);
      end
    end
  end

endmodule
