module pte_engine
  import pte_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         job_start,

  input  logic         corr_start,
  input  logic         corr_bank,
  input  logic         corr_first,
  output logic         corr_done,

  input  logic         solve_start,
  input  logic [1:0]   solve_port,
  input  logic [17:0]  ridge,
  input  logic [31:0]  pivot_floor,
  output logic         solve_done,
  output logic         solve_failed,
  output logic [4:0]   fail_column,
  output logic [15:0]  solve_cycles,
  output logic [7:0]   clipped_count,

  input  logic         abort,
  output logic         busy,

  output logic         cap_rd_en,
  output logic [7:0]   cap_rd_addr,
  input  logic [63:0]  cap_rd_data,

  output logic         corr_ram_ce,
  output logic         corr_ram_we,
  output logic [7:0]   corr_ram_addr,
  output logic [63:0]  corr_ram_wdata,
  input  logic [63:0]  corr_ram_rdata,

  output logic         factor_ram_ce,
  output logic         factor_ram_we,
  output logic [7:0]   factor_ram_addr,
  output logic [159:0] factor_ram_wdata,
  input  logic [159:0] factor_ram_rdata,

  output logic         tap_wr_en,
  output logic [7:0]   tap_wr_addr,
  output logic [31:0]  tap_wr_data
);

  // a return path longer than the limit makes this replication count zero or
  // negative, which stops elaboration without a system task
  localparam logic RETURN_PATH_FITS = {(RETURN_PATH_MAX - RETURN_PATH_CYCLES + 1) {1'b1}} != 0;

  // the engine takes the core reset into a register of its own, so that the
  // reset's buffer tree inside the engine starts here; the engine therefore
  // enters and leaves reset one cycle after the rest of the core. The solver
  // registers the core reset into its own stop signal instead.
  logic engine_reset;

  always_ff @(posedge clk) begin
    engine_reset <= reset;
  end

  // the abort is registered as well, because the sequencer derives it from the
  // core reset and its handshake; a done pulse in the cycle after an abort is
  // held back, so that an abort still ends a job without one
  logic engine_abort;
  logic front_done;
  logic solver_done;

  always_ff @(posedge clk) begin
    engine_abort <= abort;
  end

  assign corr_done = front_done && !engine_abort;
  assign solve_done = solver_done && !engine_abort;

  logic corr_busy;
  logic solve_active;
  logic idle;
  logic corr_begin;
  logic solve_begin;
  logic [1:0] port;

  assign idle = !corr_busy && !solve_active;
  // the start pulses are registered for the same reason as the abort, which
  // the sequencer folds into them
  logic corr_start_taken;
  logic solve_start_taken;
  logic corr_first_taken;
  logic job_start_taken;

  always_ff @(posedge clk) begin
    if (engine_reset) begin
      corr_start_taken <= 1'b0;
      solve_start_taken <= 1'b0;
      job_start_taken <= 1'b0;
    end else begin
      corr_start_taken <= corr_start;
      solve_start_taken <= solve_start;
      job_start_taken <= job_start;
    end
    corr_first_taken <= corr_first;
  end

  assign corr_begin = corr_start_taken && idle;
  assign solve_begin = solve_start_taken && idle;
  assign busy = !idle;

  // idle gates. Every idle gate's enable register loads the wake term, which
  // is set in the cycle before the first load that a start, an abort or a
  // reset causes, stays set while the engine is busy, and SETTLE_CYCLES after,
  // because the solver's issue pipeline takes eleven cycles to empty after a stop.
  localparam int SETTLE_CYCLES = 10;

  logic       activity;
  logic [3:0] settle_count;
  logic       wake;

  assign activity = reset || engine_reset || job_start || corr_start || solve_start || abort || busy;

  always_ff @(posedge clk) begin
    if (activity) begin
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign wake = activity || settle_count != 4'd0;

  // the engine's own registers
  logic clock_enable;
  logic idle_clk;

  always_ff @(posedge clk) begin
    clock_enable <= wake;
  end

  pte_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (clock_enable | engine_reset),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    if (solve_begin) begin
      port <= solve_port;
    end
  end

  // registers next to the macros
  logic         factor_read_data;
  logic [159:0] factor_word;
  logic         corr_read_data;
  logic signed [39:0] corr_entry;

  always_ff @(posedge idle_clk) begin
    if (engine_reset) begin
      corr_read_data <= 1'b0;
    end else begin
      corr_read_data <= corr_ram_ce && !corr_ram_we;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (factor_read_data) begin
      factor_word <= factor_ram_rdata;
    end
  end

  // the entry is zero in every cycle after no read, which is what the first
  // block of a job adds its sums to
  always_ff @(posedge idle_clk) begin
    corr_entry <= corr_read_data ? corr_ram_rdata[39:0] : 40'sd0;
  end

  // correlator front end
  lane_command_t      corr_command;
  logic [2:0]         corr_result_lane;
  logic [63:0]        sample_current;
  logic [63:0]        sample_lagged;
  logic               front_read;
  logic               front_write;
  logic               front_read_next;
  logic               front_write_next;
  logic [7:0]         front_address;
  logic [39:0]        front_wdata;
  logic signed [41:0] product_result [LANES];
  logic signed [39:0] product_low [LANES];

  // only the diagonal sum can leave the 40-bit range, and the solver saturates it
  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    assign product_low[lane] = product_result[lane][39:0];
  end

  pte_corr_front u_corr_front (
    .clk             (clk),
    .reset           (engine_reset),
    .scan_en         (scan_en),
    .abort           (engine_abort),
    .wake            (wake),
    .start           (corr_begin),
    .first_block     (corr_first_taken),
    .done            (front_done),
    .busy            (corr_busy),
    .cap_rd_en       (cap_rd_en),
    .cap_rd_addr     (cap_rd_addr),
    .cap_rd_data     (cap_rd_data),
    .corr_read       (front_read),
    .corr_write      (front_write),
    .corr_read_next  (front_read_next),
    .corr_write_next (front_write_next),
    .corr_address    (front_address),
    .corr_wdata      (front_wdata),
    .corr_entry      (corr_entry),
    .lane_command    (corr_command),
    .result_lane     (corr_result_lane),
    .lane_result     (product_low[corr_result_lane]),
    .sample_current  (sample_current),
    .sample_lagged   (sample_lagged)
  );

  // solver
  logic               solver_corr_read;
  logic               solver_corr_read_next;
  logic [7:0]         solver_corr_address;
  logic               write_load;
  lane_write_t        write_next;
  logic               write_zero_high;
  logic               write_recip;
  logic [19:0]        recip_mantissa;
  logic [19:0]        recip_exponent;
  lane_command_t      solver_command;
  logic [LANES-1:0]   dependent_next;
  logic [LANES-1:0]   mask_next;
  logic [LANES-1:0]   capture_lanes;
  logic [3:0]         capture_index;
  logic [2:0]         row_source;
  logic [4:0]         row_index;
  logic [4:0]         row_read_index;
  logic               row_capture;
  logic [4:0]         row_capture_index;
  logic [2:0]         row_capture_lane;
  logic               hold_local_load;
  logic [2:0]         hold_local_lane;
  logic               hold_next_load;
  logic               hold_next_parity;
  logic [2:0]         hold_next_lane;
  logic               diagonal_load;
  logic               diagonal_first;
  logic               shift_load;
  logic               stream_load;
  logic               ridge_add;
  logic               rsqrt_valid;
  logic [39:0]        rsqrt_d;
  logic               recip_valid;
  logic [19:0]        recip_m;
  logic [5:0]         recip_e;
  logic               y_load;
  logic               tree_enable;
  logic [1:0]         tree_next_rhs;
  logic               tree_valid;
  logic               tree_dependent;
  logic [1:0]         tree_rhs;
  logic [1:0]         tree_group;
  logic [2:0]         tree_first_group;
  logic [4:0]         tree_row;
  logic               last_tap;

  pte_solver u_solver (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .wake              (wake),
    .abort             (engine_abort),
    .start             (solve_begin),
    .port              (solve_port),
    .pivot_floor       (pivot_floor),
    .active            (solve_active),
    .done              (solver_done),
    .failed            (solve_failed),
    .fail_column       (fail_column),
    .cycles            (solve_cycles),
    .factor_ce         (factor_ram_ce),
    .factor_we         (factor_ram_we),
    .factor_address    (factor_ram_addr),
    .factor_read_data  (factor_read_data),
    .write_load        (write_load),
    .write_next        (write_next),
    .write_zero_high   (write_zero_high),
    .write_recip       (write_recip),
    .recip_mantissa    (recip_mantissa),
    .recip_exponent    (recip_exponent),
    .corr_read         (solver_corr_read),
    .corr_read_next    (solver_corr_read_next),
    .corr_address      (solver_corr_address),
    .command_next      (solver_command),
    .dependent_next    (dependent_next),
    .mask_next         (mask_next),
    .capture_lanes     (capture_lanes),
    .capture_index     (capture_index),
    .row_source        (row_source),
    .row_index         (row_index),
    .row_read_index    (row_read_index),
    .row_capture       (row_capture),
    .row_capture_index (row_capture_index),
    .row_capture_lane  (row_capture_lane),
    .hold_local_load   (hold_local_load),
    .hold_local_lane   (hold_local_lane),
    .hold_next_load    (hold_next_load),
    .hold_next_parity  (hold_next_parity),
    .hold_next_lane    (hold_next_lane),
    .diagonal_load     (diagonal_load),
    .diagonal_first    (diagonal_first),
    .shift_load        (shift_load),
    .stream_load       (stream_load),
    .ridge_add         (ridge_add),
    .product_result    (product_result),
    .rsqrt_valid       (rsqrt_valid),
    .rsqrt_d           (rsqrt_d),
    .recip_valid       (recip_valid),
    .recip_m           (recip_m),
    .recip_e           (recip_e),
    .y_load            (y_load),
    .tree_enable       (tree_enable),
    .tree_next_rhs     (tree_next_rhs),
    .tree_valid        (tree_valid),
    .tree_dependent    (tree_dependent),
    .tree_rhs          (tree_rhs),
    .tree_group        (tree_group),
    .tree_first_group  (tree_first_group),
    .tree_row          (tree_row),
    .last_tap          (last_tap)
  );

  // correlation RAM port, shared by the correlation passes and the expansion.
  // The chip enable is a register of its own, loaded with the next access,
  // because it also opens the RAM clock gate.
  logic corr_ram_ce_next;

  assign corr_ram_ce_next = front_read_next || front_write_next || solver_corr_read_next;

  always_ff @(posedge idle_clk) begin
    corr_ram_ce <= corr_ram_ce_next;
  end

  assign corr_ram_we = front_write;
  assign corr_ram_addr = (front_read || front_write) ? front_address : solver_corr_address;
  assign corr_ram_wdata = {24'd0, front_wdata};

  // factor RAM write data
  logic [159:0] write_word;

  always_ff @(posedge idle_clk) begin
    if (write_load) begin
      factor_ram_wdata <= write_word;
      if (write_zero_high) begin
        factor_ram_wdata[159:80] <= '0;
      end
      if (write_recip) begin
        factor_ram_wdata[99:80] <= recip_mantissa;
        factor_ram_wdata[119:100] <= recip_exponent;
      end
    end
  end

  // expansion
  logic signed [19:0] stream_value;

  pte_expander_unit u_expander (
    .clk            (clk),
    .reset          (engine_reset),
    .scan_en        (scan_en),
    .wake           (wake),
    .corr_entry     (corr_entry),
    .diagonal_load  (diagonal_load),
    .diagonal_first (diagonal_first),
    .shift_load     (shift_load),
    .ridge_add      (ridge_add),
    .ridge          (ridge),
    .stream_value   (stream_value)
  );

  // row operands
  logic signed [19:0] scale_result [LANES];
  logic signed [19:0] row_value;
  logic signed [19:0] local_value;
  logic signed [19:0] next_value;

  pte_row_operands u_row_operands (
    .clk              (clk),
    .reset            (engine_reset),
    .scan_en          (scan_en),
    .wake             (wake),
    .capture          (row_capture),
    .capture_index    (row_capture_index),
    .capture_lane     (row_capture_lane),
    .factor_word      (factor_word),
    .scale_result     (scale_result),
    .hold_local_load  (hold_local_load),
    .hold_local_lane  (hold_local_lane),
    .hold_next_load   (hold_next_load),
    .hold_next_parity (hold_next_parity),
    .hold_next_lane   (hold_next_lane),
    .read_index       (row_read_index),
    .read_parity      (row_index[0]),
    .row_value        (row_value),
    .local_value      (local_value),
    .next_value       (next_value)
  );

  // reciprocal square root, at the middle of the array
  pte_rsqrt u_rsqrt (
    .clk          (clk),
    .reset        (engine_reset),
    .scan_en      (scan_en),
    .in_valid     (rsqrt_valid),
    .in_d         (rsqrt_d),
    .out_valid    (recip_valid),
    .out_mantissa (recip_m),
    .out_exponent (recip_e)
  );

  // back substitution: adder tree, chain, scaler and quantizer
  logic signed [39:0] tree_sum;
  logic               tree_low_nonzero;
  logic               narrow_valid;
  logic signed [22:0] narrow_value;
  logic [1:0]         narrow_rhs;
  logic [4:0]         narrow_row;
  logic               solution_valid;
  logic signed [19:0] solution_value;
  logic [6:0]         solution_tag;
  logic               solution_saturated;

  pte_adder_tree u_adder_tree (
    .clk             (clk),
    .reset           (engine_reset),
    .scan_en         (scan_en),
    .wake            (wake),
    .enable          (tree_enable),
    .products        (product_low),
    .sum             (tree_sum),
    .sum_low_nonzero (tree_low_nonzero)
  );

  pte_back_accumulator u_back_accumulator (
    .clk              (clk),
    .reset            (engine_reset || engine_abort),
    .scan_en          (scan_en),
    .wake             (wake),
    .y_load           (y_load),
    .y_word           (factor_word[79:0]),
    .next_rhs         (tree_next_rhs),
    .tree_valid       (tree_valid),
    .tree_dependent   (tree_dependent),
    .tree_rhs         (tree_rhs),
    .tree_group       (tree_group),
    .tree_first_group (tree_first_group),
    .tree_row         (tree_row),
    .tree_sum         (tree_sum),
    .tree_low_nonzero (tree_low_nonzero),
    .narrow_valid     (narrow_valid),
    .narrow_value     (narrow_value),
    .narrow_rhs       (narrow_rhs),
    .narrow_row       (narrow_row)
  );

  pte_scaler u_scaler (
    .clk            (clk),
    .reset          (engine_reset || engine_abort),
    .scan_en        (scan_en),
    .wake           (wake),
    .recip_load     (y_load),
    .recip_mantissa (factor_word[99:80]),
    .recip_exponent (factor_word[104:100]),
    .in_valid       (narrow_valid),
    .in_value       (narrow_value),
    .in_tag         ({narrow_rhs, narrow_row}),
    .out_valid      (solution_valid),
    .out_value      (solution_value),
    .out_tag        (solution_tag),
    .out_saturated  (solution_saturated)
  );

  pte_quantizer u_quantizer (
    .clk           (clk),
    .reset         (engine_reset || engine_abort),
    .scan_en       (scan_en),
    .wake          (wake),
    .port          (port),
    .clear         (job_start_taken),
    .in_valid      (solution_valid),
    .in_value      (solution_value),
    .in_rhs        (solution_tag[6:5]),
    .in_row        (solution_tag[4:0]),
    .in_saturated  (solution_saturated),
    .tap_wr_en     (tap_wr_en),
    .tap_wr_addr   (tap_wr_addr),
    .tap_wr_data   (tap_wr_data),
    .last_write    (last_tap),
    .clipped_count (clipped_count)
  );

  // broadcast row operand
  logic               row_load;
  logic signed [19:0] row_next;

  always_comb begin
    row_load = 1'b1;
    row_next = row_value;
    if (stream_load) begin
      row_next = stream_value;
    end else if (solution_valid) begin
      row_next = solution_value;
    end else begin
      case (row_source)
        3'd1:    row_next = row_value;
        3'd2:    row_next = next_value;
        3'd3:    row_next = local_value;
        default: row_load = 1'b0;
      endcase
    end
  end

  // lane commands: the correlator's, or the solver's with the register file writes
  lane_command_t    command_next;
  logic [LANES-1:0] rf_write_next;
  logic [3:0]       rf_index_next;

  assign command_next = corr_busy ? corr_command : solver_command;

  always_comb begin
    rf_write_next = capture_lanes;
    rf_index_next = capture_index;
    if (solution_valid) begin
      rf_write_next = LANES'(1) << solution_tag[2:0];
      rf_index_next = {solution_tag[6:5], solution_tag[4:3]};
    end
  end

  // lane clocks stay on a few cycles after the engine goes idle, to drain the pipelines
  logic [2:0] drain;

  always_ff @(posedge idle_clk) begin
    if (engine_reset) begin
      drain <= '0;
    end else if (busy) begin
      drain <= 3'd7;
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  logic signed [19:0] bcast_row [LANES];
  logic        [19:0] bcast_mantissa [LANES];
  logic        [4:0]  bcast_exponent [LANES];
  lane_command_t      lane_en_command [LANES];
  lane_write_t        lane_en_write [LANES];
  logic        [15:0] lane_en_rf_select [LANES];
  logic               lane_en_clock [LANES];

  pte_broadcast u_broadcast (
    .clk               (clk),
    .reset             (engine_reset),
    .scan_en           (scan_en),
    .wake              (wake),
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
    .clock_enable_next (busy || drain != 3'd0),
    .bcast_row         (bcast_row),
    .bcast_mantissa    (bcast_mantissa),
    .bcast_exponent    (bcast_exponent),
    .lane_en_command   (lane_en_command),
    .lane_en_write     (lane_en_write),
    .lane_en_rf_select (lane_en_rf_select),
    .lane_en_clock     (lane_en_clock)
  );

  // assertions wait for a first reset of two cycles or more, because every
  // flop starts random and the reset synchronizer's output is random for its
  // first two edges; only assertions read these flags
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= engine_reset;
    if (engine_reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // every burst of scaling operations reaches the lane operand registers
  // RETURN_PATH_CYCLES registers after the diagonal sum register
  logic scale_broadcast;

  assign scale_broadcast = lane_en_command[0].valid && lane_en_command[0].kind == OP_SCALE;

  return_path_length: assert property (
    @(posedge clk) disable iff (engine_reset || !reset_seen)
    scale_broadcast && !$past(scale_broadcast) |-> $past(rsqrt_valid, RETURN_PATH_CYCLES - 2)
  );

  // the count is final when the solve ends, because no tap is in the
  // quantizer or its clipped flag by then
  quantizer_drained: assert property (
    @(posedge clk) disable iff (engine_reset || !reset_seen)
    solve_done |-> !u_quantizer.clipped_tap && !u_quantizer.quant_valid
  );

  // every register behind the engine's idle gates holds what it would load
  // while the gate is closed
  idle_gate_settled: assert property (
    @(posedge clk) disable iff (engine_reset || !reset_seen)
    clock_enable || !solve_begin && !busy && drain == 3'd0 && !factor_read_data && !write_load
                    && corr_read_data == (corr_ram_ce && !corr_ram_we)
                    && corr_entry == (corr_read_data ? signed'(corr_ram_rdata[39:0]) : 40'sd0)
                    && corr_ram_ce == corr_ram_ce_next
  );

  // the chip enable registers match the accesses, and read data is taken only
  // in the cycle after a read
  corr_ram_enable_exact: assert property (
    @(posedge clk) disable iff (engine_reset || !reset_seen)
    corr_ram_ce == (front_read || front_write || solver_corr_read)
  );

  corr_read_after_access: assert property (
    @(posedge clk) disable iff (engine_reset || !reset_seen)
    !corr_read_data || $past(corr_ram_ce && !corr_ram_we)
  );

  factor_read_after_access: assert property (
    @(posedge clk) disable iff (engine_reset || !reset_seen)
    !factor_read_data || $past(factor_ram_ce && !factor_ram_we)
  );

  pte_lane_array u_lane_array (
    .clk               (clk),
    .reset             (engine_reset),
    .scan_en           (scan_en),
    .lane_en_clock     (lane_en_clock),
    .lane_en_command   (lane_en_command),
    .lane_en_write     (lane_en_write),
    .lane_en_rf_select (lane_en_rf_select),
    .bcast_row         (bcast_row),
    .bcast_mantissa    (bcast_mantissa),
    .bcast_exponent    (bcast_exponent),
    .factor_word       (factor_word),
    .sample_current    (sample_current),
    .sample_lagged     (sample_lagged),
    .product_result    (product_result),
    .scale_result      (scale_result),
    .write_word        (write_word)
  );

endmodule
