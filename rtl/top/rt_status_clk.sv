// ============================================================================
// rt_status_clk.sv : core side of the register file crossings
// ============================================================================
module rt_status_clk
  import rxtl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                core_reset,

  // counter snapshot
  input  logic                snapshot_req,
  output logic                snapshot_ack,
  output logic                snapshot_capture,

  // expected sequence number
  input  logic                seq_req,
  output logic                seq_ack,
  input  logic [SEQ_BITS-1:0] expected_seq,
  output logic [SEQ_BITS-1:0] seq_hold,

  // status clears
  input  logic [15:0]         clear_req,
  output logic [15:0]         clear_ack,
  output logic [15:0]         status_clear
);

  localparam logic [15:0] STATUS_USED = 16'h807F;

  logic        reset_q;
  logic        seq_capture;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  assign core_reset = reset_q;

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------
  rt_handshake_dst u_snapshot (
    .clk     (clk),
    .reset   (reset_q),
    .req_in  (snapshot_req),
    .ack_out (snapshot_ack),
    .capture (snapshot_capture)
  );

  // ---------------------------------------------------------------------------
  // Expected sequence number
  // ---------------------------------------------------------------------------
  rt_handshake_dst u_seq (
    .clk     (clk),
    .reset   (reset_q),
    .req_in  (seq_req),
    .ack_out (seq_ack),
    .capture (seq_capture)
  );

  // Loaded only at a capture, never by the reset, so the register file's
  // copy never samples it changing.
  always_ff @(posedge clk) begin
    if (seq_capture) begin
      seq_hold <= expected_seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Status clears
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 16; i++) begin : g_clear
    if (STATUS_USED[i]) begin : g_used
      logic clear_pulse;

      rt_handshake_dst u_clear (
        .clk     (clk),
        .reset   (reset_q),
        .req_in  (clear_req[i]),
        .ack_out (clear_ack[i]),
        .capture (clear_pulse)
      );

      always_ff @(posedge clk) begin
        if (reset_q) begin
          status_clear[i] <= 1'b0;
        end else begin
          status_clear[i] <= clear_pulse;
        end
      end
    end else begin : g_reserved
      logic unused_req;

      assign unused_req      = clear_req[i];
      assign clear_ack[i]    = 1'b0;
      assign status_clear[i] = 1'b0;
    end
  end

endmodule
