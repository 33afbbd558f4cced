// ============================================================================
// queue_bank.v : small queue bank for the flat timing bad case
// ============================================================================
module queue_bank (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered;
  wire state_n;

  BUFx2_ASAP7_75t_R u_in_buffer (.A(d), .Y(d_buffered));
  DFFHQNx1_ASAP7_75t_R state_q (.CLK(clk), .D(d_buffered), .QN(state_n));
  BUFx2_ASAP7_75t_R u_out_buffer (.A(state_n), .Y(q));
endmodule
