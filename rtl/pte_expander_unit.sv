module pte_expander_unit (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                wake,

  input  logic signed [39:0]  corr_entry,
  input  logic                diagonal_load,
  input  logic                diagonal_first,
  input  logic                shift_load,
  input  logic                ridge_add,
  input  logic        [17:0]  ridge,

  output logic signed [19:0]  stream_value
);

  // idle gate, for the expander, which has no reset of its own
  logic clock_enable;
  logic idle_clk;

  always_ff @(posedge clk) begin
    clock_enable <= wake;
  end

  pte_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  pte_expander u_datapath (
    .clk            (idle_clk),
    .corr_entry     (corr_entry),
    .diagonal_load  (diagonal_load),
    .diagonal_first (diagonal_first),
    .shift_load     (shift_load),
    .ridge_add      (ridge_add),
    .ridge          (ridge),
    .stream_value   (stream_value)
  );

  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // every register behind the idle gate holds what it would load while the gate is closed
  idle_gate_settled: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    clock_enable || !diagonal_load && !shift_load
                    && u_datapath.round_s1_value == u_datapath.shifted[19:0]
                    && u_datapath.round_s1_fits == u_datapath.fits
                    && u_datapath.round_s1_up == u_datapath.round_up
                    && u_datapath.round_s1_negative == u_datapath.negative
                    && u_datapath.round_s2_value == u_datapath.total_saturated
  );

endmodule
