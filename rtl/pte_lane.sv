module pte_lane
  import pte_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                clock_enable,
  input  lane_command_t       command,
  input  lane_write_t         write_command,
  input  logic signed [19:0]  bcast_row,
  input  logic        [19:0]  bcast_mantissa,
  input  logic        [4:0]   bcast_exponent,
  input  logic        [15:0]  rf_select,

  input  logic signed [19:0]  factor_entry,
  input  logic        [63:0]  sample_current,
  input  logic        [63:0]  sample_lagged,
  input  logic signed [19:0]  chain_in,

  output logic signed [41:0]  product_result,
  output logic signed [19:0]  scale_result,
  output logic signed [19:0]  write_value,
  output logic signed [19:0]  chain_out
);

  localparam int SLOTS = GROUPS + 1;
  localparam int CURRENT_PAIR = LANE / 4;
  localparam int LAGGED_PAIR = LANE % 4;

  logic gated_clk;

  pte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // lane storage
  logic signed [41:0] accumulator [SLOTS];
  logic signed [22:0] narrowed [SLOTS];
  logic signed [19:0] scaled [SLOTS];
  logic signed [19:0] solution [16];
  logic signed [19:0] chain;

  // storage write enables
  logic [SLOTS-1:0]   accumulator_write;
  logic [SLOTS-1:0]   narrowed_write;
  logic [SLOTS-1:0]   scaled_write;
  logic               scale_write;

  // operand selection
  logic signed [19:0] sample_a;
  logic signed [19:0] sample_b;
  logic signed [19:0] next_a;
  logic signed [19:0] next_b;
  logic signed [15:0] current_word;

  assign current_word = command.pair_high ? sample_current[16*(CURRENT_PAIR+2) +: 16] : sample_current[16*CURRENT_PAIR +: 16];
  assign sample_a = 20'(current_word);
  assign sample_b = 20'(signed'(sample_lagged[16*LAGGED_PAIR +: 16]));

  always_comb begin
    case (command.a_select)
      A_FACTOR:   next_a = factor_entry;
      A_SCALED:   next_a = scaled[command.slot];
      A_NARROWED: next_a = saturate20(narrowed[command.slot]);
      default:    next_a = sample_a;
    endcase
  end

  // a load or a masked product multiplies by zero, so that stage 2 needs no
  // product gating, and the multiplier's booth digits are encoded here
  always_comb begin
    case (command.b_select)
      B_ROW:      next_b = bcast_row;
      B_MANTISSA: next_b = signed'(bcast_mantissa);
      B_SAMPLE:   next_b = sample_b;
      default:    next_b = command.dependent ? bcast_row : solution[command.read_index];
    endcase
    if (command.kind == OP_LOAD || (command.kind == OP_PRODUCT && command.mask)) begin
      next_b = '0;
    end
  end

  // operand stage
  logic               operand_valid;
  logic signed [19:0] operand_a;
  booth_t             operand_digits;
  logic signed [19:0] operand_load;
  logic [2:0]         operand_kind;
  logic [2:0]         operand_slot;
  logic               operand_first;
  logic               operand_last;
  logic               operand_merge;
  logic [4:0]         operand_exponent;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= command.valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (command.valid) begin
      if (!command.a_hold) begin
        operand_a <= next_a;
      end
      operand_digits <= booth_digits(next_b, command.kind == OP_MAC_SUB);
      operand_load <= factor_entry;
      operand_kind <= command.kind;
      operand_slot <= command.slot;
      operand_first <= command.first;
      operand_last <= command.last;
      operand_merge <= command.merge_load;
      operand_exponent <= bcast_exponent;
    end
  end

  // multiplier stage 1: booth rows reduced to carry-save form, and the addend
  // of stage 2 read from its accumulator slot
  logic [41:0]        partial_sum;
  logic [41:0]        partial_carry;
  logic               mul_s1_valid;
  logic [41:0]        mul_s1_sum;
  logic [41:0]        mul_s1_carry;
  logic signed [41:0] mul_s1_addend;
  logic               mul_s1_feedback;
  logic signed [41:0] mul_s1_load;
  logic [2:0]         mul_s1_slot;
  logic [SLOTS-1:0]   mul_s1_write;
  logic               mul_s1_last;
  logic               mul_s1_merge;
  logic               mul_s1_scale;
  logic signed [5:0]  mul_s1_shift;
  logic signed [41:0] mul_s2_result;
  logic signed [41:0] mul_s2_load;
  logic               mul_s2_merge;
  logic signed [5:0]  mul_s2_shift;

  pte_multiplier u_multiplier (
    .a              (operand_a),
    .digits         (operand_digits),
    .addend         (42'd0),
    .sum            (partial_sum),
    .carry          (partial_carry)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      mul_s1_valid <= 1'b0;
    end else begin
      mul_s1_valid <= operand_valid;
    end
  end

  // the reciprocal exponent never exceeds 19, so the scaling shift is a right
  // shift and its rounding bias lies below bit 19
  logic signed [5:0]  scale_shift;
  logic [41:0]        bias;
  logic               use_sum;
  logic               writes_slot;
  logic signed [41:0] load_value;
  logic signed [41:0] addend;

  assign scale_shift = {1'b0, 5'd19 - operand_exponent};

  pte_round_bias u_scale_bias (
    .shift    (scale_shift),
    .negative (operand_a[19]),
    .bias     (bias)
  );

  // the accumulator holds the unsaturated sum and is saturated here, on its
  // way into the next sum, which gives sat40 after every step
  assign use_sum = (operand_kind == OP_MAC_SUB || operand_kind == OP_MAC_ADD) && !operand_first;
  assign writes_slot = operand_kind == OP_LOAD || operand_kind == OP_MAC_SUB || operand_kind == OP_MAC_ADD;
  assign load_value = 42'(operand_load) <<< 19;

  // the slot written by the operation two ahead is taken from stage 2's
  // registers, because the accumulator is written from them a cycle later
  logic signed [41:0] slot_value;

  assign slot_value = accumulator_write[operand_slot] ? (mul_s2_merge ? mul_s2_load : mul_s2_result) : accumulator[operand_slot];

  always_comb begin
    addend = '0;
    if (use_sum) begin
      addend = 42'(saturate40(slot_value));
    end else if (operand_kind == OP_LOAD) begin
      addend = load_value;
    end else if (operand_kind == OP_SCALE) begin
      addend = signed'({23'd0, bias[18:0]});
    end
  end

  // a sum that follows its own slot's previous operation takes that result
  // from stage 2, because the accumulator is written one cycle too late
  always_ff @(posedge gated_clk) begin
    if (operand_valid) begin
      mul_s1_sum <= partial_sum;
      mul_s1_carry <= partial_carry;
      mul_s1_addend <= addend;
      mul_s1_feedback <= use_sum && mul_s1_valid && mul_s1_write[operand_slot];
      mul_s1_load <= load_value;
      mul_s1_slot <= operand_slot;
      mul_s1_write <= writes_slot ? SLOTS'(1) << operand_slot : '0;
      mul_s1_last <= operand_last;
      mul_s1_merge <= operand_merge;
      mul_s1_scale <= operand_kind == OP_SCALE;
      mul_s1_shift <= scale_shift;
    end
  end

  // multiplier stage 2: one carry-propagate add of the addend and the two
  // product vectors
  logic [41:0]        stage_addend;
  logic [41:0]        merged_sum;
  logic [41:0]        merged_carry;
  logic signed [41:0] total;
  assign stage_addend = mul_s1_feedback ? mul_s2_result : mul_s1_addend;
  assign merged_sum = stage_addend ^ mul_s1_sum ^ mul_s1_carry;
  assign merged_carry = ((stage_addend & mul_s1_sum) | (stage_addend & mul_s1_carry) | (mul_s1_sum & mul_s1_carry)) << 1;
  assign total = merged_sum + merged_carry;

  always_ff @(posedge gated_clk) begin
    if (mul_s1_valid) begin
      mul_s2_result <= total;
      mul_s2_load <= mul_s1_load;
      mul_s2_merge <= mul_s1_merge;
      mul_s2_shift <= mul_s1_shift;
    end
  end

  // write enables of the lane storage, decoded from stage 1 a cycle ahead
  // because each drives a clock gate, whose enable must settle before its
  // clock arrives
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      accumulator_write <= '0;
      narrowed_write <= '0;
      scaled_write <= '0;
      scale_write <= 1'b0;
    end else begin
      accumulator_write <= mul_s1_valid ? mul_s1_write : '0;
      narrowed_write <= (mul_s1_valid && mul_s1_last) ? SLOTS'(1) << mul_s1_slot : '0;
      scaled_write <= (mul_s1_valid && mul_s1_scale) ? SLOTS'(1) << mul_s1_slot : '0;
      scale_write <= mul_s1_valid && mul_s1_scale;
    end
  end

  // the accumulator is written a cycle after stage 2, from its registers, so
  // that the sum drives nothing but them; a merged load starts the next column
  // in the slot whose sum is complete
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_accumulator
    logic               slot_clk;
    logic signed [41:0] entry;

    pte_clock_gate u_clock_gate (
      .clk         (gated_clk),
      .enable      (accumulator_write[slot] | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= mul_s2_merge ? mul_s2_load : mul_s2_result;
    end

    assign accumulator[slot] = entry;
  end

  // the feedback carries the sum, so it must never follow a merged load, and
  // it is not saturated, which the solver's schedule and the exact block sums
  // of the correlation make safe
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  feedback_after_merge: assert property (
    @(posedge gated_clk) disable iff (reset || !reset_seen)
    operand_valid && use_sum && mul_s1_valid && mul_s1_write[operand_slot] |-> !mul_s1_merge
  );

  feedback_in_range: assert property (
    @(posedge gated_clk) disable iff (reset || !reset_seen)
    mul_s1_valid && mul_s1_feedback |-> mul_s2_result[41:39] == {3{mul_s2_result[41]}}
  );

  assign product_result = mul_s2_result;

  // narrowing of completed sums, saturated when the scaling reads them
  logic signed [22:0] narrow_value;

  pte_narrow u_narrow (
    .value   (mul_s2_result),
    .rounded (narrow_value)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_narrowed
    logic               slot_clk;
    logic signed [22:0] entry;

    pte_clock_gate u_clock_gate (
      .clk         (gated_clk),
      .enable      (narrowed_write[slot] | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= narrow_value;
    end

    assign narrowed[slot] = entry;
  end

  // scaled value: rnd_sat(x * m, 19 - e, 20) from the biased product
  logic signed [19:0] scale_value;

  pte_round_shift u_round_shift (
    .biased   (mul_s2_result),
    .amount   (mul_s2_shift),
    .result   (scale_value),
    .overflow ()
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_scaled
    logic               slot_clk;
    logic signed [19:0] entry;

    pte_clock_gate u_clock_gate (
      .clk         (gated_clk),
      .enable      (scaled_write[slot] | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= scale_value;
    end

    assign scaled[slot] = entry;
  end

  logic scale_clk;

  pte_clock_gate u_scale_gate (
    .clk         (gated_clk),
    .enable      (scale_write | reset),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_result <= scale_value;
  end

  // solution and right-hand side register file, one gate per entry
  for (genvar index = 0; index < 16; index++) begin : g_solution
    logic               entry_clk;
    logic signed [19:0] entry;

    pte_clock_gate u_clock_gate (
      .clk         (gated_clk),
      .enable      (rf_select[index] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bcast_row;
    end

    assign solution[index] = entry;
  end

  // expansion shift chain
  always_ff @(posedge gated_clk) begin
    chain <= chain_in;
  end

  assign chain_out = chain;

  // factor RAM write value
  always_comb begin
    case (write_command.source)
      W_SCALED:   write_value = scaled[write_command.slot];
      W_CHAIN:    write_value = chain;
      W_SOLUTION: write_value = solution[4'(write_command.index)];
      default:    write_value = 20'sd0;
    endcase
  end

endmodule
