`ifndef LATE_TAKE
`define LATE_TAKE idle_tb.dut.u_engine.factor_read_data
`endif
`ifndef LATE_ACCESS
`define LATE_ACCESS (idle_tb.dut.u_factor_ram_hi.ce && !idle_tb.dut.u_factor_ram_hi.we)
`endif

// with +late_read, the engine takes one factor word a cycle after its read: the take
// is held off in a cycle that ends a run of reads and forced on in the next, in which
// the SRAM was not accessed
module idle_late_read;

  bit armed;
  bit done;

  initial armed = $test$plusargs("late_read");

  always @(negedge idle_tb.clk) begin
    if (armed && !done && `LATE_TAKE && !(`LATE_ACCESS)) begin
      done = 1'b1;
      force `LATE_TAKE = 1'b0;
      @(negedge idle_tb.clk);
      force `LATE_TAKE = 1'b1;
      $display("%t  late read forced: the factor word is taken a cycle after its read", $realtime);
      @(negedge idle_tb.clk);
      release `LATE_TAKE;
    end
  end

endmodule

bind idle_tb idle_late_read u_late_read ();
