// ============================================================================
// rxtl_keep_tie_lo.sv : kept tie-low cell for the metal-only respin
// ============================================================================
module rxtl_keep_tie_lo (
  output logic y
);

  (* dont_touch = "true", keep *)
  TIELOx1_ASAP7_75t_R u_tie (
    .L (y)
  );

endmodule
