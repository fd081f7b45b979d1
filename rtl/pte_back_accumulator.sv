module pte_back_accumulator
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                wake,

  input  logic                y_load,
  input  logic        [79:0]  y_word,

  input  logic [1:0]          next_rhs,
  input  logic                tree_valid,
  input  logic                tree_dependent,
  input  logic [1:0]          tree_rhs,
  input  logic [1:0]          tree_group,
  input  logic [2:0]          tree_first_group,
  input  logic [4:0]          tree_row,
  input  logic signed [39:0]  tree_sum,
  input  logic                tree_low_nonzero,

  output logic                narrow_valid,
  output logic signed [22:0]  narrow_value,
  output logic [1:0]          narrow_rhs,
  output logic [4:0]          narrow_row
);

  localparam int STAGES = 4;

  function automatic logic signed [39:0] subtract_saturate(input logic signed [39:0] a, input logic signed [39:0] b);
    return saturate40(42'(a) - 42'(b));
  endfunction

  // idle gate
  logic               clock_enable;
  logic               idle_clk;

  always_ff @(posedge clk) begin
    clock_enable <= wake;
  end

  pte_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  logic signed [19:0] y [PAIRS];
  logic signed [19:0] y_selected;
  logic signed [39:0] held [PAIRS][1:GROUPS-1];

  // y of the next column, from the right-hand side word
  always_ff @(posedge idle_clk) begin
    if (y_load) begin
      for (int rhs = 0; rhs < PAIRS; rhs++) begin
        y[rhs] <= y_word[20*rhs +: 20];
      end
    end
  end

  // y of the next tree sum, selected a cycle ahead and passed through when it
  // is loaded in that cycle
  always_ff @(posedge idle_clk) begin
    y_selected <= y_load ? y_word[20*next_rhs +: 20] : y[next_rhs];
  end

  // sums of the groups that do not wait for the newest solution entry
  always_ff @(posedge idle_clk) begin
    if (tree_valid && !tree_dependent) begin
      held[tree_rhs][tree_group] <= tree_sum;
    end
  end

  // one saturating subtraction per stage: the first group, then groups 1 to 3
  // when they lie above the first group
  logic               chain_valid [STAGES];
  logic signed [39:0] chain_value [STAGES];
  logic signed [39:0] chain_operand [STAGES];
  logic [1:0]         chain_rhs [STAGES];
  logic [2:0]         chain_first_group [STAGES];
  logic [4:0]         chain_row [STAGES];
  logic signed [39:0] step [STAGES];

  // y * 2^17 - t, with the borrow out of the low 17 bits from the tree
  logic signed [24:0] first_upper;
  logic        [16:0] first_lower;

  assign first_upper = 25'(y_selected) - 25'(signed'(tree_sum[39:17])) - 25'(tree_low_nonzero);
  assign first_lower = 17'd0 - tree_sum[16:0];
  assign step[0] = saturate40({first_upper, first_lower});

  // each stage's held sum is selected a stage ahead, which is safe because the
  // next column's sums arrive only after this chain has passed
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_step
    assign step[stage] = (chain_first_group[stage-1] < 3'(stage)) ?
                         subtract_saturate(chain_value[stage-1], chain_operand[stage-1]) :
                         chain_value[stage-1];
  end

  always_ff @(posedge idle_clk) begin
    if (reset) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        chain_valid[stage] <= 1'b0;
      end
    end else begin
      chain_valid[0] <= tree_valid && tree_dependent;
      for (int stage = 1; stage < STAGES; stage++) begin
        chain_valid[stage] <= chain_valid[stage-1];
      end
    end
  end

  always_ff @(posedge idle_clk) begin
    if (tree_valid && tree_dependent) begin
      chain_value[0] <= step[0];
      chain_operand[0] <= held[tree_rhs][1];
      chain_rhs[0] <= tree_rhs;
      chain_first_group[0] <= tree_first_group;
      chain_row[0] <= tree_row;
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (chain_valid[stage-1]) begin
        chain_value[stage] <= step[stage];
        chain_operand[stage] <= held[chain_rhs[stage-1]][(stage < GROUPS - 1) ? stage + 1 : GROUPS - 1];
        chain_rhs[stage] <= chain_rhs[stage-1];
        chain_first_group[stage] <= chain_first_group[stage-1];
        chain_row[stage] <= chain_row[stage-1];
      end
    end
  end

  pte_narrow u_narrow (
    .value   (42'(chain_value[STAGES-1])),
    .rounded (narrow_value)
  );

  assign narrow_valid = chain_valid[STAGES-1];
  assign narrow_rhs = chain_rhs[STAGES-1];
  assign narrow_row = chain_row[STAGES-1];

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
    clock_enable || !y_load && y_selected == y[next_rhs] && !tree_valid
                    && !chain_valid[0] && !chain_valid[1] && !chain_valid[2] && !chain_valid[3]
  );

endmodule
