// ============================================================================
// rt_fabric_credit.sv : fabric header and line credit counters
// ============================================================================
module rt_fabric_credit
  import rxtl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pin_rst_n,

  input  logic [CLASSES-1:0]   fab_crd_hdr,
  input  logic [CLASSES-1:0]   fab_crd_data,

  // credits taken by the previous issue decision
  input  logic [CLASSES-1:0]   used_hdr,
  input  logic [2:0]           used_lines [CLASSES],

  // what the next decision may take
  output logic [CLASSES-1:0]   hdr_ok,
  output logic [MAX_TLP_LINES:1] lines_ok [CLASSES]
);

  localparam int COUNT_BITS = 12;

  logic                  reset_q;
  logic [CLASSES-1:0]    return_hdr_q;
  logic [CLASSES-1:0]    return_data_q;
  logic [COUNT_BITS-1:0] hdr_count_q  [CLASSES];
  logic [COUNT_BITS-1:0] line_count_q [CLASSES];
  logic [COUNT_BITS-1:0] hdr_count    [CLASSES];
  logic [COUNT_BITS-1:0] line_count   [CLASSES];
  logic [2:1]            hdr_at_least_q  [CLASSES];
  logic [11:1]           line_at_least_q [CLASSES];
  logic [2:0]            hdr_table       [CLASSES];
  logic [11:0]           line_table      [CLASSES];

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      return_hdr_q  <= '0;
      return_data_q <= '0;
    end else begin
      return_hdr_q  <= fab_crd_hdr;
      return_data_q <= fab_crd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  // The counters take the previous decision's credits and the registered
  // returns one cycle late, so that no adder follows the decision or the
  // input register. Compares of the new count with the constants that a
  // decision can need are registered with it, and the credits still to be
  // taken and to be added pick among them.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      hdr_count[c]  = hdr_count_q[c] + COUNT_BITS'(return_hdr_q[c]) - COUNT_BITS'(used_hdr[c]);
      line_count[c] = line_count_q[c] + COUNT_BITS'(return_data_q[c]) - COUNT_BITS'(used_lines[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int c = 0; c < CLASSES; c++) begin
        hdr_count_q[c]     <= '0;
        line_count_q[c]    <= '0;
        hdr_at_least_q[c]  <= '0;
        line_at_least_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        hdr_count_q[c]  <= hdr_count[c];
        line_count_q[c] <= line_count[c];
        for (int j = 1; j <= 2; j++) begin
          hdr_at_least_q[c][j] <= hdr_count[c] >= COUNT_BITS'(j);
        end
        for (int j = 1; j <= 11; j++) begin
          line_at_least_q[c][j] <= line_count[c] >= COUNT_BITS'(j);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks against the pending use
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      hdr_table[c]  = {hdr_at_least_q[c], 1'b1};
      line_table[c] = {line_at_least_q[c], 1'b1};
      hdr_ok[c]     = hdr_table[c][1 + 32'(used_hdr[c]) - 32'(return_hdr_q[c])];
      for (int k = 1; k <= MAX_TLP_LINES; k++) begin
        lines_ok[c][k] = line_table[c][k + 32'(used_lines[c]) - 32'(return_data_q[c])];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter range
  // ---------------------------------------------------------------------------
  // The checks also wait for the rst_n pin, because reset_q itself starts at
  // a random value after power-up and may read 0 before reset has arrived.
  for (genvar c = 0; c < CLASSES; c++) begin : g_range
    hdr_no_wrap: assert property (@(posedge clk) disable iff (reset_q !== 1'b0 || pin_rst_n !== 1'b1)
      !(return_hdr_q[c] && (&hdr_count_q[c])));
    line_no_wrap: assert property (@(posedge clk) disable iff (reset_q !== 1'b0 || pin_rst_n !== 1'b1)
      !(return_data_q[c] && (&line_count_q[c])));
  end

endmodule
