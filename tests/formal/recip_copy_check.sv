module recip_copy_check
  import pte_pkg::*;
(
  input  logic                reset_in,
  input  logic                recip_valid_in,
  input  logic [19:0]         recip_m_in,
  input  logic [5:0]          recip_e_in,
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

  logic clk;

  proof_clock u_clock (.clk (clk));

  // reset and the reciprocal square root's outputs are registers on the core
  // clock or on a gate of it, so they change only at a rising edge here too
  logic        reset = 1'b1;
  logic        recip_valid = 1'b0;
  logic [19:0] recip_m = '0;
  logic [5:0]  recip_e = '0;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    recip_valid <= recip_valid_in;
    recip_m <= recip_m_in;
    recip_e <= recip_e_in;
  end

  // result history, and the unit's rule that rsqrt_hold proves: the result
  // changes only in a cycle in which it is valid or reset is asserted
  logic [19:0] mantissa_before = '0;
  logic [5:0]  exponent_before = '0;

  always_ff @(posedge clk) begin
    mantissa_before <= recip_m;
    exponent_before <= recip_e;
  end

`ifndef UNHELD
  always_comb begin
    if (!recip_valid && !reset) begin
      assume (recip_m == mantissa_before);
      assume (recip_e == exponent_before);
    end
  end
`endif

  logic signed [19:0] bcast_row [LANES];
  logic        [19:0] bcast_mantissa [LANES];
  logic        [4:0]  bcast_exponent [LANES];
  lane_command_t      lane_en_command [LANES];
  lane_write_t        lane_en_write [LANES];
  logic        [15:0] lane_en_rf_select [LANES];
  logic               lane_en_clock [LANES];

  // the wake term keeps the idle gate of the lane copies open here
  pte_broadcast u_broadcast (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .wake              (1'b1),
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

  // the mutant: recip_load stuck at 1 in every lane's reciprocal gate. Each
  // lane's copy has its own gate, so this covers the mutant in any one lane.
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
    .wake              (1'b1),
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
  // both copies hold the result of the cycle before
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      assert (bcast_mantissa[lane] == mantissa_before);
      assert (bcast_exponent[lane] == exponent_before[4:0]);
    end
  end
`endif

endmodule
