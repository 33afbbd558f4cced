// ============================================================================
// fc_ingress.sv : MAC beat input registers and framing
// ============================================================================
module fc_ingress (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          mac_valid,
  input  logic          mac_first,
  input  logic [1023:0] mac_data,

  output logic [1023:0] beat0_q,
  output logic [863:0]  beat1_body,
  output logic [159:0]  beat1_tail,
  output logic          beat_valid_q,
  output logic          beat_first_q,
  output logic [1023:0] tree_q,

  output logic          flit_take,
  output logic          token_valid_q,
  output logic          token_framed_q
);

  logic          tree_gclk;
  logic          beat0_gclk;
  logic          tail_gclk;
  logic [111:0]  tail_q;
  logic          prev_valid_q;
  logic          prev_first_q;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  // Every beat is captured for the check tree, beat 1 moved up by 14 bytes so
  // that flit byte 241 lands on block byte 127. The same tree then serves both
  // beats, and the interleave of every byte is kept because 114 is a multiple
  // of three. The shift drops bytes 242..255, which are captured apart, and
  // beat 0 is also kept for the correction.
  rxtl_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (mac_valid),
    .test_enable (test_enable),
    .gclk        (tree_gclk)
  );

  rxtl_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (mac_valid & mac_first),
    .test_enable (test_enable),
    .gclk        (beat0_gclk)
  );

  rxtl_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (mac_valid & ~mac_first),
    .test_enable (test_enable),
    .gclk        (tail_gclk)
  );

  always_ff @(posedge tree_gclk) begin
    if (mac_first) begin
      tree_q <= mac_data;
    end else begin
      tree_q <= {mac_data[911:0], 112'b0};
    end
  end

  always_ff @(posedge beat0_gclk) begin
    beat0_q <= mac_data;
  end

  always_ff @(posedge tail_gclk) begin
    tail_q <= mac_data[1023:912];
  end

  assign beat1_body = tree_q[975:112];
  assign beat1_tail = {tail_q, tree_q[1023:976]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      prev_valid_q <= 1'b0;
      prev_first_q <= 1'b0;
    end else begin
      beat_valid_q <= mac_valid;
      beat_first_q <= mac_first;
      prev_valid_q <= beat_valid_q;
      prev_first_q <= beat_first_q;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  // A token is raised for every flit, complete or not. A partial flit gives a
  // token that is not framed, and fails like a CRC error.
  assign flit_take = prev_valid_q & prev_first_q & beat_valid_q & ~beat_first_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token_valid_q  <= 1'b0;
      token_framed_q <= 1'b0;
    end else begin
      token_valid_q  <= (prev_valid_q & prev_first_q) | (beat_valid_q & ~beat_first_q);
      token_framed_q <= flit_take;
    end
  end

endmodule
