module pte_solver
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                wake,
  input  logic                abort,

  input  logic                start,
  input  logic [1:0]          port,
  input  logic [31:0]         pivot_floor,
  output logic                active,
  output logic                done,
  output logic                failed,
  output logic [4:0]          fail_column,
  output logic [15:0]         cycles,

  // factor RAM pins and write data selection
  output logic                factor_ce,
  output logic                factor_we,
  output logic [7:0]          factor_address,
  output logic                factor_read_data,
  output logic                write_load,
  output lane_write_t         write_next,
  output logic                write_zero_high,
  output logic                write_recip,
  output logic [19:0]         recip_mantissa,
  output logic [19:0]         recip_exponent,

  // correlation RAM reads
  output logic                corr_read,
  output logic                corr_read_next,
  output logic [7:0]          corr_address,

  // lane operations and the broadcast row operand
  output lane_command_t       command_next,
  output logic [LANES-1:0]    dependent_next,
  output logic [LANES-1:0]    mask_next,
  output logic [LANES-1:0]    capture_lanes,
  output logic [3:0]          capture_index,
  output logic [2:0]          row_source,
  output logic [4:0]          row_index,
  output logic [4:0]          row_read_index,

  // row operand captures
  output logic                row_capture,
  output logic [4:0]          row_capture_index,
  output logic [2:0]          row_capture_lane,
  output logic                hold_local_load,
  output logic [2:0]          hold_local_lane,
  output logic                hold_next_load,
  output logic                hold_next_parity,
  output logic [2:0]          hold_next_lane,

  // expansion
  output logic                diagonal_load,
  output logic                diagonal_first,
  output logic                shift_load,
  output logic                stream_load,
  output logic                ridge_add,

  // diagonal and reciprocal square root
  input  logic signed [41:0]  product_result [LANES],
  output logic                rsqrt_valid,
  output logic [39:0]         rsqrt_d,
  input  logic                recip_valid,
  input  logic [19:0]         recip_m,
  input  logic [5:0]          recip_e,

  // back substitution
  output logic                y_load,
  output logic                tree_enable,
  output logic [1:0]          tree_next_rhs,
  output logic                tree_valid,
  output logic                tree_dependent,
  output logic [1:0]          tree_rhs,
  output logic [1:0]          tree_group,
  output logic [2:0]          tree_first_group,
  output logic [4:0]          tree_row,
  input  logic                last_tap
);

  localparam logic [2:0] ROW_HOLD = 3'd0;
  localparam logic [2:0] ROW_FILE = 3'd1;
  localparam logic [2:0] ROW_NEXT = 3'd2;
  localparam logic [2:0] ROW_LOCAL = 3'd3;

  localparam logic [1:0] BODY_LOAD = 2'd0;
  localparam logic [1:0] BODY_MAC = 2'd1;
  localparam logic [1:0] BODY_LOCAL = 2'd2;

  localparam int PIPE = 11;
  localparam int TABLE = 8;

  typedef struct packed {
    logic                factor_read;
    logic                factor_write;
    logic [7:0]          factor_address;
    logic                corr_read;
    logic [7:0]          corr_address;
    lane_write_t         write;
    logic                write_zero_high;
    logic                write_recip;
    logic                write_parity;
    lane_command_t       command;
    logic [LANES-1:0]    dependent_lanes;
    logic [LANES-1:0]    mask_lanes;
    logic [2:0]          row_source;
    logic [4:0]          row_index;
    logic                row_capture;
    logic [2:0]          row_capture_lane;
    logic                hold_local;
    logic [2:0]          hold_local_lane;
    logic                hold_next;
    logic [2:0]          hold_next_lane;
    logic                diagonal;
    logic [2:0]          diagonal_lane;
    logic [4:0]          column;
    logic                diagonal_read;
    logic                first_read;
    logic                shift_load;
    logic                stream;
    logic                ridge;
    logic [LANES-1:0]    capture_lanes;
    logic [3:0]          capture_index;
    logic                y_read;
    logic                back;
    logic                back_dependent;
    logic [1:0]          back_rhs;
    logic [1:0]          back_group;
    logic [2:0]          back_first_group;
    logic [4:0]          back_row;
  } issue_t;

  typedef enum logic [2:0] {
    IDLE,
    EXPAND,
    FACTOR,
    BACK,
    FINISH
  } phase_t;

  function automatic logic [7:0] factor_word(input logic [4:0] column, input logic [2:0] group);
    if (group == 3'(RHS_GROUP)) begin
      return 8'(RHS_BASE) + 8'(column);
    end
    return {1'b0, column, group[1:0]};
  endfunction

  // idle gate
  logic        clock_enable;
  logic        idle_clk;

  always_ff @(posedge clk) begin
    clock_enable <= wake;
  end

  pte_clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (clock_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (idle_clk)
  );

  phase_t phase;
  issue_t issue;
  issue_t issue_pipe [PIPE];

  // expansion state
  logic [2:0]  expand_step;
  logic        stream_active;
  logic [1:0]  stream_block;
  logic [1:0]  stream_pair;
  logic [3:0]  stream_element;
  logic        rhs_pending;
  logic [2:0]  rhs_delay;
  logic [2:0]  rhs_entry;
  logic [1:0]  rhs_block;
  logic        table_valid [TABLE];
  logic [7:0]  table_address [TABLE];

  // factorization state
  logic [4:0]  body_column;
  logic [1:0]  body_kind;
  logic [4:0]  body_k;
  logic [2:0]  body_group;
  logic        body_done;
  logic        burst_pending;
  logic [3:0]  burst_wait;
  logic        burst_active;
  logic [4:0]  burst_column;
  logic [2:0]  burst_index;
  logic [5:0]  write_column;
  logic [2:0]  write_group;
  logic [3:0]  ready_count;
  logic [7:0]  ready_shift;
  logic        local_timing;
  logic [2:0]  local_wait;
  logic        local_armed;

  // back substitution state
  logic [4:0]  back_column;
  logic [4:0]  back_offset;
  logic        back_tail;

  // failure
  logic        diagonal_valid;
  logic signed [39:0] diagonal_sum;
  logic [4:0]  diagonal_column;
  logic        fail_now;

  logic        start_now;
  logic        end_now;
  logic        stop_next;
  logic        stop;

  // a pivot failure ends the solve like an abort, so that no scale burst, write
  // count or armed product of the stopped column reaches the next solve. The
  // reset and the end of a solve are registered here, so that only the abort
  // passes through logic before the wide fanout of the stop signal.
  assign start_now = start && phase == IDLE;

  always_ff @(posedge idle_clk) begin
    stop_next <= reset || end_now;
  end

  assign stop = stop_next || abort;

  // expansion stream element: d = e - 7 for a pair that also builds T, else e + 1
  logic        stream_t_pair;
  logic signed [4:0] stream_lag;
  logic [3:0]  lag_magnitude;
  logic [7:0]  stream_address;
  logic        stream_last_element;
  logic        stream_last_pair;

  assign stream_t_pair = stream_pair <= stream_block;
  assign stream_lag = stream_t_pair ? 5'(stream_element) - 5'sd7 : 5'(stream_element) + 5'sd1;
  assign lag_magnitude = stream_lag[4] ? 4'(-stream_lag) : 4'(stream_lag);
  assign stream_address = stream_lag[4] ? {lag_magnitude, stream_block, stream_pair} : {lag_magnitude, stream_pair, stream_block};
  assign stream_last_element = stream_element == (stream_t_pair ? 4'd15 : 4'd7);
  assign stream_last_pair = stream_pair == 2'd3;

  // factorization helpers
  logic [2:0]  column_group;
  logic [2:0]  next_group;
  logic [2:0]  after_group;
  logic        body_ready;
  logic        written;
  logic        merged;
  logic        burst_slot;
  logic [2:0]  burst_slot_index;
  logic [2:0]  burst_length;
  logic        scale_now;
  logic [2:0]  scale_group;
  logic        write_available;
  logic        body_diagonal;

  assign column_group = {1'b0, body_column[4:3]};
  assign next_group = {1'b0, 2'((body_column + 5'd1) >> 3)};
  assign after_group = {1'b0, 2'((body_column + 5'd2) >> 3)};
  assign written = (6'(body_k) < write_column) || (6'(body_k) == write_column && body_group < write_group);
  assign merged = body_column != 5'd31 && body_group >= next_group;

  always_comb begin
    case (body_kind)
      BODY_MAC:   body_ready = written;
      BODY_LOCAL: body_ready = local_armed;
      default:    body_ready = 1'b1;
    endcase
  end

  assign body_diagonal = body_group == column_group && (body_kind == BODY_LOCAL || (body_kind == BODY_LOAD && body_column == 5'd0));
  assign burst_slot = burst_active || (burst_pending && burst_wait == 4'd0);
  assign burst_slot_index = burst_active ? burst_index : 3'd0;
  assign burst_length = (burst_column == 5'd0) ? 3'd5 : 3'd5 - {1'b0, 2'((burst_column - 5'd1) >> 3)};
  assign scale_group = {1'b0, burst_column[4:3]} + burst_slot_index;
  assign scale_now = burst_slot && scale_group <= 3'(RHS_GROUP);
  assign write_available = (ready_count != 4'd0 || ready_shift[WRITE_AFTER_SCALE-1]) && write_column != 6'd32;

  // back substitution helpers
  logic [2:0]  back_first;
  logic [4:0]  back_period;
  logic [1:0]  back_independent;
  logic [4:0]  back_relative;
  logic [1:0]  back_step;
  logic        back_independent_slot;
  logic [1:0]  back_other_group;
  logic [2:0]  back_masked;

  assign back_first = 3'((6'(back_column) + 6'd1) >> 3);
  assign back_period = (back_column <= 5'd7) ? 5'd16 : 5'(BACK_LOOP);
  assign back_independent = 2'd3 - 2'(back_column >> 3);
  assign back_relative = back_offset - 5'd4;
  assign back_step = back_relative[3:2];
  assign back_independent_slot = back_column != 5'd0 && back_offset >= 5'd4 && back_step < back_independent && !back_relative[4];
  assign back_other_group = 2'(back_column >> 3) + 2'd1 + back_step;
  assign back_masked = 3'(back_column) & 3'd7;

  // issue decision
  always_comb begin
    issue = '0;

    case (phase)
      EXPAND: begin
        if (expand_step < 3'd4) begin
          issue.corr_read = 1'b1;
          issue.corr_address = 8'(5 * expand_step);
          issue.diagonal_read = 1'b1;
          issue.first_read = expand_step == 3'd0;
          issue.shift_load = expand_step == 3'd3;
        end else if (stream_active) begin
          issue.corr_read = 1'b1;
          issue.corr_address = stream_address;
          issue.stream = 1'b1;
          issue.ridge = stream_pair == stream_block && stream_lag == 5'sd0;
          if (stream_lag >= 5'sd1) begin
            issue.capture_lanes = LANES'(1) << stream_pair;
            issue.capture_index = 4'(stream_lag - 5'sd1);
          end
        end

        if (table_valid[TABLE-1]) begin
          issue.factor_write = 1'b1;
          issue.factor_address = table_address[TABLE-1];
          issue.write.source = W_CHAIN;
        end else if (rhs_pending && rhs_delay == 3'd0) begin
          issue.factor_write = 1'b1;
          issue.factor_address = 8'(RHS_BASE) + {3'd0, rhs_block, rhs_entry};
          issue.write.source = W_SOLUTION;
          issue.write.index = rhs_entry;
          issue.write_zero_high = 1'b1;
        end
      end

      FACTOR: begin
        if (burst_slot) begin
          if (scale_now) begin
            issue.command.valid = 1'b1;
            issue.command.kind = OP_SCALE;
            issue.command.slot = scale_group;
            issue.command.a_select = A_NARROWED;
            issue.command.b_select = B_MANTISSA;
            issue.hold_local = burst_column != 5'd31 && scale_group == {1'b0, 2'((burst_column + 5'd1) >> 3)};
            issue.hold_local_lane = 3'(burst_column + 5'd1);
            issue.hold_next = burst_column < 5'd30 && scale_group == {1'b0, 2'((burst_column + 5'd2) >> 3)};
            issue.hold_next_lane = 3'(burst_column + 5'd2);
            issue.column = burst_column;
          end
        end else if (!body_done && body_ready) begin
          issue.command.valid = 1'b1;
          issue.command.slot = body_group;
          issue.column = body_column;
          issue.diagonal = body_diagonal;
          issue.diagonal_lane = 3'(body_column);
          case (body_kind)
            BODY_LOAD: begin
              issue.factor_read = 1'b1;
              issue.factor_address = factor_word(body_column, body_group);
              issue.command.kind = OP_LOAD;
              issue.command.last = body_column == 5'd0;
            end
            BODY_MAC: begin
              issue.factor_read = 1'b1;
              issue.factor_address = factor_word(body_k, body_group);
              issue.command.kind = OP_MAC_SUB;
              issue.command.a_select = A_FACTOR;
              issue.command.b_select = B_ROW;
              issue.row_index = body_k;
              if (body_group == column_group) begin
                issue.row_source = (body_k == body_column - 5'd2) ? ROW_NEXT : ROW_FILE;
              end
              issue.row_capture = body_column != 5'd31 && body_group == next_group;
              issue.row_capture_lane = 3'(body_column + 5'd1);
            end
            default: begin
              issue.factor_read = merged;
              issue.factor_address = factor_word(body_column + 5'd1, body_group);
              issue.command.kind = OP_MAC_SUB;
              issue.command.a_select = A_SCALED;
              issue.command.b_select = B_ROW;
              issue.command.last = 1'b1;
              issue.command.merge_load = merged;
              if (body_group == column_group) begin
                issue.row_source = ROW_LOCAL;
              end
            end
          endcase
        end

        if (write_available && !issue.factor_read) begin
          issue.factor_write = 1'b1;
          issue.factor_address = factor_word(write_column[4:0], write_group);
          issue.write.source = W_SCALED;
          issue.write.slot = write_group;
          issue.write_recip = write_group == 3'(RHS_GROUP);
          issue.write_zero_high = write_group == 3'(RHS_GROUP);
          issue.write_parity = write_column[0];
        end
      end

      BACK: begin
        if (!back_tail && back_offset < 5'd4) begin
          issue.command.valid = 1'b1;
          issue.command.kind = OP_PRODUCT;
          issue.command.a_select = A_FACTOR;
          issue.command.a_hold = back_offset != 5'd0;
          issue.command.b_select = B_SOLUTION;
          issue.command.read_index = {back_offset[1:0], back_first[1:0]};
          issue.back = 1'b1;
          issue.back_dependent = 1'b1;
          issue.back_rhs = back_offset[1:0];
          issue.back_first_group = back_first;
          issue.back_row = back_column;
          if (back_column == 5'd31) begin
            issue.mask_lanes = '1;
            issue.y_read = back_offset == 5'd0;
            issue.factor_read = back_offset == 5'd0;
            issue.factor_address = factor_word(5'd31, 3'(RHS_GROUP));
          end else begin
            issue.factor_read = back_offset == 5'd0;
            issue.factor_address = factor_word(back_column, back_first);
            if (back_column[2:0] != 3'd7) begin
              issue.mask_lanes = LANES'((16'd2 << back_masked) - 16'd1);
            end
            if (back_column >= 5'd7) begin
              issue.dependent_lanes = LANES'(1) << 3'(back_column + 5'd1);
            end
          end
        end else if (!back_tail && back_independent_slot) begin
          issue.command.valid = 1'b1;
          issue.command.kind = OP_PRODUCT;
          issue.command.a_select = A_FACTOR;
          issue.command.a_hold = back_relative[1:0] != 2'd0;
          issue.command.b_select = B_SOLUTION;
          issue.command.read_index = {back_relative[1:0], back_other_group};
          issue.factor_read = back_relative[1:0] == 2'd0;
          issue.factor_address = factor_word(back_column - 5'd1, {1'b0, back_other_group});
          issue.back = 1'b1;
          issue.back_rhs = back_relative[1:0];
          issue.back_group = back_other_group;
        end

        // the operand of the product in this slot is held, so the port is free
        if (!back_tail && back_column != 5'd0 && back_offset == 5'd13) begin
          issue.factor_read = 1'b1;
          issue.factor_address = factor_word(back_column - 5'd1, 3'(RHS_GROUP));
          issue.y_read = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // phase and sequencing state
  always_ff @(posedge idle_clk) begin
    if (stop) begin
      phase <= IDLE;
      expand_step <= '0;
      stream_active <= 1'b0;
      rhs_pending <= 1'b0;
      body_done <= 1'b0;
      burst_pending <= 1'b0;
      burst_active <= 1'b0;
      local_timing <= 1'b0;
      local_armed <= 1'b0;
      ready_count <= '0;
      ready_shift <= '0;
      back_tail <= 1'b0;
      for (int index = 0; index < TABLE; index++) begin
        table_valid[index] <= 1'b0;
      end
    end else begin
      for (int index = 1; index < TABLE; index++) begin
        table_valid[index] <= table_valid[index - 1];
        table_address[index] <= table_address[index - 1];
      end
      table_valid[0] <= 1'b0;

      case (phase)
        IDLE: begin
          if (start) begin
            phase <= EXPAND;
            expand_step <= '0;
            stream_block <= '0;
            stream_pair <= '0;
            stream_element <= '0;
          end
        end

        EXPAND: begin
          if (expand_step != 3'd5) begin
            expand_step <= expand_step + 3'd1;
          end
          if (expand_step == 3'd4) begin
            stream_active <= 1'b1;
          end

          if (stream_active) begin
            if (stream_t_pair && stream_element >= 4'd6 && stream_element <= 4'd13) begin
              table_valid[0] <= 1'b1;
              table_address[0] <= {1'b0, stream_pair, 3'(4'd13 - stream_element), stream_block};
            end
            stream_element <= stream_element + 4'd1;
            if (stream_last_element) begin
              stream_element <= '0;
              stream_pair <= stream_pair + 2'd1;
              if (stream_last_pair) begin
                stream_block <= stream_block + 2'd1;
                rhs_pending <= 1'b1;
                rhs_delay <= 3'd6;
                rhs_entry <= '0;
                rhs_block <= stream_block;
                if (stream_block == 2'd3) begin
                  stream_active <= 1'b0;
                end
              end
            end
          end

          if (rhs_pending) begin
            if (rhs_delay != 3'd0) begin
              rhs_delay <= rhs_delay - 3'd1;
            end else if (!table_valid[TABLE-1]) begin
              rhs_entry <= rhs_entry + 3'd1;
              if (rhs_entry == 3'd7) begin
                rhs_pending <= 1'b0;
                if (rhs_block == 2'd3) begin
                  phase <= FACTOR;
                  body_column <= '0;
                  body_kind <= BODY_LOAD;
                  body_k <= '0;
                  body_group <= '0;
                  body_done <= 1'b0;
                  write_column <= '0;
                  write_group <= '0;
                end
              end
            end
          end
        end

        FACTOR: begin
          ready_shift <= {ready_shift[6:0], scale_now};
          ready_count <= ready_count + 4'(ready_shift[WRITE_AFTER_SCALE-1]) - 4'(issue.factor_write);

          if (issue.factor_write) begin
            if (write_group == 3'(RHS_GROUP)) begin
              write_column <= write_column + 6'd1;
              write_group <= {1'b0, 2'((write_column[4:0] + 5'd1) >> 3)};
            end else begin
              write_group <= write_group + 3'd1;
            end
          end

          // reciprocal in flight for the column whose diagonal was just issued
          if (burst_pending && burst_wait != 4'd0) begin
            burst_wait <= burst_wait - 4'd1;
          end
          if (burst_slot) begin
            burst_pending <= 1'b0;
            burst_index <= burst_slot_index + 3'd1;
            burst_active <= burst_slot_index + 3'd1 < burst_length;
          end
          if (issue.hold_local) begin
            local_timing <= 1'b1;
            local_wait <= 3'(LOCAL_AFTER_SCALE - 2);
          end
          if (local_timing) begin
            if (local_wait == 3'd0) begin
              local_timing <= 1'b0;
              local_armed <= 1'b1;
            end else begin
              local_wait <= local_wait - 3'd1;
            end
          end

          if (issue.command.valid && !burst_slot) begin
            if (issue.diagonal) begin
              burst_pending <= 1'b1;
              burst_wait <= 4'(SCALE_AFTER_DIAGONAL - 1);
              burst_column <= body_column;
            end
            body_group <= body_group + 3'd1;
            if (body_group == 3'(RHS_GROUP)) begin
              body_group <= column_group;
              case (body_kind)
                BODY_LOAD: begin
                  if (body_column == 5'd0) begin
                    body_column <= 5'd1;
                  end else begin
                    body_kind <= BODY_LOCAL;
                  end
                end
                BODY_MAC: begin
                  body_k <= body_k + 5'd1;
                  if (body_k == body_column - 5'd2) begin
                    body_kind <= BODY_LOCAL;
                  end
                end
                default: begin
                  local_armed <= 1'b0;
                  body_column <= body_column + 5'd1;
                  body_group <= next_group;
                  body_kind <= BODY_MAC;
                  body_k <= '0;
                  if (body_column == 5'd31) begin
                    body_done <= 1'b1;
                  end
                end
              endcase
            end
          end

          if (body_done && !burst_pending && !burst_active && issue.factor_write && write_column == 6'd31 && write_group == 3'(RHS_GROUP)) begin
            phase <= BACK;
            back_column <= 5'd31;
            back_offset <= '0;
            back_tail <= 1'b0;
          end

          if (fail_now) begin
            phase <= FINISH;
          end
        end

        BACK: begin
          back_offset <= back_offset + 5'd1;
          if (back_column == 5'd0 && back_offset == 5'd3) begin
            back_tail <= 1'b1;
          end
          if (back_column != 5'd0 && back_offset == back_period - 5'd1) begin
            back_column <= back_column - 5'd1;
            back_offset <= '0;
          end
          if (last_tap) begin
            phase <= FINISH;
          end
        end
      endcase
    end
  end

  // a stop clears only the fields that start an action, which keeps the
  // fanout of the stop signal small
  function automatic issue_t quiet(input issue_t entry);
    issue_t result;
    result = entry;
    result.factor_read = 1'b0;
    result.factor_write = 1'b0;
    result.corr_read = 1'b0;
    result.command.valid = 1'b0;
    result.row_capture = 1'b0;
    result.hold_local = 1'b0;
    result.hold_next = 1'b0;
    result.diagonal = 1'b0;
    result.diagonal_read = 1'b0;
    result.shift_load = 1'b0;
    result.stream = 1'b0;
    result.capture_lanes = '0;
    result.y_read = 1'b0;
    result.back = 1'b0;
    return result;
  endfunction

  // issue pipeline
  always_ff @(posedge idle_clk) begin
    issue_pipe[0] <= stop ? quiet(issue) : issue;
    for (int stage = 1; stage < PIPE; stage++) begin
      issue_pipe[stage] <= stop ? quiet(issue_pipe[stage - 1]) : issue_pipe[stage - 1];
    end
  end

  // RAM pins, two cycles after issue. The chip enable is a register of its
  // own, loaded from the stage before, because it opens the RAM clock gates.
  logic factor_ce_next;

  assign factor_ce_next = !stop && (issue_pipe[1].factor_read || issue_pipe[1].factor_write);

  always_ff @(posedge idle_clk) begin
    factor_ce <= factor_ce_next;
  end

  assign factor_we = issue_pipe[2].factor_write;
  assign factor_address = issue_pipe[2].factor_address;
  assign factor_read_data = issue_pipe[3].factor_read;
  assign corr_read = issue_pipe[2].corr_read;
  assign corr_read_next = !stop && issue_pipe[1].corr_read;
  assign corr_address = issue_pipe[2].corr_address;

  // write value selection, one cycle before the write
  assign write_next = issue_pipe[0].write;
  assign write_load = issue_pipe[1].factor_write;
  assign write_zero_high = issue_pipe[1].write_zero_high;
  assign write_recip = issue_pipe[1].write_recip;

  // reciprocals of the last two columns, for the right-hand side word
  logic        recip_parity;
  logic [19:0] recip_m_saved [2];
  logic [4:0]  recip_e_saved [2];

  // a reciprocal still in flight when a solve stops is dropped
  logic        recip_taken;

  assign recip_taken = recip_valid && phase == FACTOR;

  always_ff @(posedge idle_clk) begin
    if (reset || start_now) begin
      recip_parity <= 1'b0;
    end else if (recip_taken) begin
      recip_parity <= ~recip_parity;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (recip_taken) begin
      recip_m_saved[recip_parity] <= recip_m;
      recip_e_saved[recip_parity] <= recip_e[4:0];
    end
  end

  assign recip_mantissa = recip_m_saved[issue_pipe[1].write_parity];
  assign recip_exponent = 20'(recip_e_saved[issue_pipe[1].write_parity]);

  // lane operations and row operand, at the broadcast registers
  assign command_next = issue_pipe[3].command;
  assign dependent_next = issue_pipe[3].dependent_lanes;
  assign mask_next = issue_pipe[3].mask_lanes;
  assign row_source = issue_pipe[3].row_source;
  assign row_index = issue_pipe[3].row_index;
  assign row_read_index = issue_pipe[2].row_index;
  assign capture_lanes = issue_pipe[6].capture_lanes;
  assign capture_index = issue_pipe[6].capture_index;

  assign row_capture = issue_pipe[4].row_capture;
  assign row_capture_index = issue_pipe[4].row_index;
  assign row_capture_lane = issue_pipe[4].row_capture_lane;
  assign hold_local_load = issue_pipe[8].hold_local;
  assign hold_local_lane = issue_pipe[8].hold_local_lane;
  assign hold_next_load = issue_pipe[8].hold_next;
  assign hold_next_parity = issue_pipe[8].column[0];
  assign hold_next_lane = issue_pipe[8].hold_next_lane;

  assign diagonal_load = issue_pipe[4].diagonal_read;
  assign diagonal_first = issue_pipe[4].first_read;
  assign shift_load = issue_pipe[5].shift_load;
  assign stream_load = issue_pipe[6].stream;
  assign ridge_add = issue_pipe[5].ridge;

  assign y_load = issue_pipe[4].y_read;
  // the tree's clock enables reach 280 flops, so they come from a register
  always_ff @(posedge idle_clk) begin
    tree_enable <= phase == BACK;
  end

  assign tree_next_rhs = issue_pipe[9].back_rhs;
  assign tree_valid = issue_pipe[10].back;
  assign tree_dependent = issue_pipe[10].back_dependent;
  assign tree_rhs = issue_pipe[10].back_rhs;
  assign tree_group = issue_pipe[10].back_group;
  assign tree_first_group = issue_pipe[10].back_first_group;
  assign tree_row = issue_pipe[10].back_row;

  // diagonal sum register and pivot check
  always_ff @(posedge idle_clk) begin
    if (stop) begin
      diagonal_valid <= 1'b0;
    end else begin
      diagonal_valid <= issue_pipe[7].diagonal;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (issue_pipe[7].diagonal) begin
      diagonal_sum <= saturate40(product_result[issue_pipe[7].diagonal_lane]);
      diagonal_column <= issue_pipe[7].column;
    end
  end

  assign rsqrt_valid = diagonal_valid;
  assign rsqrt_d = diagonal_sum;

  always_ff @(posedge idle_clk) begin
    if (reset || abort || start_now) begin
      fail_now <= 1'b0;
    end else begin
      fail_now <= diagonal_valid && phase == FACTOR && diagonal_sum <= signed'({8'd0, pivot_floor});
    end
  end

  always_ff @(posedge idle_clk) begin
    if (diagonal_valid) begin
      fail_column <= diagonal_column;
    end
  end

  // cycle count from the first correlation read to the last tap write or the failure
  logic        counting;
  logic [15:0] count;
  logic [15:0] count_next;

  assign end_now = (phase == FACTOR && fail_now) || (phase == BACK && last_tap);
  assign count_next = (count == 16'hffff) ? count : count + 16'd1;

  always_ff @(posedge idle_clk) begin
    if (reset || abort) begin
      counting <= 1'b0;
      count <= '0;
      cycles <= '0;
    end else begin
      if (start_now) begin
        count <= '0;
      end else if (counting || (issue_pipe[2].corr_read && issue_pipe[2].first_read)) begin
        count <= count_next;
      end
      if (issue_pipe[2].corr_read && issue_pipe[2].first_read) begin
        counting <= 1'b1;
      end else if (end_now) begin
        counting <= 1'b0;
      end
      if (end_now) begin
        cycles <= count_next;
      end
    end
  end

  always_ff @(posedge idle_clk) begin
    if (reset || abort) begin
      done <= 1'b0;
      failed <= 1'b0;
    end else begin
      done <= end_now;
      failed <= phase == FACTOR && fail_now;
    end
  end

  assign active = phase != IDLE;

  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  factor_ram_enable_exact: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    factor_ce == (issue_pipe[2].factor_read || issue_pipe[2].factor_write)
  );

  // every register behind the idle gate holds what it would load while the gate is closed
  logic pipeline_settled;
  logic table_settled;

  always_comb begin
    pipeline_settled = issue_pipe[0] == issue;
    for (int stage = 1; stage < PIPE; stage++) begin
      pipeline_settled = pipeline_settled && issue_pipe[stage] == issue_pipe[stage - 1];
    end
    table_settled = !table_valid[0];
    for (int index = 1; index < TABLE; index++) begin
      table_settled = table_settled && !table_valid[index] && table_address[index] == table_address[index - 1];
    end
  end

  idle_gate_settled: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    clock_enable || !stop && !start && phase == IDLE && pipeline_settled && table_settled && !tree_enable
                    && !diagonal_valid && !issue_pipe[7].diagonal && !fail_now && !counting
                    && !(issue_pipe[2].corr_read && issue_pipe[2].first_read) && !done && !failed
                    && factor_ce == factor_ce_next
  );

endmodule
