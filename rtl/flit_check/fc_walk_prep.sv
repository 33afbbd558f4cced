// ============================================================================
// fc_walk_prep.sv : next-start tables for the TLP walk
// ============================================================================
module fc_walk_prep (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          in_valid,
  input  logic [1023:0] in_data,
  input  logic          in_beat1,
  input  logic          in_null,
  input  logic [31:0]   in_nop,
  input  logic [10:0]   in_end       [32],
  input  logic [1:0]    in_class     [32],
  input  logic [31:0]   in_malformed,
  input  logic [2:0]    in_lines     [32],
  input  logic [8:0]    in_dcred     [32],

  input  logic          advance,
  output logic          take,
  output logic          loaded_q,
  output logic          valid_q,
  output logic [1023:0] data_q,
  output logic          beat1_q,
  output logic          null_q,
  output logic [31:0]   nop_q,
  output logic [5:0]    next_q       [32],
  output logic [5:0]    next2_q      [32],
  output logic [5:0]    exit_q       [32],
  output logic [5:0]    exit_next_q  [32],
  output logic [31:0]   stored_q,
  output logic [31:0]   stored_next_q,
  output logic [4:0]    last_dw_q    [32],
  output logic [31:0]   last_q,
  output logic [10:0]   remain_q     [32],
  output logic [1:0]    class_q      [32],
  output logic [31:0]   malformed_q,
  output logic [2:0]    lines_q      [32],
  output logic [8:0]    dcred_q      [32]
);

  // Positions are 6 bits. 32 stands for "no further start in this beat", and
  // an exit position (entry into the following beat) saturates at 33 so that
  // "the continuation ends exactly at the beat end" stays visible.
  logic [5:0]  beat_dw;
  logic [31:0] start_mask;
  logic [31:0] found   [32];
  logic [5:0]  next    [32];
  logic [5:0]  exit    [32];
  logic [31:0] stored;
  logic [5:0]  next2   [32];
  logic [5:0]  exit_next [32];
  logic [31:0] stored_next;
  logic [4:0]  last_dw [32];
  logic [31:0] last;
  logic [10:0] remain  [32];
  logic        gclk;

  assign take    = in_valid & (~valid_q | advance);
  assign beat_dw = in_beat1 ? 6'd27 : 6'd32;

  function automatic logic [5:0] encode(logic [31:0] one_hot);
    logic [5:0] index;
    index = {~|one_hot, 5'd0};
    for (int i = 0; i < 32; i++) begin
      if (one_hot[i]) begin
        index[4:0] = index[4:0] | 5'(i);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // One step from every DW
  // --------------------------------------------------------------------------
  // The next start is kept one-hot, so the second step is an AND-OR over the
  // first step's results rather than a read by a computed index.
  for (genvar j = 0; j < 32; j++) begin : g_step
    logic [10:0] end_dw;
    logic        ends_here;
    logic [31:0] above;
    logic [10:0] beyond;

    assign end_dw        = in_end[j];
    assign ends_here     = end_dw < {5'b0, beat_dw};
    assign start_mask[j] = ~in_nop[j] & (6'(j) < beat_dw);
    // Starts of beat 1 stop at DW 26, so only an end past DW 31 needs a test
    // here, which keeps the beat length off this path.
    assign above         = start_mask & ~((32'd1 << end_dw[4:0]) - 32'd1) & {32{end_dw[10:5] == 6'd0}};

    assign found[j]      = above & (~above + 32'd1);
    assign next[j]       = encode(found[j]);
    assign beyond        = ends_here ? 11'd0 : end_dw - {5'b0, beat_dw};
    assign remain[j]     = in_nop[j] ? 11'd0 : beyond;
    assign exit[j]       = (remain[j] > 11'd33) ? 6'd33 : remain[j][5:0];
    assign stored[j]     = start_mask[j] & ~in_malformed[j];
    assign last[j]       = end_dw <= {5'b0, beat_dw};
    assign last_dw[j]    = ends_here ? 5'(end_dw - 11'd1) : 5'(beat_dw - 6'd1);
  end

  // --------------------------------------------------------------------------
  // Second step
  // --------------------------------------------------------------------------
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      next2[j]       = {~|found[j], 5'd0};
      exit_next[j]   = 6'd0;
      stored_next[j] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        next2[j]       = next2[j] | (next[i] & {6{found[j][i]}});
        exit_next[j]   = exit_next[j] | (exit[i] & {6{found[j][i]}});
        stored_next[j] = stored_next[j] | (stored[i] & found[j][i]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  rxtl_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    data_q        <= in_data;
    beat1_q       <= in_beat1;
    null_q        <= in_null;
    nop_q         <= in_nop;
    next2_q       <= next2;
    exit_next_q   <= exit_next;
    stored_q      <= stored;
    stored_next_q <= stored_next;
    last_dw_q     <= last_dw;
    last_q        <= last;
    remain_q      <= remain;
    class_q       <= in_class;
    malformed_q   <= in_malformed;
    lines_q       <= in_lines;
    dcred_q       <= in_dcred;
    for (int j = 0; j < 32; j++) begin
      next_q[j] <= next[j];
      exit_q[j] <= exit[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q  <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      loaded_q <= take;
      if (take) begin
        valid_q <= 1'b1;
      end else if (advance) begin
        valid_q <= 1'b0;
      end
    end
  end

endmodule
