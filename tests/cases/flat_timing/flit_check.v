// ============================================================================
// flit_check.v : small flit check for the flat timing bad case
// ============================================================================
module flit_check (clk, d, q);
  input clk;
  input d;
  output q;
  wire state_n;

  DFFHQNx1_ASAP7_75t_R state_q (.CLK(clk), .D(d), .QN(state_n));
  BUFx2_ASAP7_75t_R u_out_buffer (.A(state_n), .Y(q));
endmodule
