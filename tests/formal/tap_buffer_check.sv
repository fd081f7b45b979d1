module tap_buffer_check (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [1:0]  start_port,
  input  logic        abort,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        tap_ready,
  input  logic [7:0]  watch
);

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
