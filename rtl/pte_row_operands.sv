module pte_row_operands
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                wake,

  input  logic                capture,
  input  logic [4:0]          capture_index,
  input  logic [2:0]          capture_lane,
  input  logic [159:0]        factor_word,

  input  logic signed [19:0]  scale_result [LANES],
  input  logic                hold_local_load,
  input  logic [2:0]          hold_local_lane,
  input  logic                hold_next_load,
  input  logic                hold_next_parity,
  input  logic [2:0]          hold_next_lane,

  input  logic [4:0]          read_index,
  input  logic                read_parity,
  output logic signed [19:0]  row_value,
  output logic signed [19:0]  local_value,
  output logic signed [19:0]  next_value
);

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

  logic signed [19:0] row [ORDER];
  logic signed [19:0] hold_local;
  logic signed [19:0] hold_next [2];

  // entries of the next column's row, taken from the factor words as they pass
  always_ff @(posedge idle_clk) begin
    if (capture) begin
      row[capture_index] <= factor_word[20*capture_lane +: 20];
    end
  end

  // entries that the lanes have just scaled
  always_ff @(posedge idle_clk) begin
    if (hold_local_load) begin
      hold_local <= scale_result[hold_local_lane];
    end
    if (hold_next_load) begin
      hold_next[hold_next_parity] <= scale_result[hold_next_lane];
    end
  end

  // the entry is read a cycle ahead of the broadcast load
  always_ff @(posedge idle_clk) begin
    row_value <= row[read_index];
  end

  assign next_value = hold_next[read_parity];

  // the first local product may issue in the cycle the entry is scaled
  assign local_value = hold_local_load ? scale_result[hold_local_lane] : hold_local;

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
    clock_enable || !capture && !hold_local_load && !hold_next_load && row_value == row[read_index]
  );

endmodule
