module pte_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        mgmt_in_reset,

  input  logic        start_req,
  output logic        start_ack,
  input  logic        abort_req,
  output logic        abort_ack,
  input  logic [1:0]  shadow_port,
  input  logic [3:0]  shadow_last_block,
  input  logic [17:0] shadow_ridge,
  input  logic [31:0] shadow_pivot_floor,

  output logic        job_start,
  output logic        job_event,
  output logic        job_open,
  output logic [1:0]  job_port,
  output logic [3:0]  job_last_block,
  output logic [1:0]  release_bank,
  input  logic [1:0]  bank_full,

  output logic        corr_start,
  output logic        corr_bank,
  output logic        corr_first,
  input  logic        corr_done,
  output logic        solve_start,
  output logic [17:0] ridge,
  output logic [31:0] pivot_floor,
  input  logic        solve_done,
  input  logic        solve_failed,
  input  logic [4:0]  fail_column,
  input  logic [7:0]  clipped_count,
  output logic        engine_abort,
  input  logic        engine_busy,

  output logic        tap_start,
  output logic        tap_abort,
  input  logic        tap_done,

  output logic        running,
  output logic [3:0]  job_count,
  output logic [1:0]  last_outcome,
  output logic [1:0]  last_port,
  output logic [4:0]  last_fail_column,
  output logic [7:0]  last_clipped
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_SOLVE,
    PHASE_TAPS
  } phase_t;

  localparam logic [1:0] OUTCOME_SENT = 2'd1;
  localparam logic [1:0] OUTCOME_PIVOT_FAIL = 2'd2;
  localparam logic [1:0] OUTCOME_ABORTED = 2'd3;

  phase_t     phase;
  logic       start_pending;
  logic       abort_pending;
  logic       start_take;
  logic       abort_job;
  logic       correlating;
  logic [3:0] corr_count;
  logic       corr_issue;
  logic       corr_finished;
  logic       last_corr;
  logic       solving;
  logic       solve_issue;
  logic       solve_finished;
  logic       job_end;
  logic [1:0] end_outcome;
  logic       corr_start_pulse;
  logic       solve_start_pulse;
  logic       tap_start_pulse;

  // start and abort crossings
  pte_handshake_dst u_start (
    .clk       (clk),
    .reset     (reset),
    .req_async (start_req),
    .take      (start_take),
    .pending   (start_pending),
    .ack       (start_ack)
  );

  pte_handshake_dst u_abort (
    .clk       (clk),
    .reset     (reset),
    .req_async (abort_req),
    .take      (1'b1),
    .pending   (abort_pending),
    .ack       (abort_ack)
  );

  // a start waits for an idle engine, and is never taken while the register
  // port is in reset because that reset aborts the job at once
  assign start_take = start_pending && phase == PHASE_IDLE && !engine_busy && !mgmt_in_reset;
  assign abort_job = (abort_pending || mgmt_in_reset) && phase != PHASE_IDLE;

  // job configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      job_port <= '0;
      job_last_block <= '0;
      ridge <= '0;
      pivot_floor <= '0;
    end else if (start_take) begin
      job_port <= shadow_port;
      job_last_block <= shadow_last_block;
      ridge <= shadow_ridge;
      pivot_floor <= shadow_pivot_floor;
    end
  end

  // correlation of each stored block in bank order
  assign corr_issue = phase == PHASE_CAPTURE && !correlating && bank_full[corr_bank] && !engine_busy;
  assign corr_finished = phase == PHASE_CAPTURE && correlating && corr_done;
  assign last_corr = corr_count == job_last_block;
  assign release_bank[0] = corr_finished && !corr_bank;
  assign release_bank[1] = corr_finished && corr_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      correlating <= 1'b0;
      corr_count <= '0;
      corr_bank <= 1'b0;
      corr_start_pulse <= 1'b0;
      corr_first <= 1'b0;
    end else begin
      corr_start_pulse <= corr_issue && !abort_job;
      if (start_take) begin
        correlating <= 1'b0;
        corr_count <= '0;
        corr_bank <= 1'b0;
      end else if (abort_job) begin
        correlating <= 1'b0;
      end else if (corr_issue) begin
        correlating <= 1'b1;
        corr_first <= corr_count == 4'd0;
      end else if (corr_finished) begin
        correlating <= 1'b0;
        corr_count <= corr_count + 4'd1;
        corr_bank <= !corr_bank;
      end
    end
  end

  // phases
  assign solve_issue = phase == PHASE_SOLVE && !solving && !engine_busy;
  assign solve_finished = phase == PHASE_SOLVE && solving && solve_done;

  always_comb begin
    if (abort_job)
      end_outcome = OUTCOME_ABORTED;
    else if (phase == PHASE_SOLVE)
      end_outcome = OUTCOME_PIVOT_FAIL;
    else
      end_outcome = OUTCOME_SENT;
  end

  assign job_end = abort_job || (solve_finished && solve_failed) || (phase == PHASE_TAPS && tap_done);
  assign job_start = start_take;
  assign job_event = start_take || job_end;
  assign job_open = phase == PHASE_CAPTURE;
  assign running = phase != PHASE_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      solving <= 1'b0;
      solve_start_pulse <= 1'b0;
      tap_start_pulse <= 1'b0;
    end else begin
      solve_start_pulse <= solve_issue && !abort_job;
      tap_start_pulse <= 1'b0;
      if (start_take) begin
        phase <= PHASE_CAPTURE;
        solving <= 1'b0;
      end else if (job_end) begin
        phase <= PHASE_IDLE;
        solving <= 1'b0;
      end else if (corr_finished && last_corr) begin
        phase <= PHASE_SOLVE;
      end else if (solve_issue) begin
        solving <= 1'b1;
      end else if (solve_finished) begin
        phase <= PHASE_TAPS;
        solving <= 1'b0;
        tap_start_pulse <= 1'b1;
      end
    end
  end

  // an abort in the cycle of a start pulse cancels the start
  assign corr_start = corr_start_pulse && !abort_job;
  assign solve_start = solve_start_pulse && !abort_job;
  assign tap_start = tap_start_pulse && !abort_job;
  assign engine_abort = abort_job;
  assign tap_abort = abort_job;

  // job results
  always_ff @(posedge clk) begin
    if (reset) begin
      job_count <= '0;
      last_outcome <= '0;
      last_port <= '0;
      last_fail_column <= '0;
      last_clipped <= '0;
    end else if (job_end) begin
      job_count <= job_count + 4'd1;
      last_outcome <= end_outcome;
      last_port <= job_port;
      last_fail_column <= end_outcome == OUTCOME_PIVOT_FAIL ? fail_column : 5'd0;
      last_clipped <= end_outcome == OUTCOME_SENT ? clipped_count : 8'd0;
    end
  end

endmodule
