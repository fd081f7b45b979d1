module expander_shift_check (
  input  logic               clk,
  input  logic               start,
  input  logic signed [39:0] corr_entry,
  input  logic               ridge_add,
  input  logic [17:0]        ridge
);

  // cycles since the solver took a start, as the solver issues the expansion:
  // the four lag-0 diagonals reach the expander at 5 to 8, the shift strobe at
  // 9, and the stream from 12 on, one entry a cycle. 31 stands for any later
  // cycle, and the next start comes after it.
`ifdef FIRST
  logic [4:0] since_start = 5'd4;
`else
  logic [4:0] since_start = 5'd31;
`endif
  logic       expanded = 1'b0;
  logic       diagonal_load;
  logic       diagonal_first;
  logic       shift_load;
  logic signed [19:0] stream_value;
  logic signed [19:0] mutant_value;

  always_ff @(posedge clk) begin
    if (start && since_start == 5'd31)
      since_start <= 5'd0;
    else if (since_start != 5'd31)
      since_start <= since_start + 5'd1;
    if (shift_load)
      expanded <= 1'b1;
  end

  assign diagonal_load = since_start >= 5'd5 && since_start <= 5'd8;
  assign diagonal_first = since_start == 5'd5;
  assign shift_load = since_start == 5'd9;

  pte_expander u_expander (
    .clk            (clk),
    .corr_entry     (corr_entry),
    .diagonal_load  (diagonal_load),
    .diagonal_first (diagonal_first),
    .shift_load     (shift_load),
    .ridge_add      (ridge_add),
    .ridge          (ridge),
    .stream_value   (stream_value)
  );

  // the mutant loads the shift in every cycle but the strobe's
  pte_expander u_mutant (
    .clk            (clk),
    .corr_entry     (corr_entry),
    .diagonal_load  (diagonal_load),
    .diagonal_first (diagonal_first),
    .shift_load     (!shift_load),
    .ridge_add      (ridge_add),
    .ridge          (ridge),
    .stream_value   (mutant_value)
  );

  always_comb begin
    // every stream entry after the first is the same in both
`ifdef FIRST
    if (expanded && since_start >= 5'd12)
`else
    if (expanded && since_start >= 5'd13)
`endif
      assert (mutant_value == stream_value);

`ifndef FIRST
    // invariants
    if (expanded || (since_start >= 5'd6 && since_start <= 5'd30))
      assert (u_mutant.largest == u_expander.largest);
    if (expanded && since_start >= 5'd10) begin
      assert (u_expander.amount == u_expander.next_amount);
      assert (u_expander.fit_mask == u_expander.next_fit_mask);
      assert (u_expander.half_mask == u_expander.next_half_mask);
      assert (u_expander.sticky_mask == u_expander.next_sticky_mask);
    end
    if (expanded && since_start >= 5'd11) begin
      assert (u_mutant.amount == u_expander.amount);
      assert (u_mutant.fit_mask == u_expander.fit_mask);
      assert (u_mutant.half_mask == u_expander.half_mask);
      assert (u_mutant.sticky_mask == u_expander.sticky_mask);
    end
    if (expanded && since_start >= 5'd12) begin
      assert (u_mutant.round_s1_value == u_expander.round_s1_value);
      assert (u_mutant.round_s1_fits == u_expander.round_s1_fits);
      assert (u_mutant.round_s1_up == u_expander.round_s1_up);
      assert (u_mutant.round_s1_negative == u_expander.round_s1_negative);
    end
`endif
  end

endmodule
