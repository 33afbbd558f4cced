// ============================================================================
// fc_fec_decode.sv : single-symbol error location per interleave
// ============================================================================
module fc_fec_decode
  import rxtl_pkg::*;
(
  input  logic         clk,

  input  logic         load,
  input  logic [23:0]  s0,
  input  logic [23:0]  s1,

  output logic [249:0] match_q,
  output logic [23:0]  value_q,
  output logic         corrected_q,
  output logic         uncorrectable_q
);

  // --------------------------------------------------------------------------
  // Code constants
  // --------------------------------------------------------------------------
  function automatic logic [7:0] scale_mask(int power, int out_bit);
    logic [7:0] mask;
    logic [7:0] weight;
    logic [7:0] column;
    weight = gf_pow(power);
    for (int b = 0; b < 8; b++) begin
      column  = gf_mul(weight, 8'(1 << b));
      mask[b] = column[out_bit % 8];
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Position match, S1 = S0 * alpha^p
  // --------------------------------------------------------------------------
  // Match bit 3p+k stands for flit byte 3p+k. Bits 256 and 257 only pad the
  // last position of lanes 1 and 2. The check bytes 250..255 need no
  // correction, so their match bits are not registered.
  logic [257:0] match;
  logic [2:0]   lane_zero0;
  logic [2:0]   lane_zero1;
  logic [2:0]   lane_found;
  logic [2:0]   lane_fixed;
  logic [2:0]   lane_failed;

  for (genvar k = 0; k < 3; k++) begin : g_lane
    localparam int SYMBOLS = (k == 0) ? 86 : 85;

    assign lane_zero0[k] = (s0[8 * k +: 8] == 8'h00);
    assign lane_zero1[k] = (s1[8 * k +: 8] == 8'h00);

    for (genvar p = 0; p < 86; p++) begin : g_position
      if (p < SYMBOLS) begin : g_real
        logic [7:0] scaled;
        for (genvar o = 0; o < 8; o++) begin : g_bit
          localparam logic [7:0] MASK = scale_mask(p, o);
          assign scaled[o] = ^(s0[8 * k +: 8] & MASK);
        end
        assign match[3 * p + k] = (scaled == s1[8 * k +: 8]);
      end else begin : g_none
        assign match[3 * p + k] = 1'b0;
      end
    end

    assign lane_found[k]  = |(match & {86{3'b001 << k}});
    assign lane_fixed[k]  = ~lane_zero0[k] & lane_found[k];
    assign lane_failed[k] = ~(lane_zero0[k] & lane_zero1[k]) & ~lane_fixed[k];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int i = 0; i < 250; i++) begin
        match_q[i] <= match[i] & ~lane_zero0[i % 3];
      end
      value_q         <= s0;
      corrected_q     <= |lane_fixed;
      uncorrectable_q <= |lane_failed;
    end
  end

endmodule
