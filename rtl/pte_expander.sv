module pte_expander (
  input  logic                clk,

  input  logic signed [39:0]  corr_entry,
  input  logic                diagonal_load,
  input  logic                diagonal_first,
  input  logic                shift_load,
  input  logic                ridge_add,
  input  logic        [17:0]  ridge,

  output logic signed [19:0]  stream_value
);

  logic signed [39:0] largest;
  logic signed [5:0]  shift;
  logic signed [5:0]  next_shift;
  logic [41:0]        bias;
  logic signed [41:0] round_s1_biased;
  logic signed [19:0] rounded;
  logic signed [19:0] round_s2_value;
  logic signed [20:0] loaded;

  // largest diagonal entry of lag 0
  always_ff @(posedge clk) begin
    if (diagonal_load && (diagonal_first || corr_entry > largest)) begin
      largest <= corr_entry;
    end
  end

  // common shift: msb(D) - 17, so that D >> shift lies in [2^17, 2^18)
  always_comb begin
    next_shift = 6'sd0;
    if (largest > 40'sd0) begin
      for (int bit_index = 0; bit_index < 39; bit_index++) begin
        if (largest[bit_index]) begin
          next_shift = 6'(bit_index - 17);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_load) begin
      shift <= next_shift;
    end
  end

  // a(p, q, k) = rnd_sat(C, shift, 20)
  pte_round_bias u_round_bias (
    .shift    (shift),
    .negative (corr_entry[39]),
    .bias     (bias)
  );

  always_ff @(posedge clk) begin
    round_s1_biased <= 42'(corr_entry) + signed'(bias);
  end

  pte_round_shift u_round_shift (
    .biased (round_s1_biased),
    .shift  (shift),
    .result (rounded)
  );

  always_ff @(posedge clk) begin
    round_s2_value <= rounded;
  end

  // diagonal of T: rnd_sat(a(q, q, 0) + RIDGE, 0, 20)
  assign loaded = 21'(round_s2_value) + 21'(signed'({1'b0, ridge}));
  assign stream_value = !ridge_add ? round_s2_value : (loaded > 21'sd524287) ? 20'sd524287 : loaded[19:0];

endmodule
