module accumulator_reset_check
  import pte_pkg::*;
#(
  parameter int SLOT = 3
) (
  input  logic                clk,
  input  logic                reset_in,
  input  logic                clock_enable_in,
  input  lane_command_t       command_in,
  input  lane_write_t         write_command,
  input  logic signed [19:0]  bcast_row,
  input  logic        [19:0]  bcast_mantissa,
  input  logic        [4:0]   bcast_exponent,
  input  logic        [15:0]  rf_select_in,
  input  logic signed [19:0]  factor_entry,
  input  logic        [63:0]  sample_current,
  input  logic        [63:0]  sample_lagged,
  input  logic signed [19:0]  chain_in
);

  // the broadcast registers drive these, so they change only at a rising edge
  logic          reset = 1'b0;
  logic          clock_enable = 1'b0;
  lane_command_t command = '0;
  logic [15:0]   rf_select = '0;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    clock_enable <= clock_enable_in;
    command <= command_in;
    rf_select <= rf_select_in;
  end

  logic signed [41:0] product_result;
  logic signed [19:0] scale_result;
  logic signed [19:0] write_value;
  logic signed [19:0] chain_out;

  pte_lane #(.LANE(6)) u_lane (.scan_en (1'b0), .*);

  // the mutant's slot: the gate of the real slot without reset in its enable
  logic               mutant_clk;
  logic signed [41:0] mutant_entry;

  pte_clock_gate u_mutant_gate (
    .clk         (u_lane.gated_clk),
    .enable      (u_lane.accumulator_write[SLOT]),
    .test_enable (1'b0),
    .gated_clk   (mutant_clk)
  );

  always_ff @(posedge mutant_clk) begin
    mutant_entry <= u_lane.mul_s2_merge ? u_lane.mul_s2_load : u_lane.mul_s2_result;
  end

  // started: the lane has taken a load or a sum into the slot since the reset.
  // operand_started is started as it was when the operation now in the
  // operand stage was taken.
  logic taken;
  logic slot_write;
  logic slot_sum;
  logic started = 1'b0;
  logic operand_started = 1'b0;

  assign taken = clock_enable && !reset && command.valid;
  assign slot_write = command.slot == 3'(SLOT) && (command.kind == OP_LOAD || command.kind == OP_MAC_SUB || command.kind == OP_MAC_ADD);
  assign slot_sum = command.slot == 3'(SLOT) && (command.kind == OP_MAC_SUB || command.kind == OP_MAC_ADD) && !command.first;

  always_ff @(posedge clk) begin
    if (reset)
      started <= 1'b0;
    else if (taken && slot_write)
      started <= 1'b1;
    if ((clock_enable || reset) && command.valid)
      operand_started <= started;
  end

  // the solver's order: every sum into a slot starts with a load or a first
  // product after the reset
`ifndef UNSTARTED
  proof_assume u_sum_after_start (.condition (!(taken && slot_sum) || started));
`endif

  // the entry goes into a sum only when neither of the two operations ahead
  // writes the slot, and it is then the same in both
  logic entry_read;

  assign entry_read = u_lane.operand_valid && u_lane.use_sum && u_lane.operand_slot == 3'(SLOT)
                   && !u_lane.accumulator_write[SLOT] && !(u_lane.mul_s1_valid && u_lane.mul_s1_write[SLOT]);

  proof_assert u_entry_read (.condition (!entry_read || mutant_entry == u_lane.accumulator[SLOT]));

`ifndef UNSTARTED
  // invariants
  logic entry_same;
  logic write_ahead;
  logic operand_in_slot;

  assign entry_same = mutant_entry == u_lane.accumulator[SLOT];
  assign write_ahead = u_lane.accumulator_write[SLOT] || (u_lane.mul_s1_valid && u_lane.mul_s1_write[SLOT]);

  assign operand_in_slot = u_lane.operand_valid && u_lane.operand_slot == 3'(SLOT);

  proof_assert u_started (.condition (!started || entry_same || write_ahead || (operand_in_slot && u_lane.writes_slot)));
  proof_assert u_operand_started (.condition (!(operand_in_slot && operand_started) || entry_same || write_ahead));
  proof_assert u_sum_started (.condition (!(operand_in_slot && u_lane.use_sum) || operand_started));
`endif

endmodule
