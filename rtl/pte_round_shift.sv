module pte_round_shift (
  input  logic signed [41:0] biased,
  input  logic        [5:0]  amount,
  output logic signed [19:0] result,
  output logic               overflow
);

  logic signed [41:0] shifted;
  logic        [22:0] mask;

  // the result fits 20 bits when every bit from bit 19 + amount upwards equals
  // the sign, which is tested beside the shifter instead of after it
  assign shifted = biased >>> amount;

  always_comb begin
    for (int index = 0; index < 23; index++) begin
      mask[index] = 6'(index) >= amount;
    end
  end

  assign overflow = ((biased[41:19] ^ {23{biased[41]}}) & mask) != 23'd0;
  assign result = overflow ? {biased[41], {19{!biased[41]}}} : shifted[19:0];

endmodule
