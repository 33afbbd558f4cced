// ============================================================================
// rt_reset.sv : core reset synchronizer and distribution
// ============================================================================
module rt_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       flit_check_rst_n,
  output logic [3:0] bank_rst_n,
  output logic       top_rst_n
);

  logic rst_n_sync;

  // ---------------------------------------------------------------------------
  // Synchronizer
  // ---------------------------------------------------------------------------
  // Both edges of rst_n are synchronized, so reset is applied while clk runs
  // and every flop of the core may use a synchronous reset.
  rxtl_sync2 u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Distribution, one register per destination
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    flit_check_rst_n <= rst_n_sync;
    bank_rst_n       <= {4{rst_n_sync}};
    top_rst_n        <= rst_n_sync;
  end

endmodule
