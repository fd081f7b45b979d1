module pte_quantizer (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                wake,
  input  logic [1:0]          port,
  input  logic                clear,

  input  logic                in_valid,
  input  logic signed [19:0]  in_value,
  input  logic [1:0]          in_rhs,
  input  logic [4:0]          in_row,
  input  logic                in_saturated,

  output logic                tap_wr_en,
  output logic [7:0]          tap_wr_addr,
  output logic [31:0]         tap_wr_data,
  output logic                last_write,
  output logic [7:0]          clipped_count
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

  logic               quant_valid;
  logic signed [19:0] quant_value;
  logic [1:0]         quant_rhs;
  logic [4:0]         quant_row;
  logic               quant_saturated;
  logic [41:0]        bias;
  logic signed [20:0] biased;
  logic signed [14:0] rounded;
  logic signed [13:0] tap;
  logic        [13:0] odd_tap [4];
  logic               clipped;
  logic               clipped_tap;

  always_ff @(posedge idle_clk) begin
    if (reset) begin
      quant_valid <= 1'b0;
    end else begin
      quant_valid <= in_valid;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (in_valid) begin
      quant_value <= in_value;
      quant_rhs <= in_rhs;
      quant_row <= in_row;
      quant_saturated <= in_saturated;
    end
  end

  // rnd_sat(w, 6, 14)
  pte_round_bias u_round_bias (
    .shift    (6'sd6),
    .negative (quant_value[19]),
    .bias     (bias)
  );

  assign biased = 21'(quant_value) + signed'(21'(bias));
  assign rounded = biased[20:6];
  assign tap = (rounded > 15'sd8191) ? 14'sd8191 : (rounded < -15'sd8192) ? -14'sd8192 : rounded[13:0];

  // clipped taps of the job, from the scaler's flag and the 14-bit test
  assign clipped = quant_saturated || rounded[14] != rounded[13];

  // the flag is registered ahead of the count, since the rounding add, the
  // range test and the increment do not fit one cycle together
  always_ff @(posedge idle_clk) begin
    if (reset || clear) begin
      clipped_tap <= 1'b0;
      clipped_count <= '0;
    end else begin
      clipped_tap <= quant_valid && clipped;
      if (clipped_tap) begin
        clipped_count <= clipped_count + 8'd1;
      end
    end
  end

  // the odd row arrives first and waits for its even partner
  always_ff @(posedge idle_clk) begin
    if (quant_valid && quant_row[0]) begin
      odd_tap[quant_rhs] <= tap;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (reset) begin
      tap_wr_en <= 1'b0;
      last_write <= 1'b0;
    end else begin
      tap_wr_en <= quant_valid && !quant_row[0];
      last_write <= quant_valid && quant_row == 5'd0 && quant_rhs == 2'd3;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (quant_valid && !quant_row[0]) begin
      tap_wr_addr <= {port, quant_rhs, quant_row[4:1]};
      tap_wr_data <= {4'd0, odd_tap[quant_rhs], tap};
    end
  end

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
    clock_enable || !in_valid && !quant_valid && !tap_wr_en && !last_write && !clipped_tap
                    && (!clear || clipped_count == 8'd0)
  );

endmodule
