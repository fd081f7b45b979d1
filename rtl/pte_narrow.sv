module pte_narrow
  import pte_pkg::*;
(
  input  logic signed [41:0] value,
  output logic signed [22:0] rounded
);

  // the rounding of rnd_sat(value, 19, 20); the reader saturates with
  // saturate20, which keeps the increment and the saturation in different
  // pipeline stages
  assign rounded = round19(value);

endmodule
