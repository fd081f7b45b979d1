module pte_tap_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        wake,

  input  logic        start,
  input  logic [1:0]  start_port,
  input  logic        abort,
  output logic        done,

  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_data,
  output logic [1:0]  tap_port,
  output logic        tap_last
);

  logic        sending;
  logic        sending_next;
  logic [1:0]  send_port;
  logic [5:0]  send_word;
  logic        read_issue;
  logic        read_issue_next;
  logic [1:0]  occupancy;
  logic        room_next;

  logic        write_pending;
  logic        write_pending_next;
  logic [7:0]  pending_addr;
  logic [31:0] pending_data;

  logic        read_pending;
  logic        read_pending_next;
  logic        read_first;
  logic        read_last;
  logic [1:0]  read_port;
  logic [28:0] read_word;

  logic        prefetch_valid;
  logic        prefetch_valid_next;
  logic        prefetch_last;
  logic [1:0]  prefetch_port;
  logic [28:0] prefetch_word;

  logic        tap_valid_next;
  logic        out_live;
  logic [28:0] out_word;
  logic        out_free;

  // idle gate, open while a job runs and while a tap set has words not yet
  // taken, whatever tap_ready does
  logic        clock_enable;
  logic        idle_clk;

  always_ff @(posedge clk) begin
    clock_enable <= wake || sending_next || write_pending_next || read_issue || read_pending || prefetch_valid
                    || tap_valid;
  end

  pte_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  // the engine's writes wait a cycle here, so that the RAM's chip enable is a
  // register loaded a cycle ahead of every access
  assign write_pending_next = !reset && write_en;

  always_ff @(posedge idle_clk) begin
    write_pending <= write_pending_next;
    if (write_en) begin
      pending_addr <= write_addr;
      pending_data <= write_data;
    end
  end

  // reads wait for a free slot and give way to the writes. The decision is
  // registered, so the slots are counted as they will be in the next cycle,
  // with tap_ready in the last select only. A read in the cycle of an abort
  // still reaches the RAM, and its data is dropped.
  assign occupancy = 2'(tap_valid) + 2'(prefetch_valid) + 2'(read_pending);
  assign room_next = out_free ? 2'(prefetch_valid) + 2'(read_pending) + 2'(read_issue) < 2'd2
                              : !prefetch_valid && !read_pending && !read_issue;
  assign read_issue_next = sending_next && !write_pending_next && room_next;

  always_ff @(posedge idle_clk) begin
    read_issue <= read_issue_next;
    ram_ce <= write_pending_next || read_issue_next;
  end

  assign ram_we = write_pending;
  assign ram_addr = write_pending ? pending_addr : {send_port, send_word};
  assign ram_wdata = pending_data;

  always_comb begin
    sending_next = sending;
    if (reset || abort)
      sending_next = 1'b0;
    else if (start)
      sending_next = 1'b1;
    else if (read_issue && send_word == 6'd63)
      sending_next = 1'b0;
  end

  always_ff @(posedge idle_clk) begin
    sending <= sending_next;
    if (reset) begin
      send_port <= '0;
      send_word <= '0;
    end else if (!abort) begin
      if (start) begin
        send_port <= start_port;
        send_word <= '0;
      end else if (read_issue) begin
        send_word <= send_word + 6'd1;
      end
    end
  end

  assign read_pending_next = !(reset || abort) && read_issue;

  always_ff @(posedge idle_clk) begin
    read_pending <= read_pending_next;
  end

  always_ff @(posedge idle_clk) begin
    if (read_issue) begin
      read_first <= send_word == 6'd0;
      read_last <= send_word == 6'd63;
      read_port <= send_port;
    end
  end

  // FIRST marks word 0 of a set
  assign read_word = {read_first, ram_rdata[27:0]};

  // output register and prefetch, loaded under tap_ready directly
  assign out_free = !tap_valid || tap_ready;

  always_comb begin
    tap_valid_next = tap_valid;
    if (reset)
      tap_valid_next = 1'b0;
    else if (abort)
      tap_valid_next = tap_valid && !tap_ready;
    else if (out_free)
      tap_valid_next = prefetch_valid || read_pending;
  end

  always_ff @(posedge idle_clk) begin
    tap_valid <= tap_valid_next;
    if (reset || abort)
      out_live <= 1'b0;
    else if (out_free)
      out_live <= prefetch_valid || read_pending;
  end

  always_ff @(posedge idle_clk) begin
    if (reset) begin
      out_word <= '0;
      tap_port <= '0;
      tap_last <= 1'b0;
    end else if (!abort && out_free) begin
      if (prefetch_valid) begin
        out_word <= prefetch_word;
        tap_port <= prefetch_port;
        tap_last <= prefetch_last;
      end else if (read_pending) begin
        out_word <= read_word;
        tap_port <= read_port;
        tap_last <= read_last;
      end
    end
  end

  always_comb begin
    if (reset || abort)
      prefetch_valid_next = 1'b0;
    else if (out_free)
      prefetch_valid_next = prefetch_valid && read_pending;
    else
      prefetch_valid_next = prefetch_valid || read_pending;
  end

  always_ff @(posedge idle_clk) begin
    prefetch_valid <= prefetch_valid_next;
  end

  always_ff @(posedge idle_clk) begin
    if (read_pending && (prefetch_valid || !out_free)) begin
      prefetch_word <= read_word;
      prefetch_port <= read_port;
      prefetch_last <= read_last;
    end
  end

  assign tap_data = {3'd0, out_word};

  // the set is done when its own last word is taken
  always_ff @(posedge idle_clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= tap_valid && tap_ready && tap_last && out_live;
  end

  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // every register behind the idle gate holds what it would load while the gate is closed
  idle_gate_settled: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    clock_enable || !start && !abort && !write_en && !write_pending && !sending && !read_issue && !read_pending
                    && !prefetch_valid && !tap_valid && !out_live && !done && !ram_ce
  );

  // the registered read decision is the one taken in the cycle of the read
  read_issue_exact: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    read_issue == (sending && !write_pending && occupancy < 2'd2)
  );

  tap_ram_enable_exact: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    ram_ce == (write_pending || read_issue)
  );

  tap_read_after_access: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    !read_pending || $past(ram_ce && !ram_we)
  );

endmodule
