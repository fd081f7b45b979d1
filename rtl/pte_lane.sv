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

  input  logic signed [19:0]  factor_entry,
  input  logic        [63:0]  sample_current,
  input  logic        [63:0]  sample_lagged,
  input  logic signed [19:0]  chain_in,

  output logic signed [39:0]  product_result,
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
  logic signed [39:0] accumulator [SLOTS];
  logic signed [19:0] narrowed [SLOTS];
  logic signed [19:0] scaled [SLOTS];
  logic signed [19:0] solution [16];
  logic signed [19:0] chain;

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
      A_NARROWED: next_a = narrowed[command.slot];
      default:    next_a = sample_a;
    endcase
  end

  always_comb begin
    case (command.b_select)
      B_ROW:      next_b = bcast_row;
      B_MANTISSA: next_b = signed'(bcast_mantissa);
      B_SAMPLE:   next_b = sample_b;
      default:    next_b = command.dependent ? bcast_row : solution[command.read_index];
    endcase
  end

  // operand stage
  logic               operand_valid;
  logic signed [19:0] operand_a;
  logic signed [19:0] operand_b;
  logic signed [19:0] operand_load;
  logic [2:0]         operand_kind;
  logic [2:0]         operand_slot;
  logic               operand_first;
  logic               operand_last;
  logic               operand_merge;
  logic               operand_mask;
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
      operand_b <= next_b;
      operand_load <= factor_entry;
      operand_kind <= command.kind;
      operand_slot <= command.slot;
      operand_first <= command.first;
      operand_last <= command.last;
      operand_merge <= command.merge_load;
      operand_mask <= command.mask;
      operand_exponent <= bcast_exponent;
    end
  end

  // multiplier stage 1: booth rows reduced to carry-save form
  logic [41:0]        partial_sum;
  logic [41:0]        partial_carry;
  logic               mul_s1_valid;
  logic [41:0]        mul_s1_sum;
  logic [41:0]        mul_s1_carry;
  logic signed [19:0] mul_s1_load;
  logic [2:0]         mul_s1_kind;
  logic [2:0]         mul_s1_slot;
  logic               mul_s1_last;
  logic               mul_s1_merge;
  logic               mul_s1_use_sum;
  logic               mul_s1_use_load;
  logic               mul_s1_use_product;
  logic               mul_s1_write;
  logic [18:0]        mul_s1_bias;
  logic signed [5:0]  mul_s1_shift;

  pte_multiplier u_multiplier (
    .a              (operand_a),
    .b              (operand_b),
    .negate_product (operand_kind == OP_MAC_SUB),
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

  assign scale_shift = {1'b0, 5'd19 - operand_exponent};

  pte_round_bias u_scale_bias (
    .shift    (scale_shift),
    .negative (operand_a[19]),
    .bias     (bias)
  );

  // stage 2 controls are decoded here, off its carry path
  always_ff @(posedge gated_clk) begin
    if (operand_valid) begin
      mul_s1_sum <= partial_sum;
      mul_s1_carry <= partial_carry;
      mul_s1_load <= operand_load;
      mul_s1_kind <= operand_kind;
      mul_s1_slot <= operand_slot;
      mul_s1_last <= operand_last;
      mul_s1_merge <= operand_merge;
      mul_s1_use_sum <= (operand_kind == OP_MAC_SUB || operand_kind == OP_MAC_ADD) && !operand_first;
      mul_s1_use_load <= operand_kind == OP_LOAD;
      mul_s1_use_product <= operand_kind != OP_LOAD && !(operand_kind == OP_PRODUCT && operand_mask);
      mul_s1_write <= operand_kind == OP_LOAD || operand_kind == OP_MAC_SUB || operand_kind == OP_MAC_ADD;
      mul_s1_bias <= (operand_kind == OP_SCALE) ? bias[18:0] : 19'd0;
      mul_s1_shift <= scale_shift;
    end
  end

  // multiplier stage 2: one carry-propagate add of the accumulator, the
  // rounding bias or the loaded value with the two product vectors
  logic signed [39:0] load_value;
  logic [41:0]        addend;
  logic [41:0]        product_sum;
  logic [41:0]        product_carry;
  logic [41:0]        merged_sum;
  logic [41:0]        merged_carry;
  logic signed [41:0] total;
  logic signed [39:0] saturated;
  logic signed [39:0] written_value;
  logic               product_used;

  assign load_value = 40'(mul_s1_load) <<< 19;

  assign addend = (mul_s1_use_sum ? 42'(accumulator[mul_s1_slot]) : 42'd0)
                | (mul_s1_use_load ? 42'(load_value) : 42'd0)
                | 42'(mul_s1_bias);
  assign product_used = mul_s1_use_product;
  assign product_sum = product_used ? mul_s1_sum : 42'd0;
  assign product_carry = product_used ? mul_s1_carry : 42'd0;
  assign merged_sum = addend ^ product_sum ^ product_carry;
  assign merged_carry = ((addend & product_sum) | (addend & product_carry) | (product_sum & product_carry)) << 1;
  assign total = merged_sum + merged_carry;

  always_comb begin
    if (total > 42'sh7f_ffff_ffff) begin
      saturated = 40'sh7f_ffff_ffff;
    end else if (total < -42'sh80_0000_0000) begin
      saturated = -40'sh80_0000_0000;
    end else begin
      saturated = total[39:0];
    end
  end

  logic               mul_s2_valid;
  logic signed [39:0] mul_s2_result;
  logic [2:0]         mul_s2_slot;
  logic               mul_s2_last;
  logic               mul_s2_scale;
  logic signed [5:0]  mul_s2_shift;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      mul_s2_valid <= 1'b0;
    end else begin
      mul_s2_valid <= mul_s1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (mul_s1_valid) begin
      mul_s2_result <= saturated;
      mul_s2_slot <= mul_s1_slot;
      mul_s2_last <= mul_s1_last;
      mul_s2_scale <= (mul_s1_kind == OP_SCALE);
      mul_s2_shift <= mul_s1_shift;
    end
  end

  // a merged load starts the next column in the slot whose sum is complete
  assign written_value = mul_s1_merge ? load_value : saturated;

  always_ff @(posedge gated_clk) begin
    if (mul_s1_valid && mul_s1_write) begin
      accumulator[mul_s1_slot] <= written_value;
    end
  end

  assign product_result = mul_s2_result;

  // narrowing of completed sums
  logic signed [19:0] narrow_value;

  pte_narrow u_narrow (
    .value  (mul_s2_result),
    .result (narrow_value)
  );

  always_ff @(posedge gated_clk) begin
    if (mul_s2_valid && mul_s2_last) begin
      narrowed[mul_s2_slot] <= narrow_value;
    end
  end

  // scaled value: rnd_sat(x * m, 19 - e, 20) from the biased product
  logic signed [19:0] scale_value;

  pte_round_shift u_round_shift (
    .biased (42'(mul_s2_result)),
    .shift  (mul_s2_shift),
    .result (scale_value)
  );

  always_ff @(posedge gated_clk) begin
    if (mul_s2_valid && mul_s2_scale) begin
      scaled[mul_s2_slot] <= scale_value;
      scale_result <= scale_value;
    end
  end

  // solution and right-hand side register file
  always_ff @(posedge gated_clk) begin
    if (command.rf_write) begin
      solution[command.rf_index] <= bcast_row;
    end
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
