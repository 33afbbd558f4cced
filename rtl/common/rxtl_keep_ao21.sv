// ============================================================================
// rxtl_keep_ao21.sv : kept AO21 gate for the metal-only respin
// ============================================================================
module rxtl_keep_ao21 (
  input  logic a1,
  input  logic a2,
  input  logic b,
  output logic y
);

  (* dont_touch = "true", keep *)
  AO21x1_ASAP7_75t_R u_ao21 (
    .A1 (a1),
    .A2 (a2),
    .B  (b),
    .Y  (y)
  );

endmodule
