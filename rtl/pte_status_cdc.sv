module pte_status_cdc #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic [WIDTH-1:0] core_status,

  input  logic             mgmt_clk,
  input  logic             mgmt_reset,
  input  logic             core_in_reset,
  output logic [WIDTH-1:0] mgmt_status,
  output logic             updated,
  output logic [WIDTH-1:0] final_status
);

  logic             snapshot_req;
  logic             snapshot_ack;
  logic             snapshot_pending;
  logic             snapshot_acked;
  logic [WIDTH-1:0] hold;

  // core side
  pte_handshake_dst u_dst (
    .clk       (clk),
    .reset     (core_reset),
    .req_async (snapshot_req),
    .take      (1'b1),
    .pending   (snapshot_pending),
    .ack       (snapshot_ack)
  );

  // the holding register has no reset, because a core reset must not change
  // a snapshot that the register side may still be copying
  always_ff @(posedge clk) begin
    if (snapshot_pending)
      hold <= core_status;
  end

  // core state at the first clk edge that sees rst_n low, for the register side
  // to read in the cycle in which it first sees the reset. The sequencer counts
  // a job end a cycle after tap_last is taken, so this holds every job that
  // ended before the fall. It stops loading with the internal reset, is read at
  // least two mgmt_clk edges later, and changes again only after the reset
  // ends, at least 32 ns on.
  always_ff @(posedge clk) begin
    if (!core_reset)
      final_status <= core_status;
  end

  // register side, requesting again as soon as the last handshake is over
  pte_handshake_src u_src (
    .clk        (mgmt_clk),
    .reset      (mgmt_reset),
    .peer_reset (core_in_reset),
    .launch     (1'b1),
    .ack_async  (snapshot_ack),
    .req        (snapshot_req),
    .idle       (),
    .acked      (snapshot_acked)
  );

  // the copy reads zero while the core is in reset, as the core state does
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset || core_in_reset)
      mgmt_status <= '0;
    else if (snapshot_acked)
      mgmt_status <= hold;
  end

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset || core_in_reset)
      updated <= 1'b0;
    else
      updated <= snapshot_acked;
  end

endmodule
