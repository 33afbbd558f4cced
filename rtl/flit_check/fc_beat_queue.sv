// ============================================================================
// fc_beat_queue.sv : accepted beat queue, eight beats
// ============================================================================
module fc_beat_queue (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          write,
  input  logic [1023:0] write_beat0,
  input  logic [863:0]  write_beat1,
  input  logic          write_null,
  input  logic          commit,

  input  logic          pop,
  output logic          head_valid,
  output logic [1023:0] head_data,
  output logic          head_beat1,
  output logic          head_null,

  output logic          backlog
);

  // Beat 0 of a flit always sits in an even entry and beat 1 in the odd entry
  // above it, so every entry has a single write source. A flit is written
  // before its accept decision into free entries at the tail and is only
  // counted once committed one cycle later.
  logic [1023:0] beat0_q [4];
  logic [863:0]  beat1_q [4];
  logic [3:0]    null_q;
  logic [7:0]    used_q;
  logic [1:0]    tail_q;
  logic [2:0]    head_q;
  logic [7:0]    head_select_q [4];
  logic          room_q;
  logic          room;
  logic [7:0]    entry_gclk;
  logic          commit_q;
  logic          commit_before_q;
  logic [1:0]    last_pair;
  logic [7:0]    fresh;
  logic          waiting;

  assign room = ~used_q[{tail_q, 1'b0}] & ~used_q[{tail_q, 1'b1}];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < 8; e++) begin : g_entry
    rxtl_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (tail_q == 2'(e / 2)) & ~used_q[e]),
      .test_enable (test_enable),
      .gclk        (entry_gclk[e])
    );

    if (e % 2 == 0) begin : g_beat0
      logic [1023:0] entry_q;
      always_ff @(posedge entry_gclk[e]) begin
        entry_q <= write_beat0;
      end
      assign beat0_q[e / 2] = entry_q;
    end else begin : g_beat1
      logic [863:0] entry_q;
      always_ff @(posedge entry_gclk[e]) begin
        entry_q <= write_beat1;
      end
      assign beat1_q[e / 2] = entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write & room) begin
      null_q[tail_q] <= write_null;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and occupancy
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used_q <= 8'h00;
      tail_q <= 2'd0;
      head_q        <= 3'd0;
      room_q        <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        head_select_q[c] <= 8'd1;
      end
    end else begin
      if (write) begin
        room_q <= room;
      end
      for (int e = 0; e < 8; e++) begin
        if (commit & (tail_q == 2'(e / 2))) begin
          used_q[e] <= 1'b1;
        end else if (pop & (head_q == 3'(e))) begin
          used_q[e] <= 1'b0;
        end
      end
      if (commit) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 3'd1;
        for (int c = 0; c < 4; c++) begin
          head_select_q[c] <= {head_select_q[c][6:0], head_select_q[c][7]};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Backlog
  // --------------------------------------------------------------------------
  // Without a hold, beat 0 of a flit is popped in the cycle after its commit
  // and beat 1 in the cycle after that. Any other entry in use is a beat that
  // waits behind a hold. Commits are at least two cycles apart.
  assign last_pair = tail_q - 2'd1;

  always_comb begin
    fresh = 8'h00;
    if (commit_q) begin
      fresh[{last_pair, 1'b0}] = 1'b1;
      fresh[{last_pair, 1'b1}] = 1'b1;
    end else if (commit_before_q) begin
      fresh[{last_pair, 1'b1}] = 1'b1;
    end
  end

  assign waiting = |(used_q & ~fresh);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_q        <= 1'b0;
      commit_before_q <= 1'b0;
      backlog         <= 1'b0;
    end else begin
      commit_q        <= commit;
      commit_before_q <= commit_q;
      backlog         <= waiting;
    end
  end

  a_no_overflow : assert property (@(posedge clk) disable iff (!reset_n) commit |-> room_q);
  a_no_underflow : assert property (@(posedge clk) disable iff (!reset_n) pop |-> used_q[head_q]);

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  assign head_valid = used_q[head_q];
  assign head_beat1 = head_q[0];
  assign head_null  = null_q[head_q[2:1]];
  // The read is an AND-OR on one-hot copies of the head pointer, one copy
  // per quarter of the beat, because the select fans out to every bit.
  for (genvar c = 0; c < 4; c++) begin : g_quarter
    localparam int ODD_BITS = (c < 3) ? 256 : 96;
    always_comb begin
      head_data[256 * c +: 256] = '0;
      for (int p = 0; p < 4; p++) begin
        head_data[256 * c +: 256] = head_data[256 * c +: 256]
                                  | (beat0_q[p][256 * c +: 256] & {256{head_select_q[c][2 * p]}});
        head_data[256 * c +: ODD_BITS] = head_data[256 * c +: ODD_BITS]
                                       | (beat1_q[p][256 * c +: ODD_BITS] & {ODD_BITS{head_select_q[c][2 * p + 1]}});
      end
    end
  end

endmodule
