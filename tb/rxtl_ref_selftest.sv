// ============================================================================
// rxtl_ref_selftest.sv
// Stand-alone self-test of the reference model
// ============================================================================

`timescale 1ns/1ps

module rxtl_ref_selftest;
  import rxtl_ref_pkg::*;

  initial begin
    int errors;
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 200;
    errors = self_check(rounds);
    $display("model self-check: %0d rounds, %0d errors", rounds, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end
endmodule
