module pte_broadcast
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                wake,

  input  logic                row_load,
  input  logic signed [19:0]  row_next,
  input  logic                recip_load,
  input  logic        [19:0]  mantissa_next,
  input  logic        [4:0]   exponent_next,
  input  lane_command_t       command_next,
  input  logic [LANES-1:0]    dependent_next,
  input  logic [LANES-1:0]    mask_next,
  input  logic [LANES-1:0]    rf_write_next,
  input  logic [3:0]          rf_index_next,
  input  lane_write_t         write_next,
  input  logic                clock_enable_next,

  output logic signed [19:0]  bcast_row [LANES],
  output logic        [19:0]  bcast_mantissa [LANES],
  output logic        [4:0]   bcast_exponent [LANES],
  output lane_command_t       lane_en_command [LANES],
  output lane_write_t         lane_en_write [LANES],
  output logic        [15:0]  lane_en_rf_select [LANES],
  output logic                lane_en_clock [LANES]
);

  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // one register set per lane, so that no broadcast register drives the whole array
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *) logic signed [19:0] bcast_row_copy;
    (* keep *) logic        [19:0] bcast_mantissa_copy;
    (* keep *) logic        [4:0]  bcast_exponent_copy;
    (* keep *) lane_command_t      lane_en_command_copy;
    (* keep *) lane_write_t        lane_en_write_copy;
    (* keep *) logic        [15:0] lane_en_rf_select_copy;
    (* keep *) logic               lane_en_clock_copy;

    // each lane's copies load behind an idle gate of their own beside the lane,
    // the reciprocal copies behind theirs
    (* keep *) logic clock_enable;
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

    always_ff @(posedge idle_clk) begin
      if (row_load) begin
        bcast_row_copy <= row_next;
      end
    end

    // recip_load is the rsqrt's output valid register, so it can drive a
    // clock gate directly
    logic recip_clk;

    pte_clock_gate u_recip_gate (
      .clk         (clk),
      .enable      (recip_load | reset),
      .test_enable (scan_en),
      .gated_clk   (recip_clk)
    );

    always_ff @(posedge recip_clk) begin
      bcast_mantissa_copy <= mantissa_next;
      bcast_exponent_copy <= exponent_next;
    end

    lane_command_t command_copy_next;

    always_comb begin
      command_copy_next = command_next;
      command_copy_next.dependent = dependent_next[lane];
      command_copy_next.mask = mask_next[lane];
    end

    // only the bits that start an action are reset
    always_ff @(posedge idle_clk) begin
      lane_en_command_copy <= command_copy_next;
      lane_en_write_copy <= write_next;
      lane_en_rf_select_copy <= rf_write_next[lane] ? 16'(1) << rf_index_next : '0;
      lane_en_clock_copy <= clock_enable_next;
      if (reset) begin
        lane_en_command_copy.valid <= 1'b0;
        lane_en_rf_select_copy <= '0;
        lane_en_clock_copy <= 1'b0;
      end
    end

    idle_gate_settled: assert property (
      @(posedge clk) disable iff (reset || !reset_seen)
      clock_enable || !row_load && lane_en_command_copy == command_copy_next && lane_en_write_copy == write_next
                      && lane_en_rf_select_copy == (rf_write_next[lane] ? 16'(1) << rf_index_next : '0)
                      && lane_en_clock_copy == clock_enable_next
    );

    assign bcast_row[lane] = bcast_row_copy;
    assign bcast_mantissa[lane] = bcast_mantissa_copy;
    assign bcast_exponent[lane] = bcast_exponent_copy;
    assign lane_en_command[lane] = lane_en_command_copy;
    assign lane_en_write[lane] = lane_en_write_copy;
    assign lane_en_rf_select[lane] = lane_en_rf_select_copy;
    assign lane_en_clock[lane] = lane_en_clock_copy;
  end

endmodule
