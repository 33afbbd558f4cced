// ============================================================================
// rxtl_keep_tie_hi.sv : kept tie-high cell for the metal-only respin
// ============================================================================
module rxtl_keep_tie_hi (
  output logic y
);

  (* dont_touch = "true", keep *)
  TIEHIx1_ASAP7_75t_R u_tie (
    .H (y)
  );

endmodule
