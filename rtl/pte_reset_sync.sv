module pte_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic reset_stage1;
  logic reset_stage2;

  // both edges of the reset are synchronized, so the internal reset and
  // every output gated by it change only after a clock edge
  always_ff @(posedge clk) begin
    reset_stage1 <= reset_n;
    reset_stage2 <= reset_stage1;
  end

  // the pin drives the reset directly in test mode
  assign reset = test_mode ? ~reset_n : ~reset_stage2;

endmodule
