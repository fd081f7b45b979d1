module rsqrt_hold_check (
  input  logic        reset_in,
  input  logic        valid_in,
  input  logic [39:0] sum_in
);

  logic clk;

  proof_clock u_clock (.clk (clk));

  // reset, diagonal valid and diagonal sum come from registers in the
  // engine, so they change only at a rising edge here too
  logic        reset = 1'b1;
  logic        rsqrt_valid = 1'b0;
  logic [39:0] rsqrt_d = '0;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    rsqrt_valid <= valid_in;
    rsqrt_d <= sum_in;
  end

  logic        recip_valid;
  logic [19:0] recip_m;
  logic [5:0]  recip_e;

  pte_rsqrt u_rsqrt (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .in_valid     (rsqrt_valid),
    .in_d         (rsqrt_d),
    .out_valid    (recip_valid),
    .out_mantissa (recip_m),
    .out_exponent (recip_e)
  );

  // each stage's logic holds its result while the registers before it hold.
  // A task that checks one of these cuts the logic before it, and the main
  // task cuts all of it, because z3 does not see through the tables and the
  // tree from one cycle to the next. Stage 3 is checked level by level and
  // then assembled from the levels.
`ifdef STAGE
  localparam int STAGE_CHECKED = `STAGE;
`else
  localparam int STAGE_CHECKED = 0;
`endif
`ifdef UNASSEMBLED
  localparam bit LEVELS_ASSUMED = 1'b0;
`else
  localparam bit LEVELS_ASSUMED = STAGE_CHECKED == 9;
`endif

  logic [39:16] s1_normalized_next;
  logic [4:0]   s1_exponent_next;
  logic [14:0]  s2_triple_next;
  logic [23:0]  s2_cube_next;
  logic [20:0]  s4_rounded;

  assign s1_normalized_next = u_rsqrt.normalized;
  assign s1_exponent_next = u_rsqrt.exponent;
  assign s2_triple_next = u_rsqrt.TRIPLE_TABLE[15*u_rsqrt.seed_index +: 15];
  assign s2_cube_next = u_rsqrt.CUBE_TABLE[24*u_rsqrt.seed_index +: 24];
  assign s4_rounded = u_rsqrt.rounded;

  proof_steady #(.INPUT_WIDTH(40), .OUTPUT_WIDTH(29), .ASSUMED(STAGE_CHECKED == 0), .ASSERTED(STAGE_CHECKED == 1)) u_stage1 (
    .clk          (clk),
    .stage_input  (rsqrt_d),
    .stage_output ({s1_normalized_next, s1_exponent_next})
  );

  proof_steady #(.INPUT_WIDTH(24), .OUTPUT_WIDTH(39), .ASSUMED(STAGE_CHECKED == 0), .ASSERTED(STAGE_CHECKED == 2)) u_stage2 (
    .clk          (clk),
    .stage_input  (u_rsqrt.rsqrt_s1_normalized),
    .stage_output ({s2_triple_next, s2_cube_next})
  );

  proof_steady #(.INPUT_WIDTH(63), .OUTPUT_WIDTH(13*48), .ASSUMED(LEVELS_ASSUMED), .ASSERTED(STAGE_CHECKED == 3)) u_stage3_rows (
    .clk          (clk),
    .stage_input  ({u_rsqrt.rsqrt_s2_triple, u_rsqrt.rsqrt_s2_cube, u_rsqrt.rsqrt_s2_normalized}),
    .stage_output ({u_rsqrt.row[0], u_rsqrt.row[1], u_rsqrt.row[2], u_rsqrt.row[3], u_rsqrt.row[4], u_rsqrt.row[5], u_rsqrt.row[6],
                    u_rsqrt.row[7], u_rsqrt.row[8], u_rsqrt.row[9], u_rsqrt.row[10], u_rsqrt.row[11], u_rsqrt.row[12]})
  );

  proof_steady #(.INPUT_WIDTH(13*48), .OUTPUT_WIDTH(9*48), .ASSUMED(LEVELS_ASSUMED), .ASSERTED(STAGE_CHECKED == 4)) u_stage3_level1 (
    .clk          (clk),
    .stage_input  ({u_rsqrt.row[0], u_rsqrt.row[1], u_rsqrt.row[2], u_rsqrt.row[3], u_rsqrt.row[4], u_rsqrt.row[5], u_rsqrt.row[6],
                    u_rsqrt.row[7], u_rsqrt.row[8], u_rsqrt.row[9], u_rsqrt.row[10], u_rsqrt.row[11], u_rsqrt.row[12]}),
    .stage_output ({u_rsqrt.level1[0], u_rsqrt.level1[1], u_rsqrt.level1[2], u_rsqrt.level1[3], u_rsqrt.level1[4],
                    u_rsqrt.level1[5], u_rsqrt.level1[6], u_rsqrt.level1[7], u_rsqrt.level1[8]})
  );

  proof_steady #(.INPUT_WIDTH(9*48), .OUTPUT_WIDTH(6*48), .ASSUMED(LEVELS_ASSUMED), .ASSERTED(STAGE_CHECKED == 5)) u_stage3_level2 (
    .clk          (clk),
    .stage_input  ({u_rsqrt.level1[0], u_rsqrt.level1[1], u_rsqrt.level1[2], u_rsqrt.level1[3], u_rsqrt.level1[4],
                    u_rsqrt.level1[5], u_rsqrt.level1[6], u_rsqrt.level1[7], u_rsqrt.level1[8]}),
    .stage_output ({u_rsqrt.level2[0], u_rsqrt.level2[1], u_rsqrt.level2[2], u_rsqrt.level2[3], u_rsqrt.level2[4], u_rsqrt.level2[5]})
  );

  proof_steady #(.INPUT_WIDTH(6*48), .OUTPUT_WIDTH(4*48), .ASSUMED(LEVELS_ASSUMED), .ASSERTED(STAGE_CHECKED == 6)) u_stage3_level3 (
    .clk          (clk),
    .stage_input  ({u_rsqrt.level2[0], u_rsqrt.level2[1], u_rsqrt.level2[2], u_rsqrt.level2[3], u_rsqrt.level2[4], u_rsqrt.level2[5]}),
    .stage_output ({u_rsqrt.level3[0], u_rsqrt.level3[1], u_rsqrt.level3[2], u_rsqrt.level3[3]})
  );

  proof_steady #(.INPUT_WIDTH(4*48), .OUTPUT_WIDTH(3*48), .ASSUMED(LEVELS_ASSUMED), .ASSERTED(STAGE_CHECKED == 7)) u_stage3_level4 (
    .clk          (clk),
    .stage_input  ({u_rsqrt.level3[0], u_rsqrt.level3[1], u_rsqrt.level3[2], u_rsqrt.level3[3]}),
    .stage_output ({u_rsqrt.level4[0], u_rsqrt.level4[1], u_rsqrt.level4[2]})
  );

  proof_steady #(.INPUT_WIDTH(3*48), .OUTPUT_WIDTH(2*48), .ASSUMED(LEVELS_ASSUMED), .ASSERTED(STAGE_CHECKED == 8)) u_stage3_level5 (
    .clk          (clk),
    .stage_input  ({u_rsqrt.level4[0], u_rsqrt.level4[1], u_rsqrt.level4[2]}),
    .stage_output ({u_rsqrt.level5[0], u_rsqrt.level5[1]})
  );

  proof_steady #(.INPUT_WIDTH(63), .OUTPUT_WIDTH(2*48), .ASSUMED(STAGE_CHECKED == 0), .ASSERTED(STAGE_CHECKED == 9)) u_stage3 (
    .clk          (clk),
    .stage_input  ({u_rsqrt.rsqrt_s2_triple, u_rsqrt.rsqrt_s2_cube, u_rsqrt.rsqrt_s2_normalized}),
    .stage_output ({u_rsqrt.level5[0], u_rsqrt.level5[1]})
  );

  proof_steady #(.INPUT_WIDTH(96), .OUTPUT_WIDTH(21), .ASSUMED(STAGE_CHECKED == 0), .ASSERTED(STAGE_CHECKED == 10)) u_stage4 (
    .clk          (clk),
    .stage_input  ({u_rsqrt.rsqrt_s3_sum, u_rsqrt.rsqrt_s3_carry}),
    .stage_output (s4_rounded)
  );

`ifndef STAGE
  // history of the engine's diagonal register and of the result, one entry a cycle
  logic [3:0]  reset_cycles = '0;
  logic [1:0]  reset_before = '0;
  logic [3:0]  valid_before = '0;
  logic [39:0] sum_before = '0;
  logic [19:0] mantissa_before = '0;
  logic [5:0]  exponent_before = '0;

  always_ff @(posedge clk) begin
    if (!reset)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
    reset_before <= {reset_before[0], reset};
    valid_before <= {valid_before[2:0], rsqrt_valid};
    sum_before <= rsqrt_d;
    mantissa_before <= recip_m;
    exponent_before <= recip_e;
  end

  // the engine's order: a reset lasts 8 cycles or more, and the registered
  // reset clears the diagonal valid. The diagonal sum loads with its valid,
  // or under a stop, which comes within the first 3 cycles of a reset or when
  // no diagonal was valid in the 4 cycles before.
  always_comb begin
    if (reset_cycles != 4'd0 && reset_cycles != 4'd8)
      assume (reset);
    if (reset_before[1])
      assume (!rsqrt_valid);
`ifndef UNHELD
    if (rsqrt_d != sum_before && !rsqrt_valid) begin
      assume (valid_before == 4'd0);
      assume (!reset || reset_cycles <= 4'd2);
    end
`endif
  end

  // the result changes only in a cycle in which it is valid or reset is asserted
  always_comb begin
    if (!recip_valid && !reset) begin
      assert (recip_m == mantissa_before);
      assert (recip_e == exponent_before);
    end
  end

`ifndef UNHELD
  // a stage differs from what it would load next only behind a valid entry,
  // or early in a reset, which flushes the pipeline. The pipeline clock holds
  // every stage while no valid is in flight, so its state is not a function of
  // the last few inputs and k-induction needs these.
  logic pipeline_valid;
  logic s1_settled;
  logic s2_settled;
  logic s3_settled;
  logic s4_settled;

  assign pipeline_valid = u_rsqrt.rsqrt_s1_valid || u_rsqrt.rsqrt_s2_valid || u_rsqrt.rsqrt_s3_valid || u_rsqrt.rsqrt_s4_valid;
  assign s1_settled = u_rsqrt.rsqrt_s1_normalized == s1_normalized_next && u_rsqrt.rsqrt_s1_exponent == s1_exponent_next;
  assign s2_settled = u_rsqrt.rsqrt_s2_triple == s2_triple_next
                   && u_rsqrt.rsqrt_s2_cube == s2_cube_next
                   && u_rsqrt.rsqrt_s2_normalized == u_rsqrt.rsqrt_s1_normalized
                   && u_rsqrt.rsqrt_s2_exponent == u_rsqrt.rsqrt_s1_exponent;
  assign s3_settled = u_rsqrt.rsqrt_s3_sum == u_rsqrt.level5[0] && u_rsqrt.rsqrt_s3_carry == u_rsqrt.level5[1]
                   && u_rsqrt.rsqrt_s3_exponent == u_rsqrt.rsqrt_s2_exponent;
  assign s4_settled = u_rsqrt.rsqrt_s4_mantissa == {2'b01, s4_rounded[17:0] | {18{s4_rounded[19]}}}
                   && u_rsqrt.rsqrt_s4_exponent == u_rsqrt.rsqrt_s3_exponent;

  // valid shift register against the history
  always_comb begin
    assert ((reset_cycles != 4'd0) == reset_before[0]);
    assert (reset_cycles <= 4'd8);
    if (reset_cycles >= 4'd2)
      assert (reset_before[1]);
    if (u_rsqrt.rsqrt_s1_valid)
      assert (valid_before[0] && !reset_before[0]);
    if (u_rsqrt.rsqrt_s2_valid)
      assert (valid_before[1]);
    if (u_rsqrt.rsqrt_s3_valid)
      assert (valid_before[2]);
    if (u_rsqrt.rsqrt_s4_valid)
      assert (valid_before[3]);
  end

  always_comb begin
    if (!(reset && reset_cycles <= 4'd2)) begin
      if (!s1_settled)
        assert (rsqrt_valid || !pipeline_valid);
      if (!s1_settled && !rsqrt_valid)
        assert (!reset);
    end
    if (!(reset && reset_cycles <= 4'd3) && !s2_settled)
      assert (u_rsqrt.rsqrt_s1_valid);
    if (!(reset && reset_cycles <= 4'd4) && !s3_settled)
      assert (u_rsqrt.rsqrt_s2_valid);
    if (!(reset && reset_cycles <= 4'd5) && !s4_settled)
      assert (u_rsqrt.rsqrt_s3_valid);
  end
`endif

`endif

endmodule
