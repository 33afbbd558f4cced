// ============================================================================
// equiv_counter_changed.sv : credit counter with a changed saturation limit
// ============================================================================
// The reference for the equivalence check's bad case. It saturates at 14
// instead of 15, so the netlist of equiv_counter.sv must not prove equal.
module equiv_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic       give,
  output logic [3:0] credits,
  output logic       empty
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd8;
    end else if (take && !give && credits != 4'd0) begin
      credits <= credits - 4'd1;
    end else if (give && !take && credits != 4'd14) begin
      credits <= credits + 4'd1;
    end
  end

  assign empty = (credits == 4'd0);

endmodule
