module pte_corr_front
  import pte_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                abort,
  input  logic                wake,

  input  logic                start,
  input  logic                first_block,
  output logic                done,
  output logic                busy,

  output logic                cap_rd_en,
  output logic [7:0]          cap_rd_addr,
  input  logic [63:0]         cap_rd_data,

  output logic                corr_read,
  output logic                corr_write,
  output logic                corr_read_next,
  output logic                corr_write_next,
  output logic [7:0]          corr_address,
  output logic [39:0]         corr_wdata,
  input  logic signed [39:0]  corr_entry,

  output lane_command_t       lane_command,
  output logic [2:0]          result_lane,
  input  logic signed [39:0]  lane_result,

  output logic [63:0]         sample_current,
  output logic [63:0]         sample_lagged
);

  typedef enum logic [1:0] {
    IDLE,
    STREAM,
    UPDATE
  } state_t;

  // idle gate, for every register here but the sample history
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

  state_t      state;
  logic        first;
  logic [4:0]  pass;
  logic [7:0]  word;
  logic [4:0]  step;

  logic        stream_issue;
  logic        stream_last;
  logic        update_last;

  assign stream_issue = (state == STREAM);
  assign stream_last = stream_issue && word == 8'd255;
  assign update_last = (state == UPDATE) && step == 5'd21;

  // pass control
  always_ff @(posedge idle_clk) begin
    if (reset || abort) begin
      state <= IDLE;
      pass <= '0;
      word <= '0;
      step <= '0;
      first <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= STREAM;
            first <= first_block;
            pass <= '0;
            word <= '0;
          end
        end
        STREAM: begin
          word <= word + 8'd1;
          if (stream_last) begin
            state <= UPDATE;
            step <= '0;
          end
        end
        default: begin
          step <= step + 5'd1;
          if (update_last) begin
            pass <= pass + 5'd1;
            word <= '0;
            state <= (pass == 5'(CORR_PASSES - 1)) ? IDLE : STREAM;
          end
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  always_ff @(posedge idle_clk) begin
    if (reset || abort) begin
      done <= 1'b0;
    end else begin
      done <= update_last && pass == 5'(CORR_PASSES - 1);
    end
  end

  // capture RAM reads, one word a cycle
  always_ff @(posedge idle_clk) begin
    if (reset || abort) begin
      cap_rd_en <= 1'b0;
    end else begin
      cap_rd_en <= stream_issue;
    end
  end

  always_ff @(posedge idle_clk) begin
    if (stream_issue) begin
      cap_rd_addr <= word;
    end
  end

  // sample history, cleared before the first word of every pass
  logic        history_shift;
  logic        history_clear;
  logic        history_enable;
  logic        history_clk;
  logic [63:0] history [MAX_LAG + 1];
  logic [3:0]  lag;

  assign history_clear = (state == STREAM) && word == 8'd0;
  assign history_enable = history_shift | history_clear | reset;
  assign lag = 4'(pass >> 1);

  always_ff @(posedge idle_clk) begin
    if (reset || abort) begin
      history_shift <= 1'b0;
    end else begin
      history_shift <= cap_rd_en;
    end
  end

  pte_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (history_clear) begin
      for (int index = 0; index <= MAX_LAG; index++) begin
        history[index] <= '0;
      end
    end else if (history_shift) begin
      history[0] <= cap_rd_data;
      for (int index = 1; index <= MAX_LAG; index++) begin
        history[index] <= history[index - 1];
      end
    end
  end

  // operand selection: lane l takes e_p(n) and e_q(n - k) of entry 8P + l
  logic stream_valid;
  logic stream_first;
  logic word_first;

  always_ff @(posedge idle_clk) begin
    if (reset || abort) begin
      stream_valid <= 1'b0;
    end else begin
      stream_valid <= history_shift;
    end
  end

  always_ff @(posedge idle_clk) begin
    word_first <= cap_rd_en && cap_rd_addr == 8'd0;
    stream_first <= word_first;
    if (stream_valid) begin
      sample_current <= history[0];
      sample_lagged <= history[lag];
    end
  end

  always_comb begin
    lane_command = '0;
    lane_command.valid = stream_valid;
    lane_command.kind = OP_MAC_ADD;
    lane_command.first = stream_first;
    lane_command.a_select = A_SAMPLE;
    lane_command.b_select = B_SAMPLE;
    lane_command.pair_high = pass[0];
  end

  // correlation RAM update: reads on even steps, writes four cycles later
  logic       update_read;
  logic [2:0] update_lane;
  logic       token_valid [3];
  logic [2:0] token_lane [3];
  logic signed [39:0] lane_sum;
  logic signed [40:0] total;

  assign update_read = (state == UPDATE) && step >= 5'd4 && step <= 5'd18 && !step[0];
  assign update_lane = 3'((step - 5'd4) >> 1);

  always_ff @(posedge idle_clk) begin
    if (reset || abort) begin
      for (int index = 0; index < 3; index++) begin
        token_valid[index] <= 1'b0;
      end
    end else begin
      token_valid[0] <= update_read;
      token_valid[1] <= token_valid[0];
      token_valid[2] <= token_valid[1];
    end
  end

  always_ff @(posedge idle_clk) begin
    token_lane[0] <= update_lane;
    token_lane[1] <= token_lane[0];
    token_lane[2] <= token_lane[1];
  end

  // the lane's sum is taken a cycle before the entry arrives, because the
  // lanes lie across the array; the first read waits a step longer for it
  assign result_lane = token_lane[1];

  always_ff @(posedge idle_clk) begin
    if (token_valid[1]) begin
      lane_sum <= lane_result;
    end
  end

  // the first block reads no entry, so the entry register holds zero
  assign total = 41'(corr_entry) + 41'(lane_sum);

  // the RAM's chip enable register loads the next access in the engine
  assign corr_read_next = !(reset || abort) && update_read && !first;
  assign corr_write_next = !(reset || abort) && token_valid[2];

  always_ff @(posedge idle_clk) begin
    corr_read <= corr_read_next;
    corr_write <= corr_write_next;
  end

  always_ff @(posedge idle_clk) begin
    if (update_read) begin
      corr_address <= {pass, update_lane};
    end else if (token_valid[2]) begin
      corr_address <= {pass, token_lane[2]};
      corr_wdata <= saturate40(42'(total));
    end
  end

  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // every register behind the idle gate holds what it would load while the gate is closed
  idle_gate_settled: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    clock_enable || !abort && !start && state == IDLE && !done && !cap_rd_en && !history_shift && !stream_valid
                    && !word_first && !stream_first && !token_valid[0] && !token_valid[1] && !token_valid[2]
                    && token_lane[0] == update_lane && token_lane[1] == token_lane[0] && token_lane[2] == token_lane[1]
                    && !corr_read && !corr_write
  );

endmodule
