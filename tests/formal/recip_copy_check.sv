module recip_copy_check
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                reset_in,
  input  logic                valid_in,
  input  logic [39:0]         sum_in,
  input  logic                row_load,
  input  logic signed [19:0]  row_next,
  input  lane_command_t       command_next,
  input  logic [LANES-1:0]    dependent_next,
  input  logic [LANES-1:0]    mask_next,
  input  logic [LANES-1:0]    rf_write_next,
  input  logic [3:0]          rf_index_next,
  input  lane_write_t         write_next,
  input  logic                clock_enable_next
);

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

  logic signed [19:0] bcast_row [LANES];
  logic        [19:0] bcast_mantissa [LANES];
  logic        [4:0]  bcast_exponent [LANES];
  lane_command_t      lane_en_command [LANES];
  lane_write_t        lane_en_write [LANES];
  logic        [15:0] lane_en_rf_select [LANES];
  logic               lane_en_clock [LANES];

  pte_broadcast u_broadcast (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .row_load          (row_load),
    .row_next          (row_next),
    .recip_load        (recip_valid),
    .mantissa_next     (recip_m),
    .exponent_next     (recip_e[4:0]),
    .command_next      (command_next),
    .dependent_next    (dependent_next),
    .mask_next         (mask_next),
    .rf_write_next     (rf_write_next),
    .rf_index_next     (rf_index_next),
    .write_next        (write_next),
    .clock_enable_next (clock_enable_next),
    .bcast_row         (bcast_row),
    .bcast_mantissa    (bcast_mantissa),
    .bcast_exponent    (bcast_exponent),
    .lane_en_command   (lane_en_command),
    .lane_en_write     (lane_en_write),
    .lane_en_rf_select (lane_en_rf_select),
    .lane_en_clock     (lane_en_clock)
  );

  // the mutant: recip_load stuck at 1 in every lane's reciprocal gate
  logic signed [19:0] mutant_row [LANES];
  logic        [19:0] mutant_mantissa [LANES];
  logic        [4:0]  mutant_exponent [LANES];
  lane_command_t      mutant_command [LANES];
  lane_write_t        mutant_write [LANES];
  logic        [15:0] mutant_rf_select [LANES];
  logic               mutant_clock [LANES];

  pte_broadcast u_mutant (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .row_load          (row_load),
    .row_next          (row_next),
    .recip_load        (1'b1),
    .mantissa_next     (recip_m),
    .exponent_next     (recip_e[4:0]),
    .command_next      (command_next),
    .dependent_next    (dependent_next),
    .mask_next         (mask_next),
    .rf_write_next     (rf_write_next),
    .rf_index_next     (rf_index_next),
    .write_next        (write_next),
    .clock_enable_next (clock_enable_next),
    .bcast_row         (mutant_row),
    .bcast_mantissa    (mutant_mantissa),
    .bcast_exponent    (mutant_exponent),
    .lane_en_command   (mutant_command),
    .lane_en_write     (mutant_write),
    .lane_en_rf_select (mutant_rf_select),
    .lane_en_clock     (mutant_clock)
  );

  // history of the engine's diagonal register, one entry a cycle
  logic [3:0]  reset_cycles = '0;
  logic [1:0]  reset_before = '0;
  logic [3:0]  valid_before = '0;
  logic [39:0] sum_before = '0;

  always_ff @(posedge clk) begin
    if (!reset)
      reset_cycles <= '0;
    else if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
    reset_before <= {reset_before[0], reset};
    valid_before <= {valid_before[2:0], rsqrt_valid};
    sum_before <= rsqrt_d;
  end

  // the engine's order: a reset lasts 8 cycles or more, and the registered
  // reset clears the diagonal valid; the diagonal sum loads with its valid,
  // or under a stop, which comes within the first 3 cycles of a reset or when
  // no diagonal was valid in the 4 cycles before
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

  // every output of the broadcast registers is the same in both
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      assert (mutant_mantissa[lane] == bcast_mantissa[lane]);
      assert (mutant_exponent[lane] == bcast_exponent[lane]);
      assert (mutant_row[lane] == bcast_row[lane]);
      assert (mutant_command[lane] == lane_en_command[lane]);
      assert (mutant_write[lane] == lane_en_write[lane]);
      assert (mutant_rf_select[lane] == lane_en_rf_select[lane]);
      assert (mutant_clock[lane] == lane_en_clock[lane]);
    end
  end

`ifndef UNHELD
  // invariants: a stage differs from what it would load next only behind a
  // valid entry, or early in a reset, which flushes the pipeline
  logic pipeline_valid;
  logic s1_settled;
  logic s2_settled;
  logic s3_settled;
  logic s4_settled;

  assign pipeline_valid = u_rsqrt.rsqrt_s1_valid || u_rsqrt.rsqrt_s2_valid || u_rsqrt.rsqrt_s3_valid || u_rsqrt.rsqrt_s4_valid;
  assign s1_settled = u_rsqrt.rsqrt_s1_normalized == u_rsqrt.normalized && u_rsqrt.rsqrt_s1_exponent == u_rsqrt.exponent;
  assign s2_settled = u_rsqrt.rsqrt_s2_triple == u_rsqrt.TRIPLE_TABLE[15*u_rsqrt.seed_index +: 15]
                   && u_rsqrt.rsqrt_s2_cube == u_rsqrt.CUBE_TABLE[24*u_rsqrt.seed_index +: 24]
                   && u_rsqrt.rsqrt_s2_normalized == u_rsqrt.rsqrt_s1_normalized
                   && u_rsqrt.rsqrt_s2_exponent == u_rsqrt.rsqrt_s1_exponent;
  assign s3_settled = u_rsqrt.rsqrt_s3_sum == u_rsqrt.level5[0] && u_rsqrt.rsqrt_s3_carry == u_rsqrt.level5[1]
                   && u_rsqrt.rsqrt_s3_exponent == u_rsqrt.rsqrt_s2_exponent;
  assign s4_settled = u_rsqrt.rsqrt_s4_mantissa == {2'b01, u_rsqrt.rounded[17:0] | {18{u_rsqrt.rounded[19]}}}
                   && u_rsqrt.rsqrt_s4_exponent == u_rsqrt.rsqrt_s3_exponent;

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
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset && (bcast_mantissa[lane] != recip_m || bcast_exponent[lane] != recip_e[4:0]))
        assert (recip_valid);
    end
  end
`endif

endmodule
