// ============================================================================
// rt_handshake_src.sv : requesting side of a four-phase handshake
// ============================================================================
module rt_handshake_src (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic ack_in,
  output logic req_out,
  output logic launch,
  output logic done,
  output logic busy,
  output logic acked
);

  logic ack_sync;
  logic pending_q;
  logic req_q;

  rxtl_sync2 u_ack_sync (
    .clk (clk),
    .d   (ack_in),
    .q   (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------
  // A new request waits until the acknowledge of the previous one has fallen,
  // also when this side was reset alone in the middle of a handshake.
  assign launch = (pending_q | start) & ~req_q & ~ack_sync;
  assign done   = req_q & ack_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      req_q     <= 1'b0;
    end else begin
      pending_q <= (pending_q | start) & ~launch;
      if (launch) begin
        req_q <= 1'b1;
      end else if (done) begin
        req_q <= 1'b0;
      end
    end
  end

  assign req_out = req_q;
  assign busy    = pending_q | req_q;
  assign acked   = ack_sync;

endmodule
