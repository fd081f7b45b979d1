module pte_scaler
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                wake,

  input  logic                recip_load,
  input  logic        [19:0]  recip_mantissa,
  input  logic        [4:0]   recip_exponent,

  input  logic                in_valid,
  input  logic signed [22:0]  in_value,
  input  logic [6:0]          in_tag,

  output logic                out_valid,
  output logic signed [19:0]  out_value,
  output logic [6:0]          out_tag,
  output logic                out_saturated
);

  // idle gate
  logic        clock_enable;
  logic        idle_clk;

  always_ff @(posedge clk) begin
    clock_enable <= wake;
  end

  pte_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  booth_t      mantissa_digits;
  logic [4:0]  exponent;

  // reciprocal of the column being solved, from the right-hand side word, kept
  // as the multiplier's booth digits
  always_ff @(posedge idle_clk) begin
    if (recip_load) begin
      mantissa_digits <= booth_digits(recip_mantissa, 1'b0);
      exponent <= recip_exponent;
    end
  end

  // operand stage
  logic               scaler_s0_valid;
  logic signed [22:0] scaler_s0_value;
  logic signed [19:0] operand;
  booth_t             scaler_s0_digits;
  logic [5:0]         scaler_s0_shift;
  logic [6:0]         scaler_s0_tag;

  always_ff @(posedge idle_clk) begin
    if (in_valid) begin
      scaler_s0_value <= in_value;
      scaler_s0_digits <= mantissa_digits;
      scaler_s0_shift <= {1'b0, 5'd19 - exponent};
      scaler_s0_tag <= in_tag;
    end
  end

  // multiplier stage 1, with the rounding bias as a further row
  logic [41:0]        bias;
  logic [41:0]        partial_sum;
  logic [41:0]        partial_carry;
  logic               mul_s1_valid;
  logic [41:0]        mul_s1_sum;
  logic [41:0]        mul_s1_carry;
  logic [5:0]         mul_s1_shift;
  logic [6:0]         mul_s1_tag;
  logic               mul_s1_saturated;
  logic               numerator_saturated;

  // the narrowed value arrives rounded and is saturated here
  assign operand = saturate20(scaler_s0_value);
  assign numerator_saturated = scaler_s0_value[22:19] != {4{scaler_s0_value[22]}};

  pte_round_bias u_round_bias (
    .shift    (scaler_s0_shift),
    .negative (scaler_s0_value[22]),
    .bias     (bias)
  );

  pte_multiplier u_multiplier (
    .a              (operand),
    .digits         (scaler_s0_digits),
    .addend         (bias),
    .sum            (partial_sum),
    .carry          (partial_carry)
  );

  always_ff @(posedge idle_clk) begin
    if (scaler_s0_valid) begin
      mul_s1_sum <= partial_sum;
      mul_s1_carry <= partial_carry;
      mul_s1_shift <= scaler_s0_shift;
      mul_s1_tag <= scaler_s0_tag;
      mul_s1_saturated <= numerator_saturated;
    end
  end

  // multiplier stage 2: the carry-propagate add of the biased product
  logic               mul_s2_valid;
  logic signed [41:0] mul_s2_biased;
  logic [5:0]         mul_s2_shift;
  logic [6:0]         mul_s2_tag;
  logic               mul_s2_saturated;

  always_ff @(posedge idle_clk) begin
    if (mul_s1_valid) begin
      mul_s2_biased <= mul_s1_sum + mul_s1_carry;
      mul_s2_shift <= mul_s1_shift;
      mul_s2_tag <= mul_s1_tag;
      mul_s2_saturated <= mul_s1_saturated;
    end
  end

  // output stage: the shift and saturation, registered because the result is
  // broadcast across the whole lane array
  logic               scaled_valid;
  logic signed [19:0] scaled_value;
  logic signed [19:0] scaled_next;
  logic [6:0]         scaled_tag;
  logic               scaled_saturated;
  logic               shift_saturated;

  pte_round_shift u_round_shift (
    .biased   (mul_s2_biased),
    .amount   (mul_s2_shift),
    .result   (scaled_next),
    .overflow (shift_saturated)
  );

  always_ff @(posedge idle_clk) begin
    if (mul_s2_valid) begin
      scaled_value <= scaled_next;
      scaled_tag <= mul_s2_tag;
      scaled_saturated <= mul_s2_saturated || shift_saturated;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (reset) begin
      scaler_s0_valid <= 1'b0;
      mul_s1_valid <= 1'b0;
      mul_s2_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      scaler_s0_valid <= in_valid;
      mul_s1_valid <= scaler_s0_valid;
      mul_s2_valid <= mul_s1_valid;
      scaled_valid <= mul_s2_valid;
    end
  end

  assign out_valid = scaled_valid;
  assign out_value = scaled_value;
  assign out_tag = scaled_tag;
  assign out_saturated = scaled_saturated;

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
    clock_enable || !recip_load && !in_valid && !scaler_s0_valid && !mul_s1_valid && !mul_s2_valid && !scaled_valid
  );

endmodule
