// the register port takes the core state copy as a snapshot in the mgmt_clk cycle in
// which it first sees a core reset, so the copy must have settled by then and hold
// after it. With +unsettled_final, one bit of the copy flips 4 ns before the first
// such read after the power-on reset.
module idle_final_settled;

  realtime changed = -1.0e6;
  realtime read = -1.0e6;
  bit unsettle;
  bit unsettled;

  initial unsettle = $test$plusargs("unsettled_final");

  always @(idle_tb.dut.u_status_cdc.final_status) begin
    if ($realtime - read < 1.0)
      $error("the core state copy changed %0.3f ns after the register port read it", $realtime - read);
    changed = $realtime;
  end

  always @(posedge idle_tb.mgmt_clk) begin
    if (idle_tb.dut.u_regs.core_reset_rise) begin
      if ($realtime - changed < 8.0)
        $error("the core state copy was read %0.3f ns after it changed", $realtime - changed);
      read = $realtime;
    end
  end

  always @(posedge idle_tb.dut.core_in_reset) begin
    if (unsettle && !unsettled && !idle_tb.dut.mgmt_reset) begin
      unsettled = 1'b1;
      #4.0;
      force idle_tb.dut.u_status_cdc.final_status[41] = !idle_tb.dut.u_status_cdc.final_status[41];
      $display("%t  unsettled final status forced", $realtime);
      @(posedge idle_tb.mgmt_clk);
      #1.5;
      release idle_tb.dut.u_status_cdc.final_status[41];
    end
  end

endmodule

bind idle_tb idle_final_settled u_final_settled ();
