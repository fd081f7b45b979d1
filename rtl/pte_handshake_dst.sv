module pte_handshake_dst (
  input  logic clk,
  input  logic reset,
  input  logic req_async,
  input  logic take,
  output logic pending,
  output logic ack
);

  logic req_sync;

  pte_sync u_req_sync (
    .clk      (clk),
    .async_in (req_async),
    .sync_out (req_sync)
  );

  always_ff @(posedge clk) begin
    if (reset)
      ack <= 1'b0;
    else
      ack <= req_sync && (ack || take);
  end

  assign pending = req_sync && !ack && !reset;

endmodule
