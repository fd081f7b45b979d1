package pte_pkg;

  // array size
  localparam int LANES = 8;

  // number formats
  localparam int SAMPLE_BITS = 16;
  localparam int OPERAND_BITS = 20;
  localparam int ACC_BITS = 40;
  localparam int TAP_BITS = 14;

  // problem size
  localparam int PAIRS = 4;
  localparam int MAX_LAG = 8;
  localparam int ORDER = PAIRS * MAX_LAG;
  localparam int CORR_ENTRIES = PAIRS * PAIRS * (MAX_LAG + 1);
  localparam int BLOCK_WORDS = 256;
  localparam int TAP_WORDS = PAIRS * ORDER / 2;
  localparam int GROUPS = ORDER / LANES;
  localparam int RHS_GROUP = GROUPS;
  localparam int CORR_PASSES = CORR_ENTRIES / LANES;

  // configuration widths
  localparam int BLOCKS_BITS = 4;
  localparam int RIDGE_BITS = 18;
  localparam int PIVOT_BITS = 32;
  localparam int CYCLE_COUNT_BITS = 16;

  // the column recursion's return path, from the diagonal sum register to
  // the lane operand register, may not exceed this
  localparam int RETURN_PATH_MAX = 16;
  localparam int RSQRT_LATENCY = 4;

  // registers on the return path: diagonal sum, rsqrt stages, broadcast, lane operand
  localparam int RETURN_PATH_CYCLES = 1 + RSQRT_LATENCY + 1 + 1;

  // solver slot distances (cycles between issue slots)
  localparam int RAM_TO_LANE = 3;
  localparam int SCALE_AFTER_DIAGONAL = 2 + RETURN_PATH_CYCLES;
  localparam int WRITE_AFTER_SCALE = 7;
  localparam int LOCAL_AFTER_SCALE = 5;
  localparam int BACK_LOOP = 15;

  // factor RAM address map
  localparam int RHS_BASE = 128;

  // lane operations
  localparam logic [2:0] OP_LOAD = 3'd0;
  localparam logic [2:0] OP_MAC_SUB = 3'd1;
  localparam logic [2:0] OP_MAC_ADD = 3'd2;
  localparam logic [2:0] OP_PRODUCT = 3'd3;
  localparam logic [2:0] OP_SCALE = 3'd4;

  // lane operand sources
  localparam logic [1:0] A_FACTOR = 2'd0;
  localparam logic [1:0] A_SCALED = 2'd1;
  localparam logic [1:0] A_NARROWED = 2'd2;
  localparam logic [1:0] A_SAMPLE = 2'd3;
  localparam logic [1:0] B_ROW = 2'd0;
  localparam logic [1:0] B_MANTISSA = 2'd1;
  localparam logic [1:0] B_SAMPLE = 2'd2;
  localparam logic [1:0] B_SOLUTION = 2'd3;

  // lane write value sources
  localparam logic [1:0] W_SCALED = 2'd0;
  localparam logic [1:0] W_CHAIN = 2'd1;
  localparam logic [1:0] W_SOLUTION = 2'd2;

  // sat40 of a wider sum: an overflow shows in the bits above bit 39, so no
  // magnitude compare is needed
  function automatic logic signed [39:0] saturate40(input logic signed [41:0] value);
    if (value[41:39] != {3{value[41]}}) begin
      return {value[41], {39{!value[41]}}};
    end
    return value[39:0];
  endfunction

  // radix-4 booth digits of a 20-bit multiplier, as negative, one and two
  // flags per digit; a negated product negates every digit, which is exact
  // even for -2^19
  typedef struct packed {
    logic [9:0] negative;
    logic [9:0] one;
    logic [9:0] two;
  } booth_t;

  function automatic booth_t booth_digits(input logic [19:0] multiplier, input logic negate);
    booth_t     digits;
    logic [2:0] window;
    for (int index = 0; index < 10; index++) begin
      window = {multiplier[2*index+1], multiplier[2*index], (index == 0) ? 1'b0 : multiplier[2*index-1]};
      if (negate) begin
        window = ~window;
      end
      digits.negative[index] = window == 3'b100 || window == 3'b101 || window == 3'b110;
      digits.one[index] = window == 3'b001 || window == 3'b010 || window == 3'b101 || window == 3'b110;
      digits.two[index] = window == 3'b011 || window == 3'b100;
    end
    return digits;
  endfunction

  // rnd_sat(value, 19, 20) in two steps: the rounding, which keeps 23 bits,
  // and the saturation, which can then be left to the reader
  function automatic logic signed [22:0] round19(input logic signed [41:0] value);
    logic round_up;
    round_up = value[18] && (!value[41] || value[17:0] != 18'd0);
    return value[41:19] + 23'(round_up);
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [22:0] value);
    if (value[22:19] != {4{value[22]}}) begin
      return {value[22], {19{!value[22]}}};
    end
    return value[19:0];
  endfunction

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [2:0] slot;
    logic       first;
    logic       last;
    logic       merge_load;
    logic [1:0] a_select;
    logic       a_hold;
    logic [1:0] b_select;
    logic       dependent;
    logic       mask;
    logic [3:0] read_index;
    logic       pair_high;
  } lane_command_t;

  typedef struct packed {
    logic [1:0] source;
    logic [2:0] slot;
    logic [2:0] index;
  } lane_write_t;

endpackage
