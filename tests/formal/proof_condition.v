// immediate checks for wrappers that are read with --ignore-assertions,
// because read_slang has no concurrent assertions and some units carry them
module proof_assert (
  input wire condition
);

  always @*
    assert (condition);

endmodule

module proof_assume (
  input wire condition
);

  always @*
    assume (condition);

endmodule
