module pte_rsqrt (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [39:0] in_d,
  output logic        out_valid,
  output logic [19:0] out_mantissa,
  output logic [5:0]  out_exponent
);

  localparam int INDEX_BITS = 9;
  localparam int SEED_BITS = 12;
  localparam int SEEDS = 2 << INDEX_BITS;
  localparam int WIDTH = 48;
  localparam int DIGITS = 12;

  // tables as flat vectors, entry i at bits [width * i +: width]
  typedef logic [SEEDS*15-1:0] triple_table_t;
  typedef logic [SEEDS*24-1:0] cube_table_t;

  // 2^12 / sqrt(u) rounded, at the midpoint u = c / 2^12 of the interval
  function automatic longint seed(int index);
    longint c;
    longint low;
    longint high;
    longint middle;
    if (index >= SEEDS / 2) begin
      c = (longint'(1) << (INDEX_BITS + 2)) + 4 * longint'(index - SEEDS / 2) + 2;
    end else begin
      c = (longint'(1) << (INDEX_BITS + 1)) + 2 * longint'(index) + 1;
    end
    low = longint'(1) << SEED_BITS;
    high = longint'(1) << (SEED_BITS + 1);
    while (low < high) begin
      middle = (low + high + 1) >> 1;
      if ((2 * middle - 1) * (2 * middle - 1) * c <= (longint'(1) << (2 * SEED_BITS + INDEX_BITS + 5))) begin
        low = middle;
      end else begin
        high = middle - 1;
      end
    end
    return low;
  endfunction

  // 1.5 y0 in Q1.13
  function automatic triple_table_t triple_table();
    triple_table_t table_value;
    for (int index = 0; index < SEEDS; index++) begin
      table_value[15*index +: 15] = 15'(3 * seed(index));
    end
    return table_value;
  endfunction

  // y0^3 in Q3.21, rounded
  function automatic cube_table_t cube_table();
    cube_table_t table_value;
    longint y;
    for (int index = 0; index < SEEDS; index++) begin
      y = seed(index);
      table_value[24*index +: 24] = 24'((y * y * y + (longint'(1) << 14)) >> 15);
    end
    return table_value;
  endfunction

  localparam triple_table_t TRIPLE_TABLE = triple_table();
  localparam cube_table_t CUBE_TABLE = cube_table();

  // pipeline clock gate
  logic gated_clk;
  logic rsqrt_s1_valid;
  logic rsqrt_s2_valid;
  logic rsqrt_s3_valid;
  logic rsqrt_s4_valid;
  logic pipeline_enable;

  assign pipeline_enable = in_valid | rsqrt_s1_valid | rsqrt_s2_valid | rsqrt_s3_valid | rsqrt_s4_valid | reset;

  pte_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      rsqrt_s1_valid <= 1'b0;
      rsqrt_s2_valid <= 1'b0;
      rsqrt_s3_valid <= 1'b0;
      rsqrt_s4_valid <= 1'b0;
    end else begin
      rsqrt_s1_valid <= in_valid;
      rsqrt_s2_valid <= rsqrt_s1_valid;
      rsqrt_s3_valid <= rsqrt_s2_valid;
      rsqrt_s4_valid <= rsqrt_s3_valid;
    end
  end

  // stage 1: normalize by an even shift
  logic [19:0]  pair_nonzero;
  logic [19:0]  leading_pair;
  logic [4:0]   exponent;
  logic [39:16] normalized;
  logic [39:16] rsqrt_s1_normalized;
  logic [4:0]   rsqrt_s1_exponent;

  always_comb begin
    for (int pair = 0; pair < 20; pair++) begin
      pair_nonzero[pair] = in_d[2*pair +: 2] != 2'b00;
    end
  end

  // the shift is a one-hot select on the leading pair, each pair tested against a
  // wide NOR of the bits above it, to keep the select shallow. A zero input takes
  // pair 0, as a one in its lowest bit would.
  always_comb begin
    leading_pair[0] = (in_d >> 2) == 40'd0;
    for (int pair = 1; pair < 20; pair++) begin
      leading_pair[pair] = pair_nonzero[pair] && (in_d >> (2 * pair + 2)) == 40'd0;
    end
  end

  always_comb begin
    exponent = '0;
    normalized = '0;
    for (int pair = 0; pair < 20; pair++) begin
      exponent = exponent | ({5{leading_pair[pair]}} & 5'(19 - pair));
      normalized = normalized | ({24{leading_pair[pair]}} & 24'((in_d << (2 * (19 - pair))) >> 16));
    end
  end

  always_ff @(posedge gated_clk) begin
    rsqrt_s1_normalized <= normalized;
    rsqrt_s1_exponent <= exponent;
  end

  // stage 2: seed tables
  logic [INDEX_BITS:0] seed_index;
  logic [14:0]  rsqrt_s2_triple;
  logic [23:0]  rsqrt_s2_cube;
  logic [39:16] rsqrt_s2_normalized;
  logic [4:0]   rsqrt_s2_exponent;

  assign seed_index = rsqrt_s1_normalized[39] ? {1'b1, rsqrt_s1_normalized[38:30]} : {1'b0, rsqrt_s1_normalized[37:29]};

  always_ff @(posedge gated_clk) begin
    rsqrt_s2_triple <= TRIPLE_TABLE[15*seed_index +: 15];
    rsqrt_s2_cube <= CUBE_TABLE[24*seed_index +: 24];
    rsqrt_s2_normalized <= rsqrt_s1_normalized;
    rsqrt_s2_exponent <= rsqrt_s1_exponent;
  end

  // stage 3: 1.5 y0 - 0.5 u y0^3 in carry-save form, units of 2^-45
  // booth digits of v[39:17] with v[16] below the lowest digit multiply by
  // u = v[39:17] + v[16], which rounds the input without an incrementer
  logic [WIDTH-1:0] row [DIGITS + 1];

  always_comb begin
    logic [24:0]      multiplier;
    logic [2:0]       window;
    logic [WIDTH-1:0] multiple;
    multiplier = {1'b0, rsqrt_s2_normalized};
    row[DIGITS] = (WIDTH'(rsqrt_s2_triple) << 32) | (WIDTH'(1) << 26);
    for (int index = 0; index < DIGITS; index++) begin
      window = ~multiplier[2*index +: 3];
      case (window)
        3'b001, 3'b010: multiple = WIDTH'(rsqrt_s2_cube);
        3'b011:         multiple = WIDTH'(rsqrt_s2_cube) << 1;
        3'b100:         multiple = ~(WIDTH'(rsqrt_s2_cube) << 1);
        3'b101, 3'b110: multiple = ~WIDTH'(rsqrt_s2_cube);
        default:        multiple = '0;
      endcase
      row[index] = multiple << (2 * index);
      row[DIGITS][2*index] = window == 3'b100 || window == 3'b101 || window == 3'b110;
    end
  end

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] bit_sum;
    logic [WIDTH-1:0] bit_carry;
    bit_sum = x ^ y ^ z;
    bit_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {bit_carry, bit_sum};
  endfunction

  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [2];

  assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
  assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
  assign {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
  assign {level1[7], level1[6]} = compress(row[9], row[10], row[11]);
  assign level1[8] = row[12];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);

  // the carry-propagate add is left to stage 4, which has the slack for it
  logic [WIDTH-1:0] rsqrt_s3_sum;
  logic [WIDTH-1:0] rsqrt_s3_carry;
  logic [4:0]       rsqrt_s3_exponent;

  always_ff @(posedge gated_clk) begin
    rsqrt_s3_sum <= level5[0];
    rsqrt_s3_carry <= level5[1];
    rsqrt_s3_exponent <= rsqrt_s2_exponent;
  end

  // stage 4: mantissa saturated to 2^19 - 1. It never falls below 2^18 (checked
  // over every input by the model), so its top two bits are always 01.
  logic [WIDTH-1:0] total;
  logic [20:0]      rounded;
  logic [19:0]      rsqrt_s4_mantissa;
  logic [4:0]       rsqrt_s4_exponent;

  assign total = rsqrt_s3_sum + rsqrt_s3_carry;
  assign rounded = total[47:27];

  always_ff @(posedge gated_clk) begin
    rsqrt_s4_mantissa <= {2'b01, rounded[17:0] | {18{rounded[19]}}};
    rsqrt_s4_exponent <= rsqrt_s3_exponent;
  end

  assign out_valid = rsqrt_s4_valid;
  assign out_mantissa = rsqrt_s4_mantissa;
  assign out_exponent = {1'b0, rsqrt_s4_exponent};

endmodule
