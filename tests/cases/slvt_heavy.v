// ============================================================================
// slvt_heavy.v : netlist with too many SLVT cells
// ============================================================================
// Three of the five standard cells are SLVT (60%), so the SLVT share check
// must fail. The tap and fill cells do not count.
module slvt_heavy (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire ab;
  wire abc;
  wire abc_n;
  wire abc_b;
  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(ab));
  OR2x2_ASAP7_75t_SL u_or (.A(ab), .B(c), .Y(abc));
  INVx1_ASAP7_75t_SL u_inv (.A(abc), .Y(abc_n));
  BUFx2_ASAP7_75t_L u_buf (.A(abc_n), .Y(abc_b));
  BUFx4_ASAP7_75t_R u_out (.A(abc_b), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  TAPCELL_ASAP7_75t_R u_tap_1 ();
  FILLERxp5_ASAP7_75t_R u_fill_0 ();
endmodule
