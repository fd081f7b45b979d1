module pte_engine_tb;

  localparam int MAX_WORDS = 16 * 256;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #0.444ns clk = ~clk;

  // engine ports
  logic         job_start;
  logic         corr_start;
  logic         corr_bank;
  logic         corr_first;
  logic         corr_done;
  logic         solve_start;
  logic [1:0]   solve_port;
  logic [17:0]  ridge;
  logic [31:0]  pivot_floor;
  logic         solve_done;
  logic         solve_failed;
  logic [4:0]   fail_column;
  logic [15:0]  solve_cycles;
  logic [7:0]   clipped_count;
  logic         abort;
  logic         busy;
  logic         cap_rd_en;
  logic [7:0]   cap_rd_addr;
  logic [63:0]  cap_rd_data;
  logic         corr_ram_ce;
  logic         corr_ram_we;
  logic [7:0]   corr_ram_addr;
  logic [63:0]  corr_ram_wdata;
  logic [63:0]  corr_ram_rdata;
  logic         factor_ram_ce;
  logic         factor_ram_we;
  logic [7:0]   factor_ram_addr;
  logic [159:0] factor_ram_wdata;
  logic [159:0] factor_ram_rdata;
  logic         tap_wr_en;
  logic [7:0]   tap_wr_addr;
  logic [31:0]  tap_wr_data;

  pte_engine dut (.*);

  // capture RAMs: the bench fills a bank through its own port while the engine is idle
  logic         fill_en;
  logic [7:0]   fill_addr;
  logic [63:0]  fill_data;
  logic         fill_bank;
  logic [63:0]  cap_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_cap
    pte_sram_256x64 u_cap_ram (
      .clk   (clk),
      .ce    ((fill_en && fill_bank == bank) || (cap_rd_en && corr_bank == bank)),
      .we    (fill_en && fill_bank == bank),
      .addr  (fill_en ? fill_addr : cap_rd_addr),
      .wdata (fill_data),
      .rdata (cap_rdata[bank])
    );
  end

  logic read_bank;

  always_ff @(posedge clk) begin
    read_bank <= corr_bank;
  end

  assign cap_rd_data = cap_rdata[read_bank];

  pte_sram_256x64 u_corr_ram (
    .clk   (clk),
    .ce    (corr_ram_ce),
    .we    (corr_ram_we),
    .addr  (corr_ram_addr),
    .wdata (corr_ram_wdata),
    .rdata (corr_ram_rdata)
  );

  pte_sram_256x128 u_factor_ram_hi (
    .clk   (clk),
    .ce    (factor_ram_ce),
    .we    (factor_ram_we),
    .addr  (factor_ram_addr),
    .wdata (factor_ram_wdata[159:32]),
    .rdata (factor_ram_rdata[159:32])
  );

  pte_sram_256x32 u_factor_ram_lo (
    .clk   (clk),
    .ce    (factor_ram_ce),
    .we    (factor_ram_we),
    .addr  (factor_ram_addr),
    .wdata (factor_ram_wdata[31:0]),
    .rdata (factor_ram_rdata[31:0])
  );

  // case files
  logic [31:0]  config_word [8];
  logic [63:0]  capture [MAX_WORDS];
  logic [31:0]  expected [64];
  string        name;
  int           errors = 0;
  int           taps_seen = 0;

  // the monitors wait until the first reset has acted, because the engine's
  // flops start random and it registers its reset input
  logic reset_taken = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_taken <= reset;
    if (reset_taken) begin
      reset_seen <= 1'b1;
    end
  end

  // factor and correlation RAM words that were written, for the read check
  logic [255:0] factor_written;
  logic [255:0] corr_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      factor_written <= '0;
      corr_written <= '0;
    end else if (reset_seen) begin
      if (factor_ram_ce && factor_ram_we) begin
        factor_written[factor_ram_addr] <= 1'b1;
      end
      if (corr_ram_ce && corr_ram_we) begin
        corr_written[corr_ram_addr] <= 1'b1;
      end
      if (factor_ram_ce && !factor_ram_we && !factor_written[factor_ram_addr]) begin
        $display("BENCH error: factor RAM word %0d read before it was written", factor_ram_addr);
        errors++;
      end
      if (corr_ram_ce && !corr_ram_we && !corr_written[corr_ram_addr]) begin
        $display("BENCH error: correlation RAM word %0d read before it was written", corr_ram_addr);
        errors++;
      end
    end
  end

  // tap buffer writes
  always_ff @(posedge clk) begin
    if (!reset && reset_seen && tap_wr_en) begin
      if (tap_wr_addr[7:6] != config_word[0][1:0]) begin
        $display("BENCH error: tap write to address %0d outside the port's region", tap_wr_addr);
        errors++;
      end else if (tap_wr_data !== expected[tap_wr_addr[5:0]]) begin
        $display("BENCH error: tap word %0d is %08x, expected %08x", tap_wr_addr[5:0], tap_wr_data, expected[tap_wr_addr[5:0]]);
        errors++;
      end
      taps_seen++;
    end
  end

  // intermediate values, for debugging against the model
  always_ff @(posedge clk) begin
    if ($test$plusargs("trace") && dut.u_solver.diagonal_valid) begin
      $display("trace diagonal column %0d: %010x", dut.u_solver.diagonal_column, dut.u_solver.diagonal_sum);
    end
    if ($test$plusargs("trace") && dut.solution_valid) begin
      $display("trace solution %02x: %05x", dut.solution_tag, dut.solution_value);
    end
    if ($test$plusargs("trace") && corr_ram_ce && corr_ram_we) begin
      $display("trace corr write %0d: %010x", corr_ram_addr, corr_ram_wdata[39:0]);
    end
    if ($test$plusargs("trace") && factor_ram_ce && factor_ram_we) begin
      $display("trace factor write %0d: %040x", factor_ram_addr, factor_ram_wdata);
    end
  end

  task automatic load_case(input string case_file);
    name = case_file;
    $readmemh({name, ".cfg.hex"}, config_word);
    $readmemh({name, ".cap.hex"}, capture);
    $readmemh({name, ".taps.hex"}, expected);
    solve_port = config_word[0][1:0];
    ridge = config_word[2][17:0];
    pivot_floor = config_word[3];
  endtask

  task automatic start_block(input int block);
    fill_bank = block[0];
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      fill_en = 1'b1;
      fill_addr = 8'(word);
      fill_data = capture[256 * block + word];
    end
    @(negedge clk);
    fill_en = 1'b0;
    corr_bank = block[0];
    corr_first = block == 0;
    corr_start = 1'b1;
    @(negedge clk);
    corr_start = 1'b0;
  endtask

  task automatic run_block(input int block);
    start_block(block);
    while (!corr_done) begin
      @(negedge clk);
    end
  endtask

  task automatic correlate();
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
    for (int block = 0; block < int'(config_word[1]); block++) begin
      run_block(block);
    end
  endtask

  // an abort must return the engine to idle at once, with no done pulse
  task automatic abort_after(input int cycles);
    repeat (cycles) @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
    repeat (3) @(negedge clk);
    if (busy || solve_done || corr_done) begin
      $display("BENCH error: busy %0d, solve_done %0d, corr_done %0d after abort", busy, solve_done, corr_done);
      errors++;
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic solve_and_check(input int schedule_cycles);
    int watchdog;
    taps_seen = 0;
    solve_start = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;
    watchdog = 0;
    while (!solve_done && watchdog < 10000) begin
      @(negedge clk);
      watchdog++;
    end

    if (!solve_done) begin
      $display("BENCH error: %s: no solve_done", name);
      errors++;
    end else if (config_word[4] == 1) begin
      if (!solve_failed || fail_column != 5'(config_word[5])) begin
        $display("BENCH error: %s: expected a pivot failure at column %0d, got failed %0d column %0d", name, config_word[5], solve_failed, fail_column);
        errors++;
      end
      if (taps_seen != 0) begin
        $display("BENCH error: %s: %0d tap words written by a failed solve", name, taps_seen);
        errors++;
      end
    end else begin
      if (solve_failed) begin
        $display("BENCH error: %s: unexpected pivot failure at column %0d", name, fail_column);
        errors++;
      end
      if (taps_seen != 64) begin
        $display("BENCH error: %s: %0d tap words written, expected 64", name, taps_seen);
        errors++;
      end
    end
    @(negedge clk);
    $display("FIGURE solve_cycles %0d", solve_cycles);
    $display("FIGURE clipped_count %0d", clipped_count);
    if (schedule_cycles >= 0 && int'(solve_cycles) != schedule_cycles) begin
      $display("BENCH error: %s: solve_cycles %0d, schedule %0d", name, solve_cycles, schedule_cycles);
      errors++;
    end
    if (busy) begin
      $display("BENCH error: %s: busy after solve_done", name);
      errors++;
    end
  endtask

  initial begin
    string case_name;
    string before_name;
    int before_cycles;
    int abort_at;
    int schedule_cycles;

    job_start = 1'b0;
    corr_start = 1'b0;
    corr_bank = 1'b0;
    corr_first = 1'b0;
    solve_start = 1'b0;
    abort = 1'b0;
    fill_en = 1'b0;
    fill_bank = 1'b0;
    fill_addr = '0;
    fill_data = '0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/white_port0";
    end
    if (!$value$plusargs("cycles=%d", schedule_cycles)) begin
      schedule_cycles = -1;
    end
    load_case(case_name);

    // the core reset synchronizer's output is random for its first two edges
    if ($test$plusargs("random_reset_start")) begin
      reset = 1'($urandom);
      @(negedge clk);
      reset = 1'($urandom);
      @(negedge clk);
      reset = 1'b1;
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // a complete job of another case first, which must leave nothing behind
    if ($value$plusargs("before=%s", before_name)) begin
      if (!$value$plusargs("before_cycles=%d", before_cycles)) begin
        before_cycles = -1;
      end
      load_case(before_name);
      correlate();
      solve_and_check(before_cycles);
      load_case(case_name);
    end

    // an abort during the first correlation pass; the blocks are then correlated again
    if ($value$plusargs("abort_correlation_at=%d", abort_at)) begin
      start_block(0);
      abort_after(abort_at);
    end

    correlate();

    // an abort in mid-solve must return the engine to idle, and a new solve must then pass
    if ($value$plusargs("abort_at=%d", abort_at)) begin
      solve_start = 1'b1;
      @(negedge clk);
      solve_start = 1'b0;
      abort_after(abort_at);
    end

    solve_and_check(schedule_cycles);
    $display("%s %s", errors == 0 ? "BENCH PASS" : "BENCH FAIL", name);
    $finish;
  end

endmodule
