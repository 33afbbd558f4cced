// ============================================================================
// scan_no_enable.v : stitched netlist with a flop outside scan
// ============================================================================
// Both chains are stitched, but the middle flop of chain 1 has its scan
// enable tied low. It captures its functional input in shift mode, so the
// trace passes and the shift simulation must fail on chain 1.
module scan_no_enable (clk, rst_n, scan_en, test_mode, scan_in, scan_out, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  output q;
  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire b1;
  wire b2;
  wire gclk;
  wire test_enable;
  wire tie_lo;
  OR2x2_ASAP7_75t_R u_test_enable (.A(scan_en), .B(test_mode), .Y(test_enable));
  ICGx1_ASAP7_75t_R u_icg (.GCLK(gclk), .ENA(rst_n), .SE(test_enable), .CLK(clk));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_lo));
  SDFHx1_ASAP7_75t_R u_a0 (.QN(a0), .D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_L u_a1 (.QN(a1), .D(a0), .SE(scan_en), .SI(a0), .CLK(gclk));
  SDFHx2_ASAP7_75t_SL u_a2 (.QN(a2), .D(a1), .SE(scan_en), .SI(a1), .CLK(clk));
  BUFx2_ASAP7_75t_R u_out0 (.A(a2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R u_b0 (.QN(b0), .D(a2), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_b1 (.QN(b1), .D(d), .SE(tie_lo), .SI(b0), .CLK(clk));
  SDFHx1_ASAP7_75t_R u_b2 (.QN(b2), .D(b1), .SE(scan_en), .SI(b1), .CLK(gclk));
  INVx1_ASAP7_75t_R u_out1 (.A(b2), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R u_q (.A(b2), .Y(q));
endmodule
