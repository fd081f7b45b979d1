module pte_multiplier (
  input  logic signed [19:0] a,
  input  logic signed [19:0] b,
  input  logic               negate_product,
  output logic        [41:0] sum,
  output logic        [41:0] carry
);

  localparam int ROWS = 10;
  localparam int WIDTH = 42;

  // radix-4 booth rows, sign-extended to the full width so that sum + carry,
  // taken modulo 2^42, is the exact product
  logic [WIDTH-1:0] row [ROWS + 1];
  logic [ROWS-1:0]  negate;

  always_comb begin
    logic [2:0]       window;
    logic [2:0]       digit;
    logic [WIDTH-1:0] multiple;
    row[ROWS] = '0;
    for (int index = 0; index < ROWS; index++) begin
      window = {b[2*index+1], b[2*index], (index == 0) ? 1'b0 : b[2*index-1]};

      // a negated product negates every digit, which is exact even for b = -2^19
      digit = negate_product ? ~window : window;
      case (digit)
        3'b001, 3'b010: multiple = WIDTH'(a);
        3'b011:         multiple = WIDTH'(a) <<< 1;
        3'b100:         multiple = ~(WIDTH'(a) <<< 1);
        3'b101, 3'b110: multiple = ~WIDTH'(a);
        default:        multiple = '0;
      endcase
      negate[index] = digit == 3'b100 || digit == 3'b101 || digit == 3'b110;
      row[index] = multiple << (2 * index);
      row[ROWS][2*index] = negate[index];
    end
  end

  // carry-save reduction, 11 rows to 2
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
  assign level1[6] = row[9];
  assign level1[7] = row[10];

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
