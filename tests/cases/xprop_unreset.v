// ============================================================================
// xprop_unreset.v : netlist with an unreset control output
// ============================================================================
// The flop behind busy has no reset, so busy stays unknown after reset and
// the control output check must fail. The flop behind done is reset.
module xprop_unreset (clk, rst_n, start, done, busy);
  input clk;
  input rst_n;
  input start;
  output done;
  output busy;
  wire done_d;
  wire done_qn;
  wire busy_d;
  wire busy_qn;
  AND2x2_ASAP7_75t_R u_done_reset (.A(start), .B(rst_n), .Y(done_d));
  DFFHQNx1_ASAP7_75t_R u_done_q (.QN(done_qn), .D(done_d), .CLK(clk));
  INVx1_ASAP7_75t_R u_done_out (.A(done_qn), .Y(done));
  OR2x2_ASAP7_75t_R u_busy_hold (.A(start), .B(busy), .Y(busy_d));
  DFFHQNx1_ASAP7_75t_R u_busy_q (.QN(busy_qn), .D(busy_d), .CLK(clk));
  INVx1_ASAP7_75t_R u_busy_out (.A(busy_qn), .Y(busy));
endmodule
