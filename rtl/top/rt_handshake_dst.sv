// ============================================================================
// rt_handshake_dst.sv : answering side of a four-phase handshake
// ============================================================================
module rt_handshake_dst (
  input  logic clk,
  input  logic reset,
  input  logic req_in,
  output logic ack_out,
  output logic capture
);

  logic req_sync;
  logic ack_q;

  rxtl_sync2 u_req_sync (
    .clk (clk),
    .d   (req_in),
    .q   (req_sync)
  );

  // The acknowledge rises at the edge that captures the data, so the data has
  // settled for a whole period of the other clock before its synchronized
  // acknowledge lets it be sampled there. Nothing is captured in reset, when
  // the acknowledge is held low: a request waiting then is served after it.
  assign capture = req_sync & ~ack_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
    end
  end

  assign ack_out = ack_q;

endmodule
