module auburn_pte (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [63:0] cap_data,
  input  logic [1:0]  cap_port,
  input  logic        cap_last,
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_data,
  output logic [1:0]  tap_port,
  output logic        tap_last,
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STATUS_WIDTH = 56;

  logic                    core_reset;
  logic                    mgmt_reset;
  logic                    core_in_reset;
  logic                    mgmt_in_reset;

  logic                    start_req;
  logic                    start_ack;
  logic                    abort_req;
  logic                    abort_ack;
  logic [1:0]              shadow_port;
  logic [3:0]              shadow_last_block;
  logic [17:0]             shadow_ridge;
  logic [31:0]             shadow_pivot_floor;

  logic                    running;
  logic [1:0]              job_port;
  logic [3:0]              job_count;
  logic [1:0]              last_outcome;
  logic [1:0]              last_port;
  logic [4:0]              last_fail_column;
  logic [7:0]              last_clipped;
  logic [15:0]             frame_errors;
  logic [STATUS_WIDTH-1:0] core_status;
  logic [STATUS_WIDTH-1:0] mgmt_status;
  logic [STATUS_WIDTH-1:0] final_status;
  logic                    status_updated;

  logic                    job_start;
  logic                    job_event;
  logic                    job_open;
  logic [3:0]              job_last_block;
  logic [1:0]              release_bank;
  logic [1:0]              bank_full;
  logic                    cap_ready_register;

  logic                    corr_start;
  logic                    corr_bank;
  logic                    corr_first;
  logic                    corr_done;
  logic                    solve_start;
  logic [17:0]             ridge;
  logic [31:0]             pivot_floor;
  logic                    solve_done;
  logic                    solve_failed;
  logic [4:0]              fail_column;
  logic [15:0]             solve_cycles;
  logic [7:0]              clipped_count;
  logic                    engine_abort;
  logic                    engine_busy;
  logic                    cap_rd_en;
  logic [7:0]              cap_rd_addr;
  logic [63:0]             cap_rd_data;

  logic                    tap_start;
  logic                    tap_abort;
  logic                    tap_done;
  logic                    tap_valid_register;
  logic                    tap_wr_en;
  logic [7:0]              tap_wr_addr;
  logic [31:0]             tap_wr_data;

  logic                    cap_ram0_ce;
  logic                    cap_ram0_we;
  logic [7:0]              cap_ram0_addr;
  logic [63:0]             cap_ram0_wdata;
  logic [63:0]             cap_ram0_rdata;
  logic                    cap_ram1_ce;
  logic                    cap_ram1_we;
  logic [7:0]              cap_ram1_addr;
  logic [63:0]             cap_ram1_wdata;
  logic [63:0]             cap_ram1_rdata;
  logic                    corr_ram_ce;
  logic                    corr_ram_we;
  logic [7:0]              corr_ram_addr;
  logic [63:0]             corr_ram_wdata;
  logic [63:0]             corr_ram_rdata;
  logic                    factor_ram_ce;
  logic                    factor_ram_we;
  logic [7:0]              factor_ram_addr;
  logic [159:0]            factor_ram_wdata;
  logic [159:0]            factor_ram_rdata;
  logic                    tap_ram_ce;
  logic                    tap_ram_we;
  logic [7:0]              tap_ram_addr;
  logic [31:0]             tap_ram_wdata;
  logic [31:0]             tap_ram_rdata;

  // resets
  pte_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  pte_reset_sync u_mgmt_reset_sync (
    .clk       (mgmt_clk),
    .reset_n   (mgmt_rst_n),
    .test_mode (test_mode),
    .reset     (mgmt_reset)
  );

  pte_sync u_core_reset_to_mgmt (
    .clk      (mgmt_clk),
    .async_in (core_reset),
    .sync_out (core_in_reset)
  );

  pte_sync u_mgmt_reset_to_core (
    .clk      (clk),
    .async_in (mgmt_reset),
    .sync_out (mgmt_in_reset)
  );

  // register port
  pte_regs u_regs (
    .mgmt_clk            (mgmt_clk),
    .mgmt_reset          (mgmt_reset),
    .scan_en             (scan_en),
    .core_in_reset       (core_in_reset),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_irq             (reg_irq),
    .start_req           (start_req),
    .start_ack           (start_ack),
    .abort_req           (abort_req),
    .abort_ack           (abort_ack),
    .shadow_port         (shadow_port),
    .shadow_last_block   (shadow_last_block),
    .shadow_ridge        (shadow_ridge),
    .shadow_pivot_floor  (shadow_pivot_floor),
    .status_updated      (status_updated),
    .status_running      (mgmt_status[47]),
    .status_job_port     (mgmt_status[46:45]),
    .status_job_count    (mgmt_status[44:41]),
    .status_outcome      (mgmt_status[40:39]),
    .status_outcome_port (mgmt_status[38:37]),
    .status_fail_column  (mgmt_status[36:32]),
    .status_solve_cycles (mgmt_status[31:16]),
    .status_frame_errors (mgmt_status[15:0]),
    .status_clipped      (mgmt_status[55:48]),
    .final_running       (final_status[47]),
    .final_job_port      (final_status[46:45]),
    .final_job_count     (final_status[44:41]),
    .final_outcome       (final_status[40:39]),
    .final_outcome_port  (final_status[38:37]),
    .final_fail_column   (final_status[36:32]),
    .final_frame_errors  (final_status[15:0]),
    .final_clipped       (final_status[55:48])
  );

  // status snapshot
  assign core_status = {last_clipped, running, job_port, job_count, last_outcome, last_port, last_fail_column,
                        solve_cycles, frame_errors};

  pte_status_cdc #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_cdc (
    .clk           (clk),
    .core_reset    (core_reset),
    .core_status   (core_status),
    .mgmt_clk      (mgmt_clk),
    .mgmt_reset    (mgmt_reset),
    .core_in_reset (core_in_reset),
    .mgmt_status   (mgmt_status),
    .updated       (status_updated),
    .final_status  (final_status)
  );

  // job control
  pte_sequencer u_sequencer (
    .clk                (clk),
    .reset              (core_reset),
    .mgmt_in_reset      (mgmt_in_reset),
    .start_req          (start_req),
    .start_ack          (start_ack),
    .abort_req          (abort_req),
    .abort_ack          (abort_ack),
    .shadow_port        (shadow_port),
    .shadow_last_block  (shadow_last_block),
    .shadow_ridge       (shadow_ridge),
    .shadow_pivot_floor (shadow_pivot_floor),
    .job_start          (job_start),
    .job_event          (job_event),
    .job_open           (job_open),
    .job_port           (job_port),
    .job_last_block     (job_last_block),
    .release_bank       (release_bank),
    .bank_full          (bank_full),
    .corr_start         (corr_start),
    .corr_bank          (corr_bank),
    .corr_first         (corr_first),
    .corr_done          (corr_done),
    .solve_start        (solve_start),
    .ridge              (ridge),
    .pivot_floor        (pivot_floor),
    .solve_done         (solve_done),
    .solve_failed       (solve_failed),
    .fail_column        (fail_column),
    .clipped_count      (clipped_count),
    .engine_abort       (engine_abort),
    .engine_busy        (engine_busy),
    .tap_start          (tap_start),
    .tap_abort          (tap_abort),
    .tap_done           (tap_done),
    .running            (running),
    .job_count          (job_count),
    .last_outcome       (last_outcome),
    .last_port          (last_port),
    .last_fail_column   (last_fail_column),
    .last_clipped       (last_clipped)
  );

  // capture link
  pte_capture u_capture (
    .clk            (clk),
    .reset          (core_reset),
    .cap_valid      (cap_valid),
    .cap_ready      (cap_ready_register),
    .cap_data       (cap_data),
    .cap_port       (cap_port),
    .cap_last       (cap_last),
    .job_event      (job_event),
    .job_open       (job_open),
    .job_port       (job_port),
    .job_last_block (job_last_block),
    .release_bank   (release_bank),
    .bank_full      (bank_full),
    .frame_errors   (frame_errors),
    .corr_bank      (corr_bank),
    .read_en        (cap_rd_en),
    .read_addr      (cap_rd_addr),
    .read_data      (cap_rd_data),
    .ram0_ce        (cap_ram0_ce),
    .ram0_we        (cap_ram0_we),
    .ram0_addr      (cap_ram0_addr),
    .ram0_wdata     (cap_ram0_wdata),
    .ram0_rdata     (cap_ram0_rdata),
    .ram1_ce        (cap_ram1_ce),
    .ram1_we        (cap_ram1_we),
    .ram1_addr      (cap_ram1_addr),
    .ram1_wdata     (cap_ram1_wdata),
    .ram1_rdata     (cap_ram1_rdata)
  );

  // the link handshakes are gated by the synchronized core reset, so that no
  // word moves at the first edge of a reset, before their registers clear
  assign cap_ready = cap_ready_register && !core_reset;

  // tap link
  pte_tap_out u_tap_out (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .wake       (core_reset || job_start || running),
    .start      (tap_start),
    .start_port (job_port),
    .abort      (tap_abort),
    .done       (tap_done),
    .write_en   (tap_wr_en),
    .write_addr (tap_wr_addr),
    .write_data (tap_wr_data),
    .ram_ce     (tap_ram_ce),
    .ram_we     (tap_ram_we),
    .ram_addr   (tap_ram_addr),
    .ram_wdata  (tap_ram_wdata),
    .ram_rdata  (tap_ram_rdata),
    .tap_valid  (tap_valid_register),
    .tap_ready  (tap_ready),
    .tap_data   (tap_data),
    .tap_port   (tap_port),
    .tap_last   (tap_last)
  );

  assign tap_valid = tap_valid_register && !core_reset;

  // compute engine
  pte_engine u_engine (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .job_start        (job_start),
    .corr_start       (corr_start),
    .corr_bank        (corr_bank),
    .corr_first       (corr_first),
    .corr_done        (corr_done),
    .solve_start      (solve_start),
    .solve_port       (job_port),
    .ridge            (ridge),
    .pivot_floor      (pivot_floor),
    .solve_done       (solve_done),
    .solve_failed     (solve_failed),
    .fail_column      (fail_column),
    .solve_cycles     (solve_cycles),
    .clipped_count    (clipped_count),
    .abort            (engine_abort),
    .busy             (engine_busy),
    .cap_rd_en        (cap_rd_en),
    .cap_rd_addr      (cap_rd_addr),
    .cap_rd_data      (cap_rd_data),
    .corr_ram_ce      (corr_ram_ce),
    .corr_ram_we      (corr_ram_we),
    .corr_ram_addr    (corr_ram_addr),
    .corr_ram_wdata   (corr_ram_wdata),
    .corr_ram_rdata   (corr_ram_rdata),
    .factor_ram_ce    (factor_ram_ce),
    .factor_ram_we    (factor_ram_we),
    .factor_ram_addr  (factor_ram_addr),
    .factor_ram_wdata (factor_ram_wdata),
    .factor_ram_rdata (factor_ram_rdata),
    .tap_wr_en        (tap_wr_en),
    .tap_wr_addr      (tap_wr_addr),
    .tap_wr_data      (tap_wr_data)
  );

  // memories
  pte_sram_256x64 u_cap_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cap_ram0_ce),
    .we      (cap_ram0_we),
    .addr    (cap_ram0_addr),
    .wdata   (cap_ram0_wdata),
    .rdata   (cap_ram0_rdata)
  );

  pte_sram_256x64 u_cap_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (cap_ram1_ce),
    .we      (cap_ram1_we),
    .addr    (cap_ram1_addr),
    .wdata   (cap_ram1_wdata),
    .rdata   (cap_ram1_rdata)
  );

  pte_sram_256x64 u_corr_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (corr_ram_ce),
    .we      (corr_ram_we),
    .addr    (corr_ram_addr),
    .wdata   (corr_ram_wdata),
    .rdata   (corr_ram_rdata)
  );

  pte_sram_256x128 u_factor_ram_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (factor_ram_ce),
    .we      (factor_ram_we),
    .addr    (factor_ram_addr),
    .wdata   (factor_ram_wdata[159:32]),
    .rdata   (factor_ram_rdata[159:32])
  );

  pte_sram_256x32 u_factor_ram_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (factor_ram_ce),
    .we      (factor_ram_we),
    .addr    (factor_ram_addr),
    .wdata   (factor_ram_wdata[31:0]),
    .rdata   (factor_ram_rdata[31:0])
  );

  pte_sram_256x32 u_tap_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tap_ram_ce),
    .we      (tap_ram_we),
    .addr    (tap_ram_addr),
    .wdata   (tap_ram_wdata),
    .rdata   (tap_ram_rdata)
  );

  // the correlator's sample history takes capture RAM read data only in the
  // cycle after a read of that RAM
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= core_reset;
    if (core_reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  cap_ram0_read_after_access: assert property (
    @(posedge clk) disable iff (core_reset || !reset_seen)
    !(u_engine.u_corr_front.history_shift && !corr_bank) || $past(cap_ram0_ce && !cap_ram0_we)
  );

  cap_ram1_read_after_access: assert property (
    @(posedge clk) disable iff (core_reset || !reset_seen)
    !(u_engine.u_corr_front.history_shift && corr_bank) || $past(cap_ram1_ce && !cap_ram1_we)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
