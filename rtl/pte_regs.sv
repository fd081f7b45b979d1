module pte_regs
  import pte_pkg::*;
(
  input  logic        mgmt_clk,
  input  logic        mgmt_reset,
  input  logic        scan_en,
  input  logic        core_in_reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        start_req,
  input  logic        start_ack,
  output logic        abort_req,
  input  logic        abort_ack,
  output logic [1:0]  shadow_port,
  output logic [3:0]  shadow_last_block,
  output logic [17:0] shadow_ridge,
  output logic [31:0] shadow_pivot_floor,

  input  logic        status_updated,
  input  logic        status_running,
  input  logic [1:0]  status_job_port,
  input  logic [3:0]  status_job_count,
  input  logic [1:0]  status_outcome,
  input  logic [1:0]  status_outcome_port,
  input  logic [4:0]  status_fail_column,
  input  logic [15:0] status_solve_cycles,
  input  logic [15:0] status_frame_errors,
  input  logic [7:0]  status_clipped,

  input  logic        final_running,
  input  logic [1:0]  final_job_port,
  input  logic [3:0]  final_job_count,
  input  logic [1:0]  final_outcome,
  input  logic [1:0]  final_outcome_port,
  input  logic [4:0]  final_fail_column,
  input  logic [15:0] final_frame_errors,
  input  logic [7:0]  final_clipped
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LANES = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_CONFIG = 8'h03;
  localparam logic [7:0] ADDR_RIDGE = 8'h04;
  localparam logic [7:0] ADDR_PIVOT_FLOOR = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_EVENTS = 8'h07;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h08;
  localparam logic [7:0] ADDR_SOLVE_CYCLES = 8'h09;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h0A;
  localparam logic [7:0] ADDR_PORT_STATUS0 = 8'h10;
  localparam logic [7:0] ADDR_PORT_STATUS1 = 8'h11;
  localparam logic [7:0] ADDR_PORT_STATUS2 = 8'h12;
  localparam logic [7:0] ADDR_PORT_STATUS3 = 8'h13;

  localparam logic [31:0] ID_VALUE = 32'h5054_4501;

  localparam int EVENT_JOB_DONE = 0;
  localparam int EVENT_PIVOT_FAIL = 1;
  localparam int EVENT_ABORTED = 2;
  localparam int EVENT_START_REJECTED = 3;
  localparam int EVENT_FRAME_ERROR = 4;
  localparam int EVENT_CORE_RESET = 5;
  localparam int EVENT_TAPS_CLIPPED = 6;

  localparam logic [1:0] OUTCOME_SENT = 2'd1;
  localparam logic [1:0] OUTCOME_PIVOT_FAIL = 2'd2;
  localparam logic [1:0] OUTCOME_ABORTED = 2'd3;

  logic        request;
  logic        write_strobe;
  logic        read_strobe;
  logic        config_write;
  logic        config_clk;
  logic        shadow_clk;
  logic [1:0]  config_port;
  logic [3:0]  config_last_block;
  logic [17:0] ridge;
  logic [31:0] pivot_floor;
  logic [5:0]  irq_enable;
  logic        clipped_irq_enable;
  logic [5:0]  events;
  logic [5:0]  event_set;
  logic [5:0]  event_clear;
  logic        clipped_event;
  logic        clipped_set;
  logic        clipped_clear;
  logic        command_write;
  logic        busy;
  logic        start_accept;
  logic        start_reject;
  logic        start_idle;
  logic        start_active;
  logic        start_settling;
  logic        abort_write;
  logic        abort_idle;
  logic        abort_active;
  logic        abort_launched;
  logic        abort_settling;
  logic        abort_complete;
  logic        core_reset_seen;
  logic        core_reset_rise;
  logic        job_live;
  logic [1:0]  live_port;
  logic [1:0]  job_port;
  logic        resync;
  logic        latest_valid;
  logic [3:0]  latest_job_count;
  logic [1:0]  latest_outcome;
  logic [1:0]  latest_outcome_port;
  logic [4:0]  latest_fail_column;
  logic [15:0] latest_frame_errors;
  logic [7:0]  latest_clipped;
  logic [3:0]  seen_job_count;
  logic [15:0] seen_frame_errors;
  logic        job_ended;
  logic        frame_errors_grew;
  logic [1:0]  port_outcome [4];
  logic [4:0]  port_fail_column [4];
  logic [7:0]  port_clipped [4];
  logic [31:0] status_word;
  logic [31:0] read_value;

  // request and acknowledge
  assign request = reg_req && !reg_ack;
  assign write_strobe = request && reg_write;
  assign read_strobe = request && !reg_write;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset)
      reg_ack <= 1'b0;
    else
      reg_ack <= request;
  end

  // configuration bank
  assign config_write = write_strobe && (reg_addr == ADDR_CONFIG || reg_addr == ADDR_RIDGE ||
                                         reg_addr == ADDR_PIVOT_FLOOR || reg_addr == ADDR_IRQ_ENABLE);

  pte_clock_gate u_config_gate (
    .clk         (mgmt_clk),
    .enable      (config_write || mgmt_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // the gate opens only for a write to this bank, so the address alone selects the register
  always_ff @(posedge config_clk) begin
    if (mgmt_reset) begin
      config_port <= '0;
      config_last_block <= '0;
      ridge <= '0;
      pivot_floor <= '0;
      irq_enable <= '0;
      clipped_irq_enable <= 1'b0;
    end else begin
      case (reg_addr)
        ADDR_CONFIG: begin
          config_port <= reg_wdata[1:0];
          config_last_block <= reg_wdata[7:4];
        end
        ADDR_RIDGE: ridge <= reg_wdata[17:0];
        ADDR_PIVOT_FLOOR: pivot_floor <= reg_wdata;
        ADDR_IRQ_ENABLE: begin
          irq_enable <= reg_wdata[5:0];
          clipped_irq_enable <= reg_wdata[EVENT_TAPS_CLIPPED];
        end
        default: ;
      endcase
    end
  end

  // command
  assign command_write = write_strobe && reg_addr == ADDR_COMMAND;
  assign busy = start_active || abort_active || status_running;
  assign start_accept = command_write && reg_wdata[0] && !reg_wdata[1] && !busy && !core_in_reset && start_idle;
  assign start_reject = command_write && reg_wdata[0] && !start_accept;
  assign abort_write = command_write && reg_wdata[1];

  // shadow configuration
  pte_clock_gate u_shadow_gate (
    .clk         (mgmt_clk),
    .enable      (start_accept || mgmt_reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (mgmt_reset) begin
      shadow_port <= '0;
      shadow_last_block <= '0;
      shadow_ridge <= '0;
      shadow_pivot_floor <= '0;
    end else begin
      shadow_port <= config_port;
      shadow_last_block <= config_last_block;
      shadow_ridge <= ridge;
      shadow_pivot_floor <= pivot_floor;
    end
  end

  // start handshake
  pte_handshake_src u_start (
    .clk        (mgmt_clk),
    .reset      (mgmt_reset),
    .peer_reset (core_in_reset),
    .launch     (start_accept),
    .ack_async  (start_ack),
    .req        (start_req),
    .idle       (start_idle),
    .acked      ()
  );

  // a start stays active for two snapshots after its handshake, so that BUSY
  // holds until a snapshot taken after the core started the job has arrived
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset || core_in_reset) begin
      start_active <= 1'b0;
      start_settling <= 1'b0;
    end else if (start_accept) begin
      start_active <= 1'b1;
      start_settling <= 1'b0;
    end else if (start_active && start_idle && status_updated) begin
      start_settling <= 1'b1;
      if (start_settling)
        start_active <= 1'b0;
    end
  end

  // abort handshake, raised only once the start handshake is idle
  pte_handshake_src u_abort (
    .clk        (mgmt_clk),
    .reset      (mgmt_reset),
    .peer_reset (core_in_reset),
    .launch     (abort_active && !abort_launched && start_idle),
    .ack_async  (abort_ack),
    .req        (abort_req),
    .idle       (abort_idle),
    .acked      ()
  );

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset || core_reset_rise) begin
      abort_active <= 1'b0;
      abort_launched <= 1'b0;
      abort_settling <= 1'b0;
    end else if (abort_write && !abort_active) begin
      abort_active <= 1'b1;
      abort_launched <= 1'b0;
      abort_settling <= 1'b0;
    end else if (abort_active && !abort_launched) begin
      if (start_idle && abort_idle)
        abort_launched <= 1'b1;
    end else if (abort_active && abort_idle && status_updated) begin
      abort_settling <= 1'b1;
      if (abort_settling)
        abort_active <= 1'b0;
    end
  end

  // an ABORT written in the cycle that first sees the core reset completes with it
  assign abort_complete = (abort_active && abort_launched && abort_idle && status_updated && abort_settling) ||
                          (core_reset_rise && (abort_active || abort_write));

  // core reset
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset)
      core_reset_seen <= 1'b1;
    else
      core_reset_seen <= core_in_reset;
  end

  assign core_reset_rise = core_in_reset && !core_reset_seen;
  // a START whose acknowledge has not arrived is refused at the reset, and the
  // job that the core may have begun for it is not reported
  assign job_live = !start_req && (start_active || final_running);
  assign live_port = start_active ? shadow_port : final_job_port;

  // snapshots, with the core state from before the reset taken as one more when
  // the core reset is first seen, so that a job end or framing error recorded
  // just before it is not lost
  assign latest_valid = status_updated || core_reset_rise;
  assign latest_job_count = core_reset_rise ? final_job_count : status_job_count;
  assign latest_outcome = core_reset_rise ? final_outcome : status_outcome;
  assign latest_outcome_port = core_reset_rise ? final_outcome_port : status_outcome_port;
  assign latest_fail_column = core_reset_rise ? final_fail_column : status_fail_column;
  assign latest_frame_errors = core_reset_rise ? final_frame_errors : status_frame_errors;
  assign latest_clipped = core_reset_rise ? final_clipped : status_clipped;

  // the core counts restart from zero after a core reset, but are unknown after
  // a register port reset until the first snapshot
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset) begin
      resync <= 1'b1;
      seen_job_count <= '0;
      seen_frame_errors <= '0;
    end else if (core_in_reset) begin
      resync <= 1'b0;
      seen_job_count <= '0;
      seen_frame_errors <= '0;
    end else if (status_updated) begin
      resync <= 1'b0;
      seen_job_count <= status_job_count;
      seen_frame_errors <= status_frame_errors;
    end
  end

  assign job_ended = latest_valid && !resync && latest_job_count != seen_job_count;
  assign frame_errors_grew = latest_valid && !resync && latest_frame_errors != seen_frame_errors;

  // port results
  always_ff @(posedge mgmt_clk) begin
    for (int port = 0; port < 4; port++) begin
      if (mgmt_reset) begin
        port_outcome[port] <= '0;
        port_fail_column[port] <= '0;
        port_clipped[port] <= '0;
      end else if (core_reset_rise && job_live && live_port == 2'(port)) begin
        port_outcome[port] <= OUTCOME_ABORTED;
        port_fail_column[port] <= '0;
        port_clipped[port] <= '0;
      end else if (job_ended && latest_outcome_port == 2'(port)) begin
        port_outcome[port] <= latest_outcome;
        port_fail_column[port] <= latest_fail_column;
        port_clipped[port] <= latest_clipped;
      end
    end
  end

  // events
  assign event_set[EVENT_JOB_DONE] = job_ended && latest_outcome == OUTCOME_SENT;
  assign event_set[EVENT_PIVOT_FAIL] = job_ended && latest_outcome == OUTCOME_PIVOT_FAIL;
  assign event_set[EVENT_ABORTED] = (job_ended && latest_outcome == OUTCOME_ABORTED) || abort_complete ||
                                    (core_reset_rise && job_live);
  assign event_set[EVENT_START_REJECTED] = start_reject || (core_reset_rise && start_req);
  assign event_set[EVENT_FRAME_ERROR] = frame_errors_grew;
  assign event_set[EVENT_CORE_RESET] = core_reset_rise;

  assign event_clear = (write_strobe && reg_addr == ADDR_EVENTS) ? reg_wdata[5:0] : '0;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset)
      events <= '0;
    else
      events <= (events & ~event_clear) | event_set;
  end

  // EVENTS bit 6 is a register of its own, so that events keeps its release 1.0 width
  assign clipped_set = event_set[EVENT_JOB_DONE] && latest_clipped != 8'd0;
  assign clipped_clear = write_strobe && reg_addr == ADDR_EVENTS && reg_wdata[EVENT_TAPS_CLIPPED];

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset)
      clipped_event <= 1'b0;
    else
      clipped_event <= (clipped_event && !clipped_clear) || clipped_set;
  end

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset)
      reg_irq <= 1'b0;
    else
      reg_irq <= |(events & irq_enable) || (clipped_event && clipped_irq_enable);
  end

  // read data
  assign job_port = start_active ? shadow_port : status_job_port;

  assign status_word = {22'd0, job_port, 3'd0, events[EVENT_START_REJECTED], core_in_reset, abort_active,
                        start_req, busy};

  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_LANES: read_value = 32'(LANES);
      ADDR_CONFIG: read_value = {24'd0, config_last_block, 2'd0, config_port};
      ADDR_RIDGE: read_value = {14'd0, ridge};
      ADDR_PIVOT_FLOOR: read_value = pivot_floor;
      ADDR_STATUS: read_value = status_word;
      ADDR_EVENTS: read_value = {25'd0, clipped_event, events};
      ADDR_IRQ_ENABLE: read_value = {25'd0, clipped_irq_enable, irq_enable};
      ADDR_SOLVE_CYCLES: read_value = {16'd0, status_solve_cycles};
      ADDR_FRAME_ERRORS: read_value = {16'd0, status_frame_errors};
      ADDR_PORT_STATUS0: read_value = {8'd0, port_clipped[0], 7'd0, port_fail_column[0], 2'd0, port_outcome[0]};
      ADDR_PORT_STATUS1: read_value = {8'd0, port_clipped[1], 7'd0, port_fail_column[1], 2'd0, port_outcome[1]};
      ADDR_PORT_STATUS2: read_value = {8'd0, port_clipped[2], 7'd0, port_fail_column[2], 2'd0, port_outcome[2]};
      ADDR_PORT_STATUS3: read_value = {8'd0, port_clipped[3], 7'd0, port_fail_column[3], 2'd0, port_outcome[3]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset)
      reg_rdata <= '0;
    else if (read_strobe)
      reg_rdata <= read_value;
    else
      reg_rdata <= '0;
  end

endmodule
