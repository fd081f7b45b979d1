module tap_buffer_check (
  input  logic        reset_in,
  input  logic        start_in,
  input  logic [1:0]  start_port_in,
  input  logic        abort_in,
  input  logic        write_en_in,
  input  logic [7:0]  write_addr_in,
  input  logic [31:0] write_data_in,
  input  logic        tap_ready_in,
  input  logic [7:0]  watch_in
);

  logic clk;

  proof_clock u_clock (.clk (clk));

  // the inputs change only at a rising edge, as register outputs and a sink
  // that decides once a cycle do. The wake term keeps the unit's gate open.
  logic        reset = 1'b1;
  logic        start;
  logic [1:0]  start_port;
  logic        abort;
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        tap_ready;
  logic [7:0]  watch;
  logic        scan_en;
  logic        wake;

  always_ff @(posedge clk) begin
    reset <= reset_in;
    start <= start_in;
    start_port <= start_port_in;
    abort <= abort_in;
    write_en <= write_en_in;
    write_addr <= write_addr_in;
    write_data <= write_data_in;
    tap_ready <= tap_ready_in;
    watch <= watch_in;
  end

  assign scan_en = 1'b0;
  assign wake = 1'b1;

  logic        done;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [31:0] stuck_rdata;
  logic        tap_valid;
  logic [31:0] tap_data;
  logic [1:0]  tap_port;
  logic        tap_last;

  pte_tap_out u_tap_out (.*);

  pte_sram_256x32 u_tap_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // the mutant's macro: write enable stuck at 1
  pte_sram_256x32 u_stuck_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (1'b1),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (stuck_rdata)
  );

  // watch is any one word, held for the whole trace. fresh means that the
  // word has been written since it was last read, and set_open that a set was
  // started and has not ended.
  logic       started = 1'b0;
  logic [7:0] watch_before;
  logic       fresh = 1'b0;
  logic       read_watch = 1'b0;
  logic       set_open = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    watch_before <= watch;
    if (ram_ce && ram_addr == watch)
      fresh <= ram_we;
    read_watch <= ram_ce && !ram_we && ram_addr == watch;
    if (reset || abort)
      set_open <= 1'b0;
    else if (start)
      set_open <= 1'b1;
    else if (done)
      set_open <= 1'b0;
  end

  // the sequencer's order: one set at a time, and a set only over a region
  // that the quantizer has written again since it was last sent
  always_comb begin
    if (!started)
      assume (reset);
    else
      assume (watch == watch_before);
`ifndef UNCONSTRAINED
    if (start)
      assume (!set_open);
    if (start && start_port == watch[7:6])
      assume (fresh);
`endif
  end

  always_comb begin
    if (started) begin
      // a word that the tap output uses reads the same from both macros
      if (read_watch && u_tap_out.read_pending)
        assert (ram_rdata == stuck_rdata);

`ifndef UNCONSTRAINED
      // invariants
      if (fresh)
        assert (u_tap_ram.u_macro.mem[watch] == u_stuck_ram.u_macro.mem[watch]);
      if (u_tap_out.sending && u_tap_out.send_port == watch[7:6] && u_tap_out.send_word <= watch[5:0])
        assert (fresh);
      if (u_tap_out.out_live || u_tap_out.prefetch_valid || u_tap_out.read_pending)
        assert (set_open);
      if (tap_valid && tap_last && u_tap_out.out_live)
        assert (!u_tap_out.prefetch_valid && !u_tap_out.read_pending);
      if (u_tap_out.prefetch_valid && u_tap_out.prefetch_last)
        assert (!u_tap_out.read_pending);
      if (u_tap_out.sending) begin
        assert (set_open);
        assert (!done);
        assert (!(tap_valid && tap_last && u_tap_out.out_live));
        assert (!(u_tap_out.prefetch_valid && u_tap_out.prefetch_last));
        assert (!(u_tap_out.read_pending && u_tap_out.read_last));
      end
`endif
    end
  end

endmodule
