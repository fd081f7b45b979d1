// a clock that toggles at every step of the solver, for proofs in which the
// design's own clock is the only clock and a free clock adds only stuttering
module proof_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

endmodule
