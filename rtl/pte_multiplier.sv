module pte_multiplier
  import pte_pkg::*;
(
  input  logic signed [19:0] a,
  input  booth_t             digits,
  input  logic        [41:0] addend,
  output logic        [41:0] sum,
  output logic        [41:0] carry
);

  localparam int ROWS = 10;
  localparam int WIDTH = 42;

  // booth rows, sign-extended to the full width so that sum + carry, taken
  // modulo 2^42, is the exact product; the digits come encoded from a register
  logic [WIDTH-1:0] row [ROWS + 1];
  logic [WIDTH-1:0] single;
  logic [WIDTH-1:0] double;

  assign single = WIDTH'(a);
  assign double = WIDTH'(a) << 1;

  always_comb begin
    logic [WIDTH-1:0] multiple;
    row[ROWS] = '0;
    for (int index = 0; index < ROWS; index++) begin
      multiple = ({WIDTH{digits.one[index]}} & single) | ({WIDTH{digits.two[index]}} & double);
      multiple = multiple ^ {WIDTH{digits.negative[index]}};
      row[index] = multiple << (2 * index);
      row[ROWS][2*index] = digits.negative[index];
    end
  end

  // carry-save reduction of the booth rows and the addend, 12 rows to 2
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] bit_sum;
    logic [WIDTH-1:0] bit_carry;
    bit_sum = x ^ y ^ z;
    bit_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {bit_carry, bit_sum};
  endfunction

  logic [WIDTH-1:0] level1 [8];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
  assign {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
  assign {level1[7], level1[6]} = compress(row[9], row[10], addend);

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  assign sum = level5[0];
  assign carry = level5[1];

endmodule
