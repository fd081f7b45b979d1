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

  localparam int LEFT = 17;
  localparam int WIDTH = 40 + LEFT;

  logic signed [39:0] largest;
  logic signed [5:0]  next_shift;
  logic [5:0]         next_amount;
  logic [37:0]        next_fit_mask;
  logic [39:0]        next_half_mask;
  logic [39:0]        next_sticky_mask;
  logic [5:0]         amount;
  logic [37:0]        fit_mask;
  logic [39:0]        half_mask;
  logic [39:0]        sticky_mask;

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

  // masks of the entry bits that decide the result: bit i of the fit mask
  // covers entry bit i + 2, which must equal the sign for the result to fit
  // 20 bits; the half and sticky masks pick the bit below the kept ones and
  // the bits below that
  assign next_amount = 6'(next_shift + 6'sd17);

  always_comb begin
    for (int index = 0; index < 38; index++) begin
      next_fit_mask[index] = 6'(index) >= next_amount;
    end
    for (int index = 0; index < 40; index++) begin
      next_half_mask[index] = 7'(index) + 7'd18 == 7'(next_amount);
      next_sticky_mask[index] = 7'(index) + 7'd18 < 7'(next_amount);
    end
  end

  // the shift and its masks are fixed for the whole expansion
  always_ff @(posedge clk) begin
    if (shift_load) begin
      amount <= next_amount;
      fit_mask <= next_fit_mask;
      half_mask <= next_half_mask;
      sticky_mask <= next_sticky_mask;
    end
  end

  // a(p, q, k) = rnd_sat(C, shift, 20), first the shift by shift bits as a
  // right shift of amount bits after a left shift by 17, with the rounding
  // decision and the overflow test beside it
  logic signed [WIDTH-1:0] shifted;
  logic               negative;
  logic               fits;
  logic               round_up;
  logic               round_s1_fits;
  logic               round_s1_up;
  logic               round_s1_negative;
  logic signed [19:0] round_s1_value;

  assign shifted = (WIDTH'(corr_entry) <<< LEFT) >>> amount;
  assign negative = corr_entry[39];

  assign fits = ((corr_entry[39:2] ^ {38{negative}}) & fit_mask) == 38'd0;
  assign round_up = (corr_entry & half_mask) != 40'd0 && (!negative || (corr_entry & sticky_mask) != 40'd0);

  always_ff @(posedge clk) begin
    round_s1_value <= shifted[19:0];
    round_s1_fits <= fits;
    round_s1_up <= round_up;
    round_s1_negative <= negative;
  end

  // then the rounding increment and, on the diagonal of T, RIDGE in one add:
  // rnd_sat(a + RIDGE, 0, 20) equals the saturation of the unsaturated sum,
  // because RIDGE is not negative
  logic signed [19:0] base;
  logic signed [21:0] total;
  logic signed [19:0] total_saturated;
  logic signed [19:0] round_s2_value;

  assign base = round_s1_fits ? round_s1_value : {round_s1_negative, {19{!round_s1_negative}}};
  assign total = 22'(base) + 22'(signed'({1'b0, ridge_add ? ridge : 18'd0})) + 22'(round_s1_fits && round_s1_up);

  assign total_saturated = (total[21:19] != {3{total[21]}}) ? {total[21], {19{!total[21]}}} : total[19:0];

  always_ff @(posedge clk) begin
    round_s2_value <= total_saturated;
  end

  assign stream_value = round_s2_value;

endmodule
