// ============================================================================
// equiv_counter.sv : credit counter, the netlist's source
// ============================================================================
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
    end else if (give && !take && credits != 4'd15) begin
      credits <= credits + 4'd1;
    end
  end

  assign empty = (credits == 4'd0);

endmodule
