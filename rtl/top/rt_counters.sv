// ============================================================================
// rt_counters.sv : event counters with snapshot registers
// ============================================================================
module rt_counters #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [COUNT-1:0] event_in,
  input  logic             capture,
  input  logic             clear_on_capture,

  output logic [31:0]      snapshot [COUNT]
);

  logic             reset_q;
  logic [COUNT-1:0] event_q;
  logic [15:0]      low_q     [COUNT];
  logic [15:0]      high_q    [COUNT];
  logic [COUNT-1:0] low_full_q;
  logic [31:0]      count     [COUNT];
  logic             snapshot_gclk;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // Each counter is two 16-bit halves. The carry into the upper half comes
  // from a flag that tells whether the lower half is all ones, kept one cycle
  // ahead, so no carry runs through 32 bits.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_q    <= '0;
      low_full_q <= '0;
      for (int i = 0; i < COUNT; i++) begin
        low_q[i]  <= '0;
        high_q[i] <= '0;
      end
    end else begin
      event_q <= event_in;
      for (int i = 0; i < COUNT; i++) begin
        if (capture && clear_on_capture) begin
          low_q[i]      <= 16'(event_q[i]);
          high_q[i]     <= '0;
          low_full_q[i] <= 1'b0;
        end else begin
          low_q[i]      <= low_q[i] + 16'(event_q[i]);
          high_q[i]     <= high_q[i] + 16'(event_q[i] & low_full_q[i]);
          low_full_q[i] <= event_q[i] ? (low_q[i] == 16'hFFFE) : (low_q[i] == 16'hFFFF);
        end
      end
    end
  end

  for (genvar i = 0; i < COUNT; i++) begin : g_count
    assign count[i] = {high_q[i], low_q[i]};
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------
  // Held from the capture edge until the next request, while the register
  // file copies it on hclk.
  rxtl_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gclk        (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    for (int i = 0; i < COUNT; i++) begin
      snapshot[i] <= count[i];
    end
  end

endmodule
