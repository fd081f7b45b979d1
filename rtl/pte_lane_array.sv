module pte_lane_array
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                lane_en_clock [LANES],
  input  lane_command_t       lane_en_command [LANES],
  input  lane_write_t         lane_en_write [LANES],
  input  logic        [15:0]  lane_en_rf_select [LANES],
  input  logic signed [19:0]  bcast_row [LANES],
  input  logic        [19:0]  bcast_mantissa [LANES],
  input  logic        [4:0]   bcast_exponent [LANES],

  input  logic        [159:0] factor_word,
  input  logic        [63:0]  sample_current,
  input  logic        [63:0]  sample_lagged,

  output logic signed [41:0]  product_result [LANES],
  output logic signed [19:0]  scale_result [LANES],
  output logic        [159:0] write_word
);

  logic signed [19:0] chain [LANES];
  logic signed [19:0] write_value [LANES];

  // lane 0 sits at the south end, next to the first slice of the factor word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [19:0] chain_in;

    if (lane == LANES - 1) begin : g_head
      assign chain_in = bcast_row[lane];
    end else begin : g_link
      assign chain_in = chain[lane + 1];
    end

    pte_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .clock_enable   (lane_en_clock[lane]),
      .command        (lane_en_command[lane]),
      .write_command  (lane_en_write[lane]),
      .bcast_row      (bcast_row[lane]),
      .bcast_mantissa (bcast_mantissa[lane]),
      .bcast_exponent (bcast_exponent[lane]),
      .rf_select      (lane_en_rf_select[lane]),
      .factor_entry   (factor_word[20*lane +: 20]),
      .sample_current (sample_current),
      .sample_lagged  (sample_lagged),
      .chain_in       (chain_in),
      .product_result (product_result[lane]),
      .scale_result   (scale_result[lane]),
      .write_value    (write_value[lane]),
      .chain_out      (chain[lane])
    );

    assign write_word[20*lane +: 20] = write_value[lane];
  end

endmodule
