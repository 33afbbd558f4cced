// ============================================================================
// fc_walk.sv : TLP start walk, four starts per slot
// ============================================================================
module fc_walk (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          valid,
  input  logic          loaded_q,
  input  logic [1023:0] data,
  input  logic          beat1,
  input  logic          null_flag,
  input  logic [31:0]   nop,
  input  logic [5:0]    next        [32],
  input  logic [5:0]    next2       [32],
  input  logic [5:0]    exit        [32],
  input  logic [5:0]    exit_next   [32],
  input  logic [31:0]   stored,
  input  logic [31:0]   stored_next,
  input  logic [4:0]    last_dw     [32],
  input  logic [31:0]   last,
  input  logic [10:0]   remain      [32],
  input  logic [1:0]    tlp_class   [32],
  input  logic [31:0]   malformed,
  input  logic [2:0]    lines       [32],
  input  logic [8:0]    dcred       [32],

  output logic          advance,

  output logic          slot_valid_q,
  output logic          cont_valid_q,
  output logic [4:0]    cont_last_dw_q,
  output logic          cont_last_q,
  output logic          cont_discard_q,
  output logic [3:0]    start_valid_q,
  output logic [4:0]    start_dw_q  [4],
  output logic [31:0]   start_hot_q [4],

  output logic [1023:0] slot_data_q,
  output logic [4:0]    slot_last_dw_q [32],
  output logic [31:0]   slot_last_q,
  output logic [1:0]    slot_class_q   [32],
  output logic [31:0]   slot_stored_q,
  output logic [31:0]   slot_malformed_q,
  output logic [2:0]    slot_lines_q   [32],
  output logic [8:0]    slot_dcred_q   [32]
);

  // --------------------------------------------------------------------------
  // Walk state
  // --------------------------------------------------------------------------
  // The TLP that runs into the next beat is only known after the last start
  // of the beat. Its remaining length and stored flag are read back from the
  // slot copy of the tables in the first slot of the next beat, which keeps
  // a third table step out of this loop.
  logic        fresh_q;
  logic [5:0]  position_q;
  logic [5:0]  entry_q;
  logic [10:0] remain_q;
  logic        remain_from_table_q;
  logic [31:0] last_start_q;
  logic        cont_stored_q;
  logic        early_q;

  logic [10:0] slot_remain_q [32];

  logic [5:0]  beat_dw;
  logic [10:0] cont_remain;
  logic        cont_stored;
  logic [5:0]  start0;
  logic [5:0]  start1;
  logic [5:0]  start2;
  logic [5:0]  start3;
  logic [5:0]  start4;
  logic        all_cont;
  logic [3:0]  step_valid;
  logic [3:0]  step_stored;
  logic        cont;
  logic        cut;
  logic [5:0]  resume;
  logic        done;
  logic [4:0]  last_start;
  logic [5:0]  exit_walk;
  logic [10:0] remain_after;
  logic [5:0]  exit_cont;

  function automatic logic [5:0] step(logic [5:0] table_in [32], logic [5:0] index);
    return index[5] ? 6'd32 : table_in[index[4:0]];
  endfunction

  function automatic logic bit_at(logic [31:0] table_in, logic [5:0] index);
    return index[5] ? 1'b0 : table_in[index[4:0]];
  endfunction

  assign beat_dw = beat1 ? 6'd27 : 6'd32;

  always_comb begin
    cont_remain = remain_q;
    cont_stored = cont_stored_q;
    if (remain_from_table_q) begin
      cont_remain = 11'd0;
      cont_stored = |(slot_stored_q & last_start_q);
      for (int i = 0; i < 32; i++) begin
        cont_remain = cont_remain | (slot_remain_q[i] & {11{last_start_q[i]}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Four steps, two table lookups deep
  // --------------------------------------------------------------------------
  assign all_cont = fresh_q & (entry_q >= beat_dw);
  assign start0   = fresh_q ? entry_q : position_q;
  assign start1   = step(next, start0);
  assign start2   = step(next2, start0);
  assign start3   = step(next, start2);
  assign start4   = step(next2, start2);

  assign step_valid[0] = ~all_cont & ~start0[5];
  assign step_valid[1] = ~all_cont & ~start1[5];
  assign step_valid[2] = ~all_cont & ~start2[5];
  assign step_valid[3] = ~all_cont & ~start3[5];

  assign step_stored[0] = step_valid[0] & bit_at(stored, start0);
  assign step_stored[1] = step_valid[1] & bit_at(stored_next, start0);
  assign step_stored[2] = step_valid[2] & bit_at(stored, start2);
  assign step_stored[3] = step_valid[3] & bit_at(stored_next, start2);

  // A continuation holds the bank of the last stored TLP, so a fourth stored
  // start would meet it and waits for the next slot.
  assign cont   = fresh_q & (entry_q != 6'd0) & cont_stored;
  assign cut    = cont & (&step_stored);
  assign resume = cut ? start3 : start4;
  assign done   = all_cont | resume[5];

  assign advance = valid & done;

  always_comb begin
    if (step_valid[3]) begin
      last_start = start3[4:0];
      exit_walk  = step(exit_next, start2);
    end else if (step_valid[2]) begin
      last_start = start2[4:0];
      exit_walk  = step(exit, start2);
    end else if (step_valid[1]) begin
      last_start = start1[4:0];
      exit_walk  = step(exit_next, start0);
    end else begin
      last_start = start0[4:0];
      exit_walk  = step(exit, start0);
    end
  end

  assign remain_after = cont_remain - {5'b0, beat_dw};
  assign exit_cont    = (remain_after > 11'd33) ? 6'd33 : remain_after[5:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fresh_q             <= 1'b1;
      position_q          <= 6'd0;
      entry_q             <= 6'd0;
      remain_q            <= 11'd0;
      remain_from_table_q <= 1'b0;
      last_start_q        <= 32'd0;
      cont_stored_q       <= 1'b0;
      early_q             <= 1'b0;
    end else if (valid) begin
      fresh_q <= done;
      if (!done) begin
        position_q <= resume;
      end
      if (all_cont) begin
        entry_q             <= exit_cont;
        remain_q            <= remain_after;
        remain_from_table_q <= 1'b0;
        cont_stored_q       <= cont_stored;
        early_q             <= 1'b1;
      end else if (done) begin
        entry_q             <= exit_walk;
        remain_from_table_q <= 1'b1;
        last_start_q        <= 32'd1 << last_start;
        early_q             <= beat1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot result
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q  <= 1'b0;
      cont_valid_q  <= 1'b0;
      start_valid_q <= 4'b0;
    end else begin
      slot_valid_q     <= valid;
      cont_valid_q     <= valid & cont;
      start_valid_q[0] <= valid & step_valid[0] & ~bit_at(nop, start0);
      start_valid_q[1] <= valid & step_valid[1];
      start_valid_q[2] <= valid & step_valid[2];
      start_valid_q[3] <= valid & step_valid[3] & ~cut;
    end
  end

  always_ff @(posedge clk) begin
    cont_last_dw_q <= (entry_q >= beat_dw) ? 5'(beat_dw - 6'd1) : 5'(entry_q - 6'd1);
    cont_last_q    <= entry_q <= beat_dw;
    cont_discard_q <= (entry_q <= beat_dw) & null_flag & early_q;
    start_dw_q[0]  <= start0[4:0];
    start_dw_q[1]  <= start1[4:0];
    start_dw_q[2]  <= start2[4:0];
    start_dw_q[3]  <= start3[4:0];
    start_hot_q[0] <= 32'd1 << start0[4:0];
    start_hot_q[1] <= 32'd1 << start1[4:0];
    start_hot_q[2] <= 32'd1 << start2[4:0];
    start_hot_q[3] <= 32'd1 << start3[4:0];
  end

  // --------------------------------------------------------------------------
  // Slot copy of the beat, one cycle behind the walk
  // --------------------------------------------------------------------------
  logic slot_gclk;

  rxtl_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (loaded_q),
    .test_enable (test_enable),
    .gclk        (slot_gclk)
  );

  always_ff @(posedge slot_gclk) begin
    slot_data_q      <= data;
    slot_last_dw_q   <= last_dw;
    slot_last_q      <= last;
    slot_class_q     <= tlp_class;
    slot_stored_q    <= stored;
    slot_malformed_q <= malformed;
    slot_lines_q     <= lines;
    slot_dcred_q     <= dcred;
    slot_remain_q    <= remain;
  end

endmodule
