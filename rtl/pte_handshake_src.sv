module pte_handshake_src (
  input  logic clk,
  input  logic reset,
  input  logic peer_reset,
  input  logic launch,
  input  logic ack_async,
  output logic req,
  output logic idle,
  output logic acked
);

  logic ack_sync;

  pte_sync u_ack_sync (
    .clk      (clk),
    .async_in (ack_async),
    .sync_out (ack_sync)
  );

  // a request is raised only from idle, and dropped when the peer is in reset
  always_ff @(posedge clk) begin
    if (reset || peer_reset)
      req <= 1'b0;
    else if (launch && idle)
      req <= 1'b1;
    else if (ack_sync)
      req <= 1'b0;
  end

  assign idle = !req && !ack_sync;
  assign acked = req && ack_sync && !peer_reset;

endmodule
