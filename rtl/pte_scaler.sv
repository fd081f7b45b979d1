module pte_scaler (
  input  logic                clk,
  input  logic                reset,

  input  logic                recip_load,
  input  logic        [19:0]  recip_mantissa,
  input  logic        [4:0]   recip_exponent,

  input  logic                in_valid,
  input  logic signed [19:0]  in_value,
  input  logic [6:0]          in_tag,

  output logic                out_valid,
  output logic signed [19:0]  out_value,
  output logic [6:0]          out_tag
);

  logic [19:0] mantissa;
  logic [4:0]  exponent;

  // reciprocal of the column being solved, from the right-hand side word
  always_ff @(posedge clk) begin
    if (recip_load) begin
      mantissa <= recip_mantissa;
      exponent <= recip_exponent;
    end
  end

  // operand stage
  logic               scaler_s0_valid;
  logic signed [19:0] scaler_s0_value;
  logic signed [19:0] scaler_s0_mantissa;
  logic signed [5:0]  scaler_s0_shift;
  logic [6:0]         scaler_s0_tag;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      scaler_s0_value <= in_value;
      scaler_s0_mantissa <= signed'(mantissa);
      scaler_s0_shift <= {1'b0, 5'd19 - exponent};
      scaler_s0_tag <= in_tag;
    end
  end

  // multiplier stage 1
  logic [41:0]        partial_sum;
  logic [41:0]        partial_carry;
  logic               mul_s1_valid;
  logic [41:0]        mul_s1_sum;
  logic [41:0]        mul_s1_carry;
  logic signed [5:0]  mul_s1_shift;
  logic               mul_s1_negative;
  logic [6:0]         mul_s1_tag;

  pte_multiplier u_multiplier (
    .a              (scaler_s0_value),
    .b              (scaler_s0_mantissa),
    .negate_product (1'b0),
    .sum            (partial_sum),
    .carry          (partial_carry)
  );

  always_ff @(posedge clk) begin
    if (scaler_s0_valid) begin
      mul_s1_sum <= partial_sum;
      mul_s1_carry <= partial_carry;
      mul_s1_shift <= scaler_s0_shift;
      mul_s1_negative <= scaler_s0_value[19];
      mul_s1_tag <= scaler_s0_tag;
    end
  end

  // multiplier stage 2: product plus the rounding bias
  logic [41:0]        bias;
  logic [41:0]        merged_sum;
  logic [41:0]        merged_carry;
  logic               mul_s2_valid;
  logic signed [41:0] mul_s2_biased;
  logic signed [5:0]  mul_s2_shift;
  logic [6:0]         mul_s2_tag;

  pte_round_bias u_round_bias (
    .shift    (mul_s1_shift),
    .negative (mul_s1_negative),
    .bias     (bias)
  );

  assign merged_sum = bias ^ mul_s1_sum ^ mul_s1_carry;
  assign merged_carry = ((bias & mul_s1_sum) | (bias & mul_s1_carry) | (mul_s1_sum & mul_s1_carry)) << 1;

  always_ff @(posedge clk) begin
    if (mul_s1_valid) begin
      mul_s2_biased <= merged_sum + merged_carry;
      mul_s2_shift <= mul_s1_shift;
      mul_s2_tag <= mul_s1_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scaler_s0_valid <= 1'b0;
      mul_s1_valid <= 1'b0;
      mul_s2_valid <= 1'b0;
    end else begin
      scaler_s0_valid <= in_valid;
      mul_s1_valid <= scaler_s0_valid;
      mul_s2_valid <= mul_s1_valid;
    end
  end

  pte_round_shift u_round_shift (
    .biased (mul_s2_biased),
    .shift  (mul_s2_shift),
    .result (out_value)
  );

  assign out_valid = mul_s2_valid;
  assign out_tag = mul_s2_tag;

endmodule
