// ============================================================================
// fc_status.sv : sticky status flags and event pulses
// ============================================================================
module fc_status (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [7:0]  event_in,
  input  logic [15:0] status_clear,
  output logic [15:0] status_flags,
  output logic [7:0]  status_event
);

  // Flag bit per event: corrected, uncorrectable, CRC fail, Nak, malformed,
  // nullified, duplicate. Accepted flits have no flag.
  logic [6:0] flags_q;
  logic [6:0] set;
  logic       clear_unused;

  // Clear bits 15:7 have no flag in this revision.
  assign clear_unused = |status_clear[15:7];

  assign set = {event_in[5], event_in[7], event_in[6], event_in[3:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flags_q <= 7'd0;
    end else begin
      flags_q <= set | (flags_q & ~status_clear[6:0]);
    end
  end

  assign status_flags = {9'd0, flags_q};
  assign status_event = event_in;

endmodule
