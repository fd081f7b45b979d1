diff --git a/rtl/auburn_pte.sv b/rtl/auburn_pte.sv
index 7cb188e..8c6d652 100644
--- a/rtl/auburn_pte.sv
+++ b/rtl/auburn_pte.sv
@@ -26,7 +26,7 @@ module auburn_pte (
   output logic [7:0]  scan_out
 );
 
-  localparam int STATUS_WIDTH = 48;
+  localparam int STATUS_WIDTH = 56;
 
   logic                    core_reset;
   logic                    mgmt_reset;
@@ -48,11 +48,13 @@ module auburn_pte (
   logic [1:0]              last_outcome;
   logic [1:0]              last_port;
   logic [4:0]              last_fail_column;
+  logic [7:0]              last_clipped;
   logic [15:0]             frame_errors;
   logic [STATUS_WIDTH-1:0] core_status;
   logic [STATUS_WIDTH-1:0] mgmt_status;
   logic                    status_updated;
 
+  logic                    job_start;
   logic                    job_event;
   logic                    job_open;
   logic [3:0]              job_last_block;
@@ -71,6 +73,7 @@ module auburn_pte (
   logic                    solve_failed;
   logic [4:0]              fail_column;
   logic [15:0]             solve_cycles;
+  logic [7:0]              clipped_count;
   logic                    engine_abort;
   logic                    engine_busy;
   logic                    cap_rd_en;
@@ -167,12 +170,13 @@ module auburn_pte (
     .status_outcome_port (mgmt_status[38:37]),
     .status_fail_column  (mgmt_status[36:32]),
     .status_solve_cycles (mgmt_status[31:16]),
-    .status_frame_errors (mgmt_status[15:0])
+    .status_frame_errors (mgmt_status[15:0]),
+    .status_clipped      (mgmt_status[55:48])
   );
 
   // status snapshot
-  assign core_status = {running, job_port, job_count, last_outcome, last_port, last_fail_column, solve_cycles,
-                        frame_errors};
+  assign core_status = {last_clipped, running, job_port, job_count, last_outcome, last_port, last_fail_column,
+                        solve_cycles, frame_errors};
 
   pte_status_cdc #(
     .WIDTH (STATUS_WIDTH)
@@ -200,6 +204,7 @@ module auburn_pte (
     .shadow_last_block  (shadow_last_block),
     .shadow_ridge       (shadow_ridge),
     .shadow_pivot_floor (shadow_pivot_floor),
+    .job_start          (job_start),
     .job_event          (job_event),
     .job_open           (job_open),
     .job_port           (job_port),
@@ -216,6 +221,7 @@ module auburn_pte (
     .solve_done         (solve_done),
     .solve_failed       (solve_failed),
     .fail_column        (fail_column),
+    .clipped_count      (clipped_count),
     .engine_abort       (engine_abort),
     .engine_busy        (engine_busy),
     .tap_start          (tap_start),
@@ -225,7 +231,8 @@ module auburn_pte (
     .job_count          (job_count),
     .last_outcome       (last_outcome),
     .last_port          (last_port),
-    .last_fail_column   (last_fail_column)
+    .last_fail_column   (last_fail_column),
+    .last_clipped       (last_clipped)
   );
 
   // capture link
@@ -294,6 +301,7 @@ module auburn_pte (
     .clk              (clk),
     .reset            (core_reset),
     .scan_en          (scan_en),
+    .job_start        (job_start),
     .corr_start       (corr_start),
     .corr_bank        (corr_bank),
     .corr_first       (corr_first),
@@ -306,6 +314,7 @@ module auburn_pte (
     .solve_failed     (solve_failed),
     .fail_column      (fail_column),
     .solve_cycles     (solve_cycles),
+    .clipped_count    (clipped_count),
     .abort            (engine_abort),
     .busy             (engine_busy),
     .cap_rd_en        (cap_rd_en),
diff --git a/rtl/pte_engine.sv b/rtl/pte_engine.sv
index 59ebb48..b20f0c0 100644
--- a/rtl/pte_engine.sv
+++ b/rtl/pte_engine.sv
@@ -5,6 +5,8 @@ module pte_engine
   input  logic         reset,
   input  logic         scan_en,
 
+  input  logic         job_start,
+
   input  logic         corr_start,
   input  logic         corr_bank,
   input  logic         corr_first,
@@ -18,6 +20,7 @@ module pte_engine
   output logic         solve_failed,
   output logic [4:0]   fail_column,
   output logic [15:0]  solve_cycles,
+  output logic [7:0]   clipped_count,
 
   input  logic         abort,
   output logic         busy,
@@ -84,14 +87,17 @@ module pte_engine
   logic corr_start_taken;
   logic solve_start_taken;
   logic corr_first_taken;
+  logic job_start_taken;
 
   always_ff @(posedge clk) begin
     if (engine_reset) begin
       corr_start_taken <= 1'b0;
       solve_start_taken <= 1'b0;
+      job_start_taken <= 1'b0;
     end else begin
       corr_start_taken <= corr_start;
       solve_start_taken <= solve_start;
+      job_start_taken <= job_start;
     end
     corr_first_taken <= corr_first;
   end
@@ -365,6 +371,7 @@ module pte_engine
   logic               solution_valid;
   logic signed [19:0] solution_value;
   logic [6:0]         solution_tag;
+  logic               solution_saturated;
 
   pte_adder_tree u_adder_tree (
     .clk             (clk),
@@ -405,21 +412,25 @@ module pte_engine
     .in_tag         ({narrow_rhs, narrow_row}),
     .out_valid      (solution_valid),
     .out_value      (solution_value),
-    .out_tag        (solution_tag)
+    .out_tag        (solution_tag),
+    .out_saturated  (solution_saturated)
   );
 
   pte_quantizer u_quantizer (
-    .clk         (clk),
-    .reset       (engine_reset || engine_abort),
-    .port        (port),
-    .in_valid    (solution_valid),
-    .in_value    (solution_value),
-    .in_rhs      (solution_tag[6:5]),
-    .in_row      (solution_tag[4:0]),
-    .tap_wr_en   (tap_wr_en),
-    .tap_wr_addr (tap_wr_addr),
-    .tap_wr_data (tap_wr_data),
-    .last_write  (last_tap)
+    .clk           (clk),
+    .reset         (engine_reset || engine_abort),
+    .port          (port),
+    .clear         (job_start_taken),
+    .in_valid      (solution_valid),
+    .in_value      (solution_value),
+    .in_rhs        (solution_tag[6:5]),
+    .in_row        (solution_tag[4:0]),
+    .in_saturated  (solution_saturated),
+    .tap_wr_en     (tap_wr_en),
+    .tap_wr_addr   (tap_wr_addr),
+    .tap_wr_data   (tap_wr_data),
+    .last_write    (last_tap),
+    .clipped_count (clipped_count)
   );
 
   // broadcast row operand
@@ -520,6 +531,13 @@ module pte_engine
     scale_broadcast && !$past(scale_broadcast) |-> $past(rsqrt_valid, RETURN_PATH_CYCLES - 2)
   );
 
+  // the count is final when the solve ends, because no tap is in the
+  // quantizer or its clipped flag by then
+  quantizer_drained: assert property (
+    @(posedge clk) disable iff (engine_reset || !reset_seen)
+    solve_done |-> !u_quantizer.clipped_tap && !u_quantizer.quant_valid
+  );
+
   pte_lane_array u_lane_array (
     .clk             (clk),
     .reset           (engine_reset),
diff --git a/rtl/pte_lane.sv b/rtl/pte_lane.sv
index 3603f18..2085f13 100644
--- a/rtl/pte_lane.sv
+++ b/rtl/pte_lane.sv
@@ -299,9 +299,10 @@ module pte_lane
   logic signed [19:0] scale_value;
 
   pte_round_shift u_round_shift (
-    .biased (mul_s2_result),
-    .amount (mul_s2_shift),
-    .result (scale_value)
+    .biased   (mul_s2_result),
+    .amount   (mul_s2_shift),
+    .result   (scale_value),
+    .overflow ()
   );
 
   always_ff @(posedge gated_clk) begin
diff --git a/rtl/pte_quantizer.sv b/rtl/pte_quantizer.sv
index cbf1ab0..a20c66a 100644
--- a/rtl/pte_quantizer.sv
+++ b/rtl/pte_quantizer.sv
@@ -2,27 +2,33 @@ module pte_quantizer (
   input  logic                clk,
   input  logic                reset,
   input  logic [1:0]          port,
+  input  logic                clear,
 
   input  logic                in_valid,
   input  logic signed [19:0]  in_value,
   input  logic [1:0]          in_rhs,
   input  logic [4:0]          in_row,
+  input  logic                in_saturated,
 
   output logic                tap_wr_en,
   output logic [7:0]          tap_wr_addr,
   output logic [31:0]         tap_wr_data,
-  output logic                last_write
+  output logic                last_write,
+  output logic [7:0]          clipped_count
 );
 
   logic               quant_valid;
   logic signed [19:0] quant_value;
   logic [1:0]         quant_rhs;
   logic [4:0]         quant_row;
+  logic               quant_saturated;
   logic [41:0]        bias;
   logic signed [20:0] biased;
   logic signed [14:0] rounded;
   logic signed [13:0] tap;
   logic        [13:0] odd_tap [4];
+  logic               clipped;
+  logic               clipped_tap;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -37,6 +43,7 @@ module pte_quantizer (
       quant_value <= in_value;
       quant_rhs <= in_rhs;
       quant_row <= in_row;
+      quant_saturated <= in_saturated;
     end
   end
 
@@ -51,6 +58,23 @@ module pte_quantizer (
   assign rounded = biased[20:6];
   assign tap = (rounded > 15'sd8191) ? 14'sd8191 : (rounded < -15'sd8192) ? -14'sd8192 : rounded[13:0];
 
+  // clipped taps of the job, from the scaler's flag and the 14-bit test
+  assign clipped = quant_saturated || rounded[14] != rounded[13];
+
+  // the flag is registered ahead of the count, since the rounding add, the
+  // range test and the increment do not fit one cycle together
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      clipped_tap <= 1'b0;
+      clipped_count <= '0;
+    end else begin
+      clipped_tap <= quant_valid && clipped;
+      if (clipped_tap) begin
+        clipped_count <= clipped_count + 8'd1;
+      end
+    end
+  end
+
   // the odd row arrives first and waits for its even partner
   always_ff @(posedge clk) begin
     if (quant_valid && quant_row[0]) begin
diff --git a/rtl/pte_regs.sv b/rtl/pte_regs.sv
index 799cccf..4e74587 100644
--- a/rtl/pte_regs.sv
+++ b/rtl/pte_regs.sv
@@ -31,7 +31,8 @@ module pte_regs
   input  logic [1:0]  status_outcome_port,
   input  logic [4:0]  status_fail_column,
   input  logic [15:0] status_solve_cycles,
-  input  logic [15:0] status_frame_errors
+  input  logic [15:0] status_frame_errors,
+  input  logic [7:0]  status_clipped
 );
 
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -58,6 +59,7 @@ module pte_regs
   localparam int EVENT_START_REJECTED = 3;
   localparam int EVENT_FRAME_ERROR = 4;
   localparam int EVENT_CORE_RESET = 5;
+  localparam int EVENT_TAPS_CLIPPED = 6;
 
   localparam logic [1:0] OUTCOME_SENT = 2'd1;
   localparam logic [1:0] OUTCOME_PIVOT_FAIL = 2'd2;
@@ -74,9 +76,13 @@ module pte_regs
   logic [17:0] ridge;
   logic [31:0] pivot_floor;
   logic [5:0]  irq_enable;
+  logic        clipped_irq_enable;
   logic [5:0]  events;
   logic [5:0]  event_set;
   logic [5:0]  event_clear;
+  logic        clipped_event;
+  logic        clipped_set;
+  logic        clipped_clear;
   logic        command_write;
   logic        busy;
   logic        start_accept;
@@ -102,6 +108,7 @@ module pte_regs
   logic        frame_errors_grew;
   logic [1:0]  port_outcome [4];
   logic [4:0]  port_fail_column [4];
+  logic [7:0]  port_clipped [4];
   logic [31:0] status_word;
   logic [31:0] read_value;
 
@@ -136,6 +143,7 @@ module pte_regs
       ridge <= '0;
       pivot_floor <= '0;
       irq_enable <= '0;
+      clipped_irq_enable <= 1'b0;
     end else begin
       case (reg_addr)
         ADDR_CONFIG: begin
@@ -144,7 +152,10 @@ module pte_regs
         end
         ADDR_RIDGE: ridge <= reg_wdata[17:0];
         ADDR_PIVOT_FLOOR: pivot_floor <= reg_wdata;
-        ADDR_IRQ_ENABLE: irq_enable <= reg_wdata[5:0];
+        ADDR_IRQ_ENABLE: begin
+          irq_enable <= reg_wdata[5:0];
+          clipped_irq_enable <= reg_wdata[EVENT_TAPS_CLIPPED];
+        end
         default: ;
       endcase
     end
@@ -277,12 +288,15 @@ module pte_regs
       if (mgmt_reset) begin
         port_outcome[port] <= '0;
         port_fail_column[port] <= '0;
+        port_clipped[port] <= '0;
       end else if (core_reset_rise && job_live && live_port == 2'(port)) begin
         port_outcome[port] <= OUTCOME_ABORTED;
         port_fail_column[port] <= '0;
+        port_clipped[port] <= '0;
       end else if (job_ended && status_outcome_port == 2'(port)) begin
         port_outcome[port] <= status_outcome;
         port_fail_column[port] <= status_fail_column;
+        port_clipped[port] <= status_clipped;
       end
     end
   end
@@ -305,11 +319,22 @@ module pte_regs
       events <= (events & ~event_clear) | event_set;
   end
 
+  // EVENTS bit 6 is a register of its own, so that events keeps its release 1.0 width
+  assign clipped_set = event_set[EVENT_JOB_DONE] && status_clipped != 8'd0;
+  assign clipped_clear = write_strobe && reg_addr == ADDR_EVENTS && reg_wdata[EVENT_TAPS_CLIPPED];
+
+  always_ff @(posedge mgmt_clk) begin
+    if (mgmt_reset)
+      clipped_event <= 1'b0;
+    else
+      clipped_event <= (clipped_event && !clipped_clear) || clipped_set;
+  end
+
   always_ff @(posedge mgmt_clk) begin
     if (mgmt_reset)
       reg_irq <= 1'b0;
     else
-      reg_irq <= |(events & irq_enable);
+      reg_irq <= |(events & irq_enable) || (clipped_event && clipped_irq_enable);
   end
 
   // read data
@@ -326,14 +351,14 @@ module pte_regs
       ADDR_RIDGE: read_value = {14'd0, ridge};
       ADDR_PIVOT_FLOOR: read_value = pivot_floor;
       ADDR_STATUS: read_value = status_word;
-      ADDR_EVENTS: read_value = {26'd0, events};
-      ADDR_IRQ_ENABLE: read_value = {26'd0, irq_enable};
+      ADDR_EVENTS: read_value = {25'd0, clipped_event, events};
+      ADDR_IRQ_ENABLE: read_value = {25'd0, clipped_irq_enable, irq_enable};
       ADDR_SOLVE_CYCLES: read_value = {16'd0, status_solve_cycles};
       ADDR_FRAME_ERRORS: read_value = {16'd0, status_frame_errors};
-      ADDR_PORT_STATUS0: read_value = {23'd0, port_fail_column[0], 2'd0, port_outcome[0]};
-      ADDR_PORT_STATUS1: read_value = {23'd0, port_fail_column[1], 2'd0, port_outcome[1]};
-      ADDR_PORT_STATUS2: read_value = {23'd0, port_fail_column[2], 2'd0, port_outcome[2]};
-      ADDR_PORT_STATUS3: read_value = {23'd0, port_fail_column[3], 2'd0, port_outcome[3]};
+      ADDR_PORT_STATUS0: read_value = {8'd0, port_clipped[0], 7'd0, port_fail_column[0], 2'd0, port_outcome[0]};
+      ADDR_PORT_STATUS1: read_value = {8'd0, port_clipped[1], 7'd0, port_fail_column[1], 2'd0, port_outcome[1]};
+      ADDR_PORT_STATUS2: read_value = {8'd0, port_clipped[2], 7'd0, port_fail_column[2], 2'd0, port_outcome[2]};
+      ADDR_PORT_STATUS3: read_value = {8'd0, port_clipped[3], 7'd0, port_fail_column[3], 2'd0, port_outcome[3]};
       default: read_value = '0;
     endcase
   end
diff --git a/rtl/pte_round_shift.sv b/rtl/pte_round_shift.sv
index 60812ec..3f00004 100644
--- a/rtl/pte_round_shift.sv
+++ b/rtl/pte_round_shift.sv
@@ -1,12 +1,12 @@
 module pte_round_shift (
   input  logic signed [41:0] biased,
   input  logic        [5:0]  amount,
-  output logic signed [19:0] result
+  output logic signed [19:0] result,
+  output logic               overflow
 );
 
   logic signed [41:0] shifted;
   logic        [22:0] mask;
-  logic               overflow;
 
   // the result fits 20 bits when every bit from bit 19 + amount upwards equals
   // the sign, which is tested beside the shifter instead of after it
diff --git a/rtl/pte_scaler.sv b/rtl/pte_scaler.sv
index 9cc2180..36c10e3 100644
--- a/rtl/pte_scaler.sv
+++ b/rtl/pte_scaler.sv
@@ -14,7 +14,8 @@ module pte_scaler
 
   output logic                out_valid,
   output logic signed [19:0]  out_value,
-  output logic [6:0]          out_tag
+  output logic [6:0]          out_tag,
+  output logic                out_saturated
 );
 
   booth_t      mantissa_digits;
@@ -55,9 +56,12 @@ module pte_scaler
   logic [41:0]        mul_s1_carry;
   logic [5:0]         mul_s1_shift;
   logic [6:0]         mul_s1_tag;
+  logic               mul_s1_saturated;
+  logic               numerator_saturated;
 
   // the narrowed value arrives rounded and is saturated here
   assign operand = saturate20(scaler_s0_value);
+  assign numerator_saturated = scaler_s0_value[22:19] != {4{scaler_s0_value[22]}};
 
   pte_round_bias u_round_bias (
     .shift    (scaler_s0_shift),
@@ -79,6 +83,7 @@ module pte_scaler
       mul_s1_carry <= partial_carry;
       mul_s1_shift <= scaler_s0_shift;
       mul_s1_tag <= scaler_s0_tag;
+      mul_s1_saturated <= numerator_saturated;
     end
   end
 
@@ -87,12 +92,14 @@ module pte_scaler
   logic signed [41:0] mul_s2_biased;
   logic [5:0]         mul_s2_shift;
   logic [6:0]         mul_s2_tag;
+  logic               mul_s2_saturated;
 
   always_ff @(posedge clk) begin
     if (mul_s1_valid) begin
       mul_s2_biased <= mul_s1_sum + mul_s1_carry;
       mul_s2_shift <= mul_s1_shift;
       mul_s2_tag <= mul_s1_tag;
+      mul_s2_saturated <= mul_s1_saturated;
     end
   end
 
@@ -102,17 +109,21 @@ module pte_scaler
   logic signed [19:0] scaled_value;
   logic signed [19:0] scaled_next;
   logic [6:0]         scaled_tag;
+  logic               scaled_saturated;
+  logic               shift_saturated;
 
   pte_round_shift u_round_shift (
-    .biased (mul_s2_biased),
-    .amount (mul_s2_shift),
-    .result (scaled_next)
+    .biased   (mul_s2_biased),
+    .amount   (mul_s2_shift),
+    .result   (scaled_next),
+    .overflow (shift_saturated)
   );
 
   always_ff @(posedge clk) begin
     if (mul_s2_valid) begin
       scaled_value <= scaled_next;
       scaled_tag <= mul_s2_tag;
+      scaled_saturated <= mul_s2_saturated || shift_saturated;
     end
   end
 
@@ -133,5 +144,6 @@ module pte_scaler
   assign out_valid = scaled_valid;
   assign out_value = scaled_value;
   assign out_tag = scaled_tag;
+  assign out_saturated = scaled_saturated;
 
 endmodule
diff --git a/rtl/pte_sequencer.sv b/rtl/pte_sequencer.sv
index 5c34e60..58126df 100644
--- a/rtl/pte_sequencer.sv
+++ b/rtl/pte_sequencer.sv
@@ -12,6 +12,7 @@ module pte_sequencer (
   input  logic [17:0] shadow_ridge,
   input  logic [31:0] shadow_pivot_floor,
 
+  output logic        job_start,
   output logic        job_event,
   output logic        job_open,
   output logic [1:0]  job_port,
@@ -29,6 +30,7 @@ module pte_sequencer (
   input  logic        solve_done,
   input  logic        solve_failed,
   input  logic [4:0]  fail_column,
+  input  logic [7:0]  clipped_count,
   output logic        engine_abort,
   input  logic        engine_busy,
 
@@ -40,7 +42,8 @@ module pte_sequencer (
   output logic [3:0]  job_count,
   output logic [1:0]  last_outcome,
   output logic [1:0]  last_port,
-  output logic [4:0]  last_fail_column
+  output logic [4:0]  last_fail_column,
+  output logic [7:0]  last_clipped
 );
 
   typedef enum logic [1:0] {
@@ -159,6 +162,7 @@ module pte_sequencer (
   end
 
   assign job_end = abort_job || (solve_finished && solve_failed) || (phase == PHASE_TAPS && tap_done);
+  assign job_start = start_take;
   assign job_event = start_take || job_end;
   assign job_open = phase == PHASE_CAPTURE;
   assign running = phase != PHASE_IDLE;
@@ -204,11 +208,13 @@ module pte_sequencer (
       last_outcome <= '0;
       last_port <= '0;
       last_fail_column <= '0;
+      last_clipped <= '0;
     end else if (job_end) begin
       job_count <= job_count + 4'd1;
       last_outcome <= end_outcome;
       last_port <= job_port;
       last_fail_column <= end_outcome == OUTCOME_PIVOT_FAIL ? fail_column : 5'd0;
+      last_clipped <= end_outcome == OUTCOME_SENT ? clipped_count : 8'd0;
     end
   end
 
diff --git a/tb/auburn_pte_tb.sv b/tb/auburn_pte_tb.sv
index fa24504..0e2fae8 100644
--- a/tb/auburn_pte_tb.sv
+++ b/tb/auburn_pte_tb.sv
@@ -13,8 +13,10 @@ module auburn_pte_tb;
                              "graded_shift_1", "graded_shift_2", "graded_shift_3", "graded_shift_4", "graded_shift_5",
                              "graded_shift_6", "graded_shift_7", "graded_shift_8", "graded_shift_9", "graded_shift_10",
                              "graded_shift_11", "graded_shift_12", "graded_shift_13", "graded_shift_18", "graded_shift_19"};
+  string clip_cases [$] = '{"clip_numerator_gain_5", "clip_numerator_gain_7", "clip_scaled_negative", "clip_tap_positive"};
   string config_cases [$] = '{"white_port2", "white_port0"};
   string short_case = "white_port0";
+  string abort_case = "clip_numerator_gain_5";
   string column_case = "fail_floor_pair1_ahead";
 
   // register map
@@ -49,8 +51,13 @@ module auburn_pte_tb;
   localparam logic [31:0] EVENT_START_REJECTED = 32'h08;
   localparam logic [31:0] EVENT_FRAME_ERROR = 32'h10;
   localparam logic [31:0] EVENT_CORE_RESET = 32'h20;
-  localparam logic [31:0] EVENT_ALL = 32'h3F;
+  localparam logic [31:0] EVENT_TAPS_CLIPPED = 32'h40;
+  localparam logic [31:0] EVENT_ALL = 32'h7F;
   localparam logic [31:0] EVENT_JOB_END = 32'h07;
+  localparam logic [31:0] EVENT_JOB_IRQ = EVENT_JOB_END | EVENT_TAPS_CLIPPED;
+
+  localparam logic [31:0] PORT_STATUS_FIELDS = 32'h00FF_01F3;
+  localparam logic [31:0] PORT_STATUS_RESULT = 32'h00FF_0003;
 
   localparam int OUTCOME_NONE = 0;
   localparam int OUTCOME_SENT = 1;
@@ -424,6 +431,7 @@ module auburn_pte_tb;
   logic [2:0] mgmt_sync;
   bit ack_before;
   int ack_count;
+  bit irq_seen;
 
   always @(posedge mgmt_clk) begin
     if (reg_ack && checking) begin
@@ -440,6 +448,7 @@ module auburn_pte_tb;
     if (checking && !mgmt_sync[2] && reg_irq)
       fail("reg_irq is 1 while the register port is in reset");
     ack_before = reg_ack;
+    irq_seen |= reg_irq;
     mgmt_sync = {mgmt_sync[1:0], mgmt_rst_n};
   end
 
@@ -567,6 +576,7 @@ module auburn_pte_tb;
   logic [31:0] case_config [0:7];
   logic [63:0] case_words [0:4095];
   logic [31:0] case_taps [0:63];
+  logic [31:0] case_clip_file [0:0];
   string case_name;
   int case_port;
   int case_blocks;
@@ -574,7 +584,9 @@ module auburn_pte_tb;
   logic [31:0] case_floor;
   int case_outcome;
   int case_column;
+  int case_clipped;
   int port_outcome [4];
+  int port_clipped [4];
   int adopted_before;
   longint solve_max;
   bit irq_expected;
@@ -585,6 +597,8 @@ module auburn_pte_tb;
     $readmemh({path, ".cfg.hex"}, case_config);
     $readmemh({path, ".cap.hex"}, case_words);
     $readmemh({path, ".taps.hex"}, case_taps);
+    case_clip_file[0] = 32'hFFFF_FFFF;
+    $readmemh({path, ".clipped.hex"}, case_clip_file);
     case_name = name;
     case_port = int'(case_config[0]);
     case_blocks = int'(case_config[1]);
@@ -592,10 +606,23 @@ module auburn_pte_tb;
     case_floor = case_config[3];
     case_outcome = case_config[4] == 0 ? OUTCOME_SENT : OUTCOME_PIVOT;
     case_column = int'(case_config[5]);
+    case_clipped = int'(case_clip_file[0]);
     if (case_port > 3 || case_blocks < 1 || case_blocks > 16 || case_config[6] != 32'(case_blocks * 256))
       fail($sformatf("case %s has an unusable configuration", name));
+    if (case_clip_file[0] > 32'd128 || (case_outcome != OUTCOME_SENT && case_clipped != 0))
+      fail($sformatf("case %s has an unusable clipped-tap count", name));
   endtask
 
+  // result that PORT_STATUS of a port must hold until its next job ends
+  function automatic void expect_port(input int port, input int outcome, input int clipped);
+    port_outcome[port] = outcome;
+    port_clipped[port] = outcome == OUTCOME_SENT ? clipped : 0;
+  endfunction
+
+  function automatic logic [31:0] port_result(input int port);
+    return 32'(port_outcome[port]) | 32'(port_clipped[port]) << 16;
+  endfunction
+
   function automatic logic [31:0] config_word(input int port, input int blocks);
     return {24'h0, 4'(blocks - 1), 2'b00, 2'(port)};
   endfunction
@@ -648,12 +675,38 @@ module auburn_pte_tb;
     end
   endfunction
 
+  // TAPS_CLIPPED against the interrupt: the job-end bits are cleared first, so that
+  // it alone holds reg_irq while IRQ_ENABLE bit 6 is set
+  task automatic check_clip_event(input logic [31:0] events);
+    logic [31:0] enable;
+    read_register(ADDR_IRQ_ENABLE, enable);
+    write_register(ADDR_EVENTS, events & EVENT_JOB_END);
+    if (reg_irq != |(events & enable & EVENT_TAPS_CLIPPED))
+      fail($sformatf("reg_irq is %0d with EVENTS 0x%02h and IRQ_ENABLE 0x%02h after the job-end bits were cleared", reg_irq, events & ~EVENT_JOB_END, enable));
+    if (!(events & EVENT_TAPS_CLIPPED))
+      return;
+    check_register(ADDR_EVENTS, EVENT_TAPS_CLIPPED, EVENT_TAPS_CLIPPED, "TAPS_CLIPPED after a write of 0 to its bit");
+
+    write_register(ADDR_IRQ_ENABLE, enable ^ EVENT_TAPS_CLIPPED);
+    if (reg_irq != !enable[6])
+      fail($sformatf("reg_irq is %0d after IRQ_ENABLE bit 6 changed to %0d with TAPS_CLIPPED set", reg_irq, !enable[6]));
+    write_register(ADDR_IRQ_ENABLE, enable);
+    if (reg_irq != enable[6])
+      fail($sformatf("reg_irq is %0d after IRQ_ENABLE bit 6 returned to %0d with TAPS_CLIPPED set", reg_irq, enable[6]));
+
+    write_register(ADDR_EVENTS, EVENT_TAPS_CLIPPED);
+    if (reg_irq)
+      fail("reg_irq still 1 one cycle after TAPS_CLIPPED was cleared");
+    check_register(ADDR_EVENTS, EVENT_TAPS_CLIPPED, 32'h0, "TAPS_CLIPPED after a write of 1 to its bit");
+  endtask
+
   task automatic finish_job(input int patience);
     logic [31:0] events;
     logic [31:0] value;
     logic [31:0] want;
     bit seen;
     int limit;
+    int clipped;
     limit = (case_blocks * 1500 + 2000) * patience;
     wait_irq(limit, seen);
     if (!seen) begin
@@ -663,20 +716,23 @@ module auburn_pte_tb;
     settle();
     read_register(ADDR_EVENTS, events);
     want = case_outcome == OUTCOME_SENT ? EVENT_JOB_DONE : EVENT_PIVOT_FAIL;
-    if ((events & EVENT_JOB_END) != want)
-      fail($sformatf("job %s: EVENTS 0x%02h, expected 0x%02h in bits [2:0]", case_name, events, want));
-    write_register(ADDR_EVENTS, events & EVENT_JOB_END);
-    if (reg_irq)
-      fail($sformatf("reg_irq still 1 one cycle after EVENTS 0x%02h was cleared", events));
+    clipped = case_outcome == OUTCOME_SENT ? case_clipped : 0;
+    if (clipped > 0)
+      want |= EVENT_TAPS_CLIPPED;
+    if ((events & EVENT_JOB_IRQ) != want)
+      fail($sformatf("job %s with %0d clipped taps: EVENTS 0x%02h, expected 0x%02h in bits 6 and [2:0]", case_name, clipped, events, want));
+    check_clip_event(events);
 
     read_register(ADDR_PORT_STATUS + 8'(case_port), value);
     if (value[1:0] != 2'(case_outcome))
       fail($sformatf("job %s: PORT_STATUS%0d 0x%08h, OUTCOME expected %0d", case_name, case_port, value, case_outcome));
     if (case_outcome == OUTCOME_PIVOT && value[8:4] != 5'(case_column))
       fail($sformatf("job %s: FAIL_COLUMN %0d, expected %0d", case_name, value[8:4], case_column));
-    if (value & ~32'h1F3)
+    if (value[23:16] != 8'(clipped))
+      fail($sformatf("job %s: PORT_STATUS%0d 0x%08h, CLIPPED expected %0d", case_name, case_port, value, clipped));
+    if (value & ~PORT_STATUS_FIELDS)
       fail($sformatf("PORT_STATUS%0d 0x%08h has bits set outside its fields", case_port, value));
-    port_outcome[case_port] = case_outcome;
+    expect_port(case_port, case_outcome, clipped);
 
     read_register(ADDR_STATUS, value);
     if (value[0] || value[9:8] != 2'(case_port))
@@ -684,8 +740,8 @@ module auburn_pte_tb;
 
     read_register(ADDR_SOLVE_CYCLES, value);
     if (case_outcome == OUTCOME_SENT)
-      note($sformatf("job %s on port %0d: SOLVE_CYCLES %0d, %0d cycles from the last capture word to the first tap word",
-                     case_name, case_port, value, first_tap_cycle - last_capture_cycle));
+      note($sformatf("job %s on port %0d: SOLVE_CYCLES %0d, %0d cycles from the last capture word to the first tap word, CLIPPED %0d",
+                     case_name, case_port, value, first_tap_cycle - last_capture_cycle, clipped));
     else
       note($sformatf("job %s on port %0d: SOLVE_CYCLES %0d, PORT_STATUS 0x%08h", case_name, case_port, value, 32'(case_outcome) | 32'(case_column) << 4));
     if (value == 0 || value > 32'hFFFF)
@@ -725,7 +781,7 @@ module auburn_pte_tb;
 
   task automatic check_outcomes(input string what);
     for (int port = 0; port < 4; port++)
-      check_register(ADDR_PORT_STATUS + 8'(port), 32'h3, 32'(port_outcome[port]), {what, ", PORT_STATUS OUTCOME"});
+      check_register(ADDR_PORT_STATUS + 8'(port), PORT_STATUS_RESULT, port_result(port), {what, ", PORT_STATUS OUTCOME and CLIPPED"});
   endtask
 
   task automatic check_frame_errors(input string what);
@@ -779,7 +835,7 @@ module auburn_pte_tb;
     check_register(ADDR_CONFIG, ones, 32'h0000_00F3, "CONFIG fields");
     check_register(ADDR_RIDGE, ones, 32'h0003_FFFF, "RIDGE field");
     check_register(ADDR_PIVOT_FLOOR, ones, ones, "PIVOT_FLOOR field");
-    check_register(ADDR_IRQ_ENABLE, ones, 32'h0000_003F, "IRQ_ENABLE fields");
+    check_register(ADDR_IRQ_ENABLE, ones, EVENT_ALL, "IRQ_ENABLE fields");
     check_register(ADDR_ID, ones, ID_VALUE, "ID after a write");
     check_register(ADDR_LANES, ones, 32'(LANES_RESET), "LANES after a write");
     check_register(ADDR_STATUS, ones, 32'h0, "STATUS after writes");
@@ -903,6 +959,11 @@ module auburn_pte_tb;
     bit seen;
     int words;
     logic [31:0] value;
+
+    // every port holds a clipped-tap count, which its pivot failure must clear
+    for (int port = 0; port < 4; port++)
+      run_case(clip_cases[port % clip_cases.size()], 0, 1, port);
+
     write_register(ADDR_IRQ_ENABLE, EVENT_PIVOT_FAIL);
     for (int index = 0; index < pivot_cases.size(); index++) begin
       words = tap_words[0] + tap_words[1] + tap_words[2] + tap_words[3];
@@ -922,7 +983,7 @@ module auburn_pte_tb;
     wait_mgmt(3);
     for (int port = 0; port < 4; port++) begin
       check_register(ADDR_PORT_STATUS + 8'(port), 32'hFFFF_FFFF, 32'h0, "PORT_STATUS after mgmt_rst_n");
-      port_outcome[port] = OUTCOME_NONE;
+      expect_port(port, OUTCOME_NONE, 0);
     end
     check_register(ADDR_EVENTS, EVENT_ALL, 32'h0, "EVENTS after mgmt_rst_n");
 
@@ -933,7 +994,7 @@ module auburn_pte_tb;
       cut_job(cut % 4, cut >= 4);
     end
 
-    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_END);
+    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
     run_case(short_case, 0, 1);
     check_outcomes("after pivot failures");
   endtask
@@ -961,8 +1022,8 @@ module auburn_pte_tb;
     if (!idle || (status & (STATUS_BUSY | STATUS_CORE_RESET)))
       fail($sformatf("%s: STATUS 0x%08h", what, status));
     check_register(ADDR_PORT_STATUS + 8'(port), 32'hFFFF_FFFF, 32'(OUTCOME_ABORTED), what);
-    check_register(ADDR_EVENTS, EVENT_ABORTED | EVENT_JOB_DONE | EVENT_PIVOT_FAIL, EVENT_ABORTED, what);
-    port_outcome[port] = OUTCOME_ABORTED;
+    check_register(ADDR_EVENTS, EVENT_ABORTED | EVENT_JOB_IRQ, EVENT_ABORTED, what);
+    expect_port(port, OUTCOME_ABORTED, 0);
     clear_events();
   endtask
 
@@ -975,9 +1036,60 @@ module auburn_pte_tb;
       run_case(saturation_cases[index], 0, 1);
     foreach (range_cases[index])
       run_case(range_cases[index], 0, 1);
+    foreach (clip_cases[index])
+      run_case(clip_cases[index], 0, 1);
+    test_clip_interrupt();
     check_outcomes("after the saturation cases");
   endtask
 
+  // a clipped job with one of its two events enabled: the other must be set when reg_irq rises
+  task automatic clip_job_events(input string name, input logic [31:0] enable);
+    logic [31:0] events;
+    bit seen;
+    write_register(ADDR_IRQ_ENABLE, enable);
+    load_case(name);
+    program_case();
+    arm_case();
+    start_job();
+    queue_job(0);
+    wait_irq((case_blocks * 1500 + 2000), seen);
+    read_register(ADDR_EVENTS, events);
+    if (!seen || (events & EVENT_JOB_IRQ) != (EVENT_JOB_DONE | EVENT_TAPS_CLIPPED))
+      fail($sformatf("job %s with IRQ_ENABLE 0x%02h: reg_irq %0d, EVENTS 0x%02h when it rose", name, enable, seen, events));
+    finish_job(1);
+  endtask
+
+  task automatic test_clip_interrupt();
+    logic [31:0] events;
+    int port;
+
+    // TAPS_CLIPPED alone, and the last case again on its port, whose count restarts with the job
+    port = case_port;
+    clip_job_events(case_name, EVENT_TAPS_CLIPPED);
+    clip_job_events(clip_cases[0], EVENT_JOB_DONE);
+
+    // a job without clipped taps clears CLIPPED and raises no interrupt
+    write_register(ADDR_IRQ_ENABLE, EVENT_TAPS_CLIPPED);
+    load_case(short_case);
+    case_port = port;
+    program_case();
+    arm_case();
+    start_job();
+    queue_job(0);
+    irq_seen = 1'b0;
+    events = 32'h0;
+    for (int poll = 0; poll < 2000 && !(events & EVENT_JOB_DONE); poll++) begin
+      wait_mgmt(8);
+      read_register(ADDR_EVENTS, events);
+    end
+    if (!(events & EVENT_JOB_DONE))
+      fail($sformatf("job %s did not end while only TAPS_CLIPPED was enabled", case_name));
+    if (irq_seen || (events & EVENT_TAPS_CLIPPED))
+      fail($sformatf("job %s without clipped taps: reg_irq rose or EVENTS 0x%02h with only TAPS_CLIPPED enabled", case_name, events));
+    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
+    finish_job(1);
+  endtask
+
   // configuration rewritten under a pending START and a running job
   task automatic test_config();
     logic [31:0] status;
@@ -1048,6 +1160,8 @@ module auburn_pte_tb;
     bit idle;
     int words;
     int taken;
+    int delay;
+    longint job_cycles;
     realtime abort_time;
 
     write_register(ADDR_COMMAND, COMMAND_ABORT);
@@ -1067,7 +1181,9 @@ module auburn_pte_tb;
     clear_events();
     check_outcomes("START and ABORT in one write");
 
-    load_case(short_case);
+    // each abort below follows a job with clipped taps on the same port, whose count it must clear
+    run_case(abort_case, 0, 1);
+    load_case(abort_case);
     program_case();
     arm_case();
     expect_set[case_port] = 1'b0;
@@ -1078,11 +1194,12 @@ module auburn_pte_tb;
     if (!idle)
       fail("BUSY after ABORT while START was pending");
     check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "ABORT while START pending");
-    port_outcome[case_port] = OUTCOME_ABORTED;
+    expect_port(case_port, OUTCOME_ABORTED, 0);
     check_outcomes("ABORT while START pending");
     clear_events();
 
     // register abort while the job waits for its second block
+    run_case(abort_case, 0, 1);
     write_register(ADDR_CONFIG, config_word(case_port, 2));
     start_job();
     queue_random_block(case_port, 256, 256, 0, 0);
@@ -1100,7 +1217,7 @@ module auburn_pte_tb;
     queue_random_block(case_port, 156, 156, 0, 0);
     settle();
     check_register(ADDR_STATUS, 32'h7, 32'h0, "STATUS after the abort");
-    port_outcome[case_port] = OUTCOME_ABORTED;
+    expect_port(case_port, OUTCOME_ABORTED, 0);
     clear_events();
     check_outcomes("ABORT while the job waits for a block");
 
@@ -1125,17 +1242,18 @@ module auburn_pte_tb;
     if (!(status[1:0] inside {2'd0, 2'd3}))
       fail("PORT_STATUS after mgmt_rst_n is neither its reset value nor aborted");
     for (int port = 0; port < 4; port++)
-      port_outcome[port] = OUTCOME_NONE;
-    port_outcome[case_port] = int'(status[1:0]);
+      expect_port(port, OUTCOME_NONE, 0);
+    expect_port(case_port, int'(status[1:0]), 0);
     queue_case_block(1, 1'b0);
     wait_clk(8000);
     clear_events();
-    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_END);
+    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
 
     // abort in the middle of a tap set
     tap_mode = 1;
     tap_stall_permille = 300;
-    load_case(short_case);
+    run_case(abort_case, 0, 1);
+    load_case(abort_case);
     program_case();
     arm_case();
     start_job();
@@ -1152,7 +1270,7 @@ module auburn_pte_tb;
     wait_idle(20, idle);
     if (!idle)
       fail("BUSY after ABORT during a tap set");
-    port_outcome[case_port] = OUTCOME_ABORTED;
+    expect_port(case_port, OUTCOME_ABORTED, 0);
     check_outcomes("ABORT during a tap set");
     wait_clk(300);
     if (!tap_valid)
@@ -1169,10 +1287,14 @@ module auburn_pte_tb;
       fail("a set cut by ABORT was adopted");
     clear_events();
 
-    // abort during the factorization and during the back substitution: the solve
-    // runs from about 5,000 to 7,250 cycles after the last capture word
-    for (int phase = 0; phase < 2; phase++) begin
-      load_case(short_case);
+    // abort during the correlation, the factorization and the back substitution. The
+    // solve takes about the last 2,300 cycles before the first tap word, so each point
+    // is set from the previous full job's cycles from the last capture word to that word.
+    for (int phase = 0; phase < 3; phase++) begin
+      run_case(abort_case, 0, 1);
+      job_cycles = first_tap_cycle - last_capture_cycle;
+      delay = phase == 0 ? 2000 : phase == 1 ? int'(job_cycles) - 1600 : int'(job_cycles) - 350;
+      load_case(abort_case);
       program_case();
       arm_case();
       expect_set[case_port] = 1'b0;
@@ -1181,24 +1303,26 @@ module auburn_pte_tb;
       queue_job(0);
       while (last_capture_cycle == 0)
         @(posedge clk);
-      wait_clk(phase == 0 ? 5600 : 7000);
+      wait_clk(delay);
+      note($sformatf("ABORT %0d cycles after the last capture word of %s", delay, case_name));
       write_register(ADDR_COMMAND, COMMAND_ABORT);
       wait_idle(40, idle);
       if (!idle)
         fail("BUSY after ABORT during the solve");
       check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, "ABORT during the solve");
-      port_outcome[case_port] = OUTCOME_ABORTED;
+      expect_port(case_port, OUTCOME_ABORTED, 0);
       check_outcomes("ABORT during the solve");
       if (tap_words[case_port] != words)
         fail("tap words sent after ABORT during the solve");
       clear_events();
     end
 
+    run_case(abort_case, 1, 1);
     run_case(short_case, 1, 1);
     run_case(stall_cases[1], 1, 1);
 
     // abort as the job ends
-    load_case(short_case);
+    load_case(abort_case);
     program_case();
     arm_case();
     start_job();
@@ -1225,7 +1349,9 @@ module auburn_pte_tb;
       fail("OUTCOME 1 without JOB_DONE and an adopted set");
     if (!(status[1:0] inside {2'(OUTCOME_SENT), 2'(OUTCOME_ABORTED)}))
       fail($sformatf("PORT_STATUS%0d 0x%08h after ABORT as the job ended", case_port, status));
-    port_outcome[case_port] = int'(status[1:0]);
+    if (((events & EVENT_TAPS_CLIPPED) != 0) != (status[1:0] == 2'(OUTCOME_SENT) && case_clipped > 0))
+      fail($sformatf("EVENTS 0x%02h with PORT_STATUS%0d 0x%08h after ABORT as the job ended", events, case_port, status));
+    expect_port(case_port, int'(status[1:0]), case_clipped);
     expect_set[case_port] = 1'b0;
     clear_events();
     wait_idle(20, idle);
@@ -1269,9 +1395,16 @@ module auburn_pte_tb;
     int words;
     int taken;
     int errors_before;
+    int clip_port;
+    int other_port;
 
     check_fields();
-    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_END);
+    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
+
+    // a clipped-tap count on another port, which the core reset must keep and the
+    // register port reset must clear
+    run_case(clip_cases[2], 0, 1);
+    clip_port = case_port;
     feeder_on = 1'b1;
     tap_mode = 1;
     tap_stall_permille = 400;
@@ -1292,9 +1425,9 @@ module auburn_pte_tb;
     settle();
     check_register(ADDR_STATUS, STATUS_BUSY | STATUS_START_PENDING | STATUS_ABORT_PENDING, 32'h0, "STATUS after the core reset");
     read_register(ADDR_EVENTS, events);
-    if ((events & (EVENT_CORE_RESET | EVENT_ABORTED | EVENT_JOB_DONE)) != (EVENT_CORE_RESET | EVENT_ABORTED))
+    if ((events & (EVENT_CORE_RESET | EVENT_ABORTED | EVENT_JOB_IRQ)) != (EVENT_CORE_RESET | EVENT_ABORTED))
       fail($sformatf("EVENTS 0x%02h after a core reset during a job", events));
-    port_outcome[case_port] = OUTCOME_ABORTED;
+    expect_port(case_port, OUTCOME_ABORTED, 0);
     check_outcomes("core reset during a job");
     check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, "SOLVE_CYCLES after the core reset");
     feeder_on = 1'b0;
@@ -1349,7 +1482,8 @@ module auburn_pte_tb;
     pulse_reset(1'b0, 1'b1, 32.0);
     @(posedge mgmt_clk);
     #0.5;
-    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "read raised in the first cycle after mgmt_rst_n");
+    check_register(ADDR_PORT_STATUS + 8'(clip_port), 32'hFFFF_FFFF, 32'h0, "PORT_STATUS read raised in the first cycle after mgmt_rst_n");
+    check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after mgmt_rst_n");
     check_register(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after mgmt_rst_n");
     check_register(ADDR_RIDGE, 32'hFFFF_FFFF, 32'h0, "RIDGE after mgmt_rst_n");
     check_register(ADDR_PIVOT_FLOOR, 32'hFFFF_FFFF, 32'h0, "PIVOT_FLOOR after mgmt_rst_n");
@@ -1365,7 +1499,7 @@ module auburn_pte_tb;
         fail($sformatf("PORT_STATUS%0d 0x%08h after mgmt_rst_n", port, value));
       if (port == case_port && !(value inside {32'h0, 32'h3}))
         fail($sformatf("PORT_STATUS%0d 0x%08h after mgmt_rst_n aborted its job", port, value));
-      port_outcome[port] = int'(value[1:0]);
+      expect_port(port, int'(value[1:0]), 0);
     end
     wait_clk(500);
     if (!tap_valid)
@@ -1379,9 +1513,13 @@ module auburn_pte_tb;
     if (adopted[case_port] != adopted_before)
       fail("a set cut by mgmt_rst_n was adopted");
     clear_events();
-    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_END);
+    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
 
-    // both resets during a tap set, a read raised while they are asserted
+    // both resets during a tap set, a read raised while they are asserted, with a
+    // clipped-tap count on another port
+    feeder_avoid = 4'(1 << case_port) | 4'(1 << clip_port);
+    run_case(clip_cases[2], 0, 1);
+    load_case(short_case);
     program_case();
     arm_case();
     start_job();
@@ -1400,13 +1538,16 @@ module auburn_pte_tb;
     drain_capture();
     settle();
     for (int port = 0; port < 4; port++)
-      port_outcome[port] = OUTCOME_NONE;
+      expect_port(port, OUTCOME_NONE, 0);
     check_defaults("after both resets");
     note($sformatf("the block cut by both resets counts %0d framing errors", frame_errors));
     if (adopted[case_port] != adopted_before)
       fail("a set cut by both resets was adopted");
 
     // both resets while idle, then an access in the first cycle of each domain
+    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
+    run_case(clip_cases[3], 0, 1);
+    clip_port = case_port;
     capture_enable = 1'b0;
     capture_gap_permille = 0;
     queue_random_block(3, 256, 256, 0, 0);
@@ -1426,18 +1567,27 @@ module auburn_pte_tb;
       begin
         @(posedge mgmt_clk);
         #0.5;
-        check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "read raised in the first cycle after both resets");
+        check_register(ADDR_PORT_STATUS + 8'(clip_port), 32'hFFFF_FFFF, 32'h0, "PORT_STATUS read raised in the first cycle after both resets");
+        check_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after both resets");
       end
     join
+    for (int port = 0; port < 4; port++)
+      expect_port(port, OUTCOME_NONE, 0);
     drain_capture();
     check_frame_errors("a block offered in the first cycle after both resets");
     if (frame_errors != 1)
       fail($sformatf("the reference counts %0d framing errors, expected 1", frame_errors));
     clear_events();
 
-    // core reset alone in the middle of the solve, which runs from about 5,000 to
-    // 7,250 cycles after the last capture word
-    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_END);
+    // clipped jobs on two ports, then a core reset in the middle of the solve of a
+    // job on the first. The solve runs from about 5,000 to 7,250 cycles after the
+    // last capture word. The status snapshot still holds the other port's count, which
+    // the reset port must not take.
+    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
+    load_case(short_case);
+    run_case(abort_case, 0, 1, case_port);
+    run_case(clip_cases[2], 0, 1);
+    other_port = case_port;
     load_case(short_case);
     program_case();
     arm_case();
@@ -1451,14 +1601,19 @@ module auburn_pte_tb;
     note("rst_n asserted in the middle of the solve");
     between_clk_edges();
     pulse_reset(1'b1, 1'b0, 32.0);
+    @(posedge mgmt_clk);
+    #0.5;
+    check_register(ADDR_PORT_STATUS + 8'(other_port), 32'hFFFF_FFFF, port_result(other_port),
+                   "PORT_STATUS of the other port read in the first cycle after rst_n");
     wait_clk(3000);
     settle();
     check_register(ADDR_STATUS, 32'h1F, 32'h0, "STATUS after a core reset during the solve");
     check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, "SOLVE_CYCLES after a core reset during the solve");
-    check_register(ADDR_EVENTS, EVENT_JOB_END, EVENT_ABORTED, "EVENTS after a core reset during the solve");
+    check_register(ADDR_EVENTS, EVENT_JOB_IRQ, EVENT_ABORTED, "EVENTS after a core reset during the solve");
     if (tap_words[case_port] != words)
       fail("tap words sent after a core reset during the solve");
-    port_outcome[case_port] = OUTCOME_ABORTED;
+    check_register(ADDR_PORT_STATUS + 8'(case_port), 32'hFFFF_FFFF, 32'(OUTCOME_ABORTED), "PORT_STATUS of the port whose job the core reset ended");
+    expect_port(case_port, OUTCOME_ABORTED, 0);
     check_outcomes("core reset during the solve");
     clear_events();
 
@@ -1486,7 +1641,7 @@ module auburn_pte_tb;
     settle();
     check_register(ADDR_STATUS, 32'h1F, 32'h0, "STATUS after a core reset in test mode");
     check_register(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF, 32'h0, "SOLVE_CYCLES after a core reset in test mode");
-    check_register(ADDR_EVENTS, EVENT_CORE_RESET | EVENT_JOB_END, EVENT_CORE_RESET, "EVENTS after a core reset in test mode");
+    check_register(ADDR_EVENTS, EVENT_CORE_RESET | EVENT_JOB_IRQ, EVENT_CORE_RESET, "EVENTS after a core reset in test mode");
     check_frame_errors("FRAME_ERRORS after a core reset in test mode");
     clear_events();
     run_case(short_case, 0, 1);
@@ -1515,7 +1670,7 @@ module auburn_pte_tb;
     read_register(ADDR_EVENTS, events);
     if (kind == 0 && !(events & EVENT_CORE_RESET))
       fail($sformatf("%s: EVENTS 0x%02h without CORE_RESET", what, events));
-    if (events & (EVENT_JOB_DONE | EVENT_PIVOT_FAIL))
+    if (events & (EVENT_JOB_DONE | EVENT_PIVOT_FAIL | EVENT_TAPS_CLIPPED))
       fail($sformatf("%s: EVENTS 0x%02h shows a job end", what, events));
     if (events & EVENT_ABORTED)
       sweep_outcomes[kind][0]++;
@@ -1537,7 +1692,7 @@ module auburn_pte_tb;
     if (!idle)
       fail({what, ": BUSY after the recovery job was aborted"});
     check_register(ADDR_EVENTS, EVENT_ALL, EVENT_ABORTED, {what, ", recovery job aborted"});
-    check_register(ADDR_PORT_STATUS + 8'(case_port), 32'h3, 32'(OUTCOME_ABORTED), {what, ", recovery job outcome"});
+    check_register(ADDR_PORT_STATUS + 8'(case_port), PORT_STATUS_RESULT, 32'(OUTCOME_ABORTED), {what, ", recovery job outcome"});
     clear_events();
   endtask
 
@@ -1599,9 +1754,9 @@ module auburn_pte_tb;
         check_register(ADDR_EVENTS, EVENT_FRAME_ERROR, EVENT_FRAME_ERROR, {what, ", FRAME_ERROR event"});
         clear_events();
       end
-    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_END);
+    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
     for (int port = 0; port < 4; port++)
-      port_outcome[port] = OUTCOME_NONE;
+      expect_port(port, OUTCOME_NONE, 0);
     run_case(short_case, 0, 1);
   endtask
 
@@ -1663,6 +1818,7 @@ module auburn_pte_tb;
     checking = 1'b0;
     ack_before = 1'b0;
     ack_count = 0;
+    irq_seen = 1'b0;
     register_busy = 1'b0;
     release_time = -1.0;
     request_valid = 1'b0;
@@ -1676,7 +1832,7 @@ module auburn_pte_tb;
       expect_set[port] = 1'b0;
       adopted[port] = 0;
       tap_words[port] = 0;
-      port_outcome[port] = OUTCOME_NONE;
+      expect_port(port, OUTCOME_NONE, 0);
       for (int kind = 0; kind < 3; kind++)
         sweep_outcomes[kind][port] = 0;
     end
@@ -1711,7 +1867,7 @@ module auburn_pte_tb;
       register_master();
     join_none
 
-    limit = test_name == "sweep" ? 400_000.0 : 300_000.0;
+    limit = test_name == "sweep" || test_name == "saturation" ? 400_000.0 : 300_000.0;
     fork
       begin
         #(limit);
@@ -1739,7 +1895,7 @@ module auburn_pte_tb;
       fail($sformatf("LANES reads %0d", lanes));
       lanes = LANES_RESET;
     end
-    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_END);
+    write_register(ADDR_IRQ_ENABLE, EVENT_JOB_IRQ);
 
     case (test_name)
       "workload": test_workload();
diff --git a/tests/unit/engine/pte_engine_tb.sv b/tests/unit/engine/pte_engine_tb.sv
index dc04ca7..1b23880 100644
--- a/tests/unit/engine/pte_engine_tb.sv
+++ b/tests/unit/engine/pte_engine_tb.sv
@@ -9,6 +9,7 @@ module pte_engine_tb;
   always #0.444ns clk = ~clk;
 
   // engine ports
+  logic         job_start;
   logic         corr_start;
   logic         corr_bank;
   logic         corr_first;
@@ -21,6 +22,7 @@ module pte_engine_tb;
   logic         solve_failed;
   logic [4:0]   fail_column;
   logic [15:0]  solve_cycles;
+  logic [7:0]   clipped_count;
   logic         abort;
   logic         busy;
   logic         cap_rd_en;
@@ -206,6 +208,9 @@ module pte_engine_tb;
   endtask
 
   task automatic correlate();
+    job_start = 1'b1;
+    @(negedge clk);
+    job_start = 1'b0;
     for (int block = 0; block < int'(config_word[1]); block++) begin
       run_block(block);
     end
@@ -261,6 +266,7 @@ module pte_engine_tb;
     end
     @(negedge clk);
     $display("FIGURE solve_cycles %0d", solve_cycles);
+    $display("FIGURE clipped_count %0d", clipped_count);
     if (schedule_cycles >= 0 && int'(solve_cycles) != schedule_cycles) begin
       $display("BENCH error: %s: solve_cycles %0d, schedule %0d", name, solve_cycles, schedule_cycles);
       errors++;
@@ -278,6 +284,7 @@ module pte_engine_tb;
     int abort_at;
     int schedule_cycles;
 
+    job_start = 1'b0;
     corr_start = 1'b0;
     corr_bank = 1'b0;
     corr_first = 1'b0;
