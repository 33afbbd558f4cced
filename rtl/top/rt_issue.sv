// ============================================================================
// rt_issue.sv : issue decision over the twelve bank heads
// ============================================================================
module rt_issue
  import rxtl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pin_rst_n,

  // bank summaries, entry 2*class (head) and 2*class+1 (successor)
  input  logic [5:0]             head_valid   [BANKS],
  input  logic [5:0]             head_ordered [BANKS],
  input  logic [5:0]             head_discard [BANKS],
  input  logic [5:0]             head_ro      [BANKS],
  input  logic [59:0]            head_seq     [BANKS],
  input  logic [59:0]            head_stamp   [BANKS],
  input  logic [17:0]            head_lines   [BANKS],

  // fabric credits left for this decision
  input  logic [CLASSES-1:0]     fabric_hdr_ok,
  input  logic [MAX_TLP_LINES:1] fabric_lines_ok [CLASSES],

  // pops, one bank at a time
  output logic                   pop_valid        [BANKS],
  output logic [1:0]             pop_class        [BANKS],
  output logic [STAMP_BITS-1:0]  pop_posted_count [BANKS],

  // fabric credits taken by the decision, one cycle later
  output logic [CLASSES-1:0]     used_hdr,
  output logic [2:0]             used_lines [CLASSES],

  // issue record, registered with the pop
  output logic                   issue_valid,
  output logic [1:0]             issue_bank,
  output logic [1:0]             issue_class,
  output logic                   issue_discard,
  output logic [2:0]             issue_lines,

  output logic                   ro_held
);

  localparam int ENTRIES = 2 * CLASSES;
  localparam int AHEAD   = 4;

  logic                        reset_q;

  // summary registers, by the banks
  logic [ENTRIES-1:0]          sum_valid_q             [BANKS];
  logic [ENTRIES-1:0]          sum_discard_q           [BANKS];
  logic [ENTRIES-1:2]          sum_ordered_q           [BANKS];
  logic [ENTRIES-1:4]          sum_ro_q                [BANKS];
  logic [AHEAD-1:0]            sum_match_q             [BANKS][ENTRIES];
  logic [AHEAD-1:0]            sum_stamp_ok_q          [BANKS][2:ENTRIES-1];
  logic [2:0]                  sum_lines_q             [BANKS][ENTRIES];
  logic [STAMP_BITS-2:0]       stamp_low               [BANKS][2:ENTRIES-1];
  logic                        stamp_behind            [BANKS][2:ENTRIES-1][AHEAD];
  logic                        unused_summary;

  // next TLP of each class, [k] for k TLPs of the class issued at this edge
  logic                        next_valid_q            [CLASSES][2];
  logic [1:0]                  next_bank_q             [CLASSES][2];
  logic [2:0]                  next_lines_q            [CLASSES][2];
  logic                        next_discard_q          [CLASSES][2];
  logic                        next_ro_q               [CLASSES][2];
  logic [1:0]                  next_stamp_ok_q         [CLASSES][2];

  // decision state
  logic [SEQ_BITS-1:0]         issued_q                [CLASSES];
  logic [SEQ_BITS-1:0]         issued_plus             [CLASSES][AHEAD];
  logic [SEQ_BITS-1:0]         count_ahead_q           [BANKS][CLASSES][AHEAD];
  logic [CLASSES-1:0]          win_q;
  logic [CLASSES-1:0]          win_qq;
  logic [CLASSES-1:0]          turn_q;
  logic [1:0]                  bus_busy_q;
  logic                        bus_free;

  logic                        pass_enable;
  logic                        pass_enable_high_unused;

  logic [CLASSES-1:0]          head_valid_now;
  logic [1:0]                  head_bank_now           [CLASSES];
  logic [2:0]                  head_lines_now          [CLASSES];
  logic [CLASSES-1:0]          head_discard_now;
  logic [CLASSES-1:0]          stamp_ok;
  logic [CLASSES-1:0]          posted_ok;
  logic [CLASSES-1:0]          ready;
  logic                        ro_waiting;

  logic [CLASSES-1:0]          eligible;
  logic [CLASSES-1:0]          win;
  logic                        grant_any;
  logic [BANKS-1:0]            grant_bank;
  logic [1:0]                  grant_bank_index;
  logic [2:0]                  grant_lines;
  logic                        grant_discard;
  logic [SEQ_BITS-1:0]         issued_next             [CLASSES];

  // borrow of a minus b over nine bits, in groups of three to keep it shallow
  function automatic logic below(input logic [8:0] a, input logic [8:0] b);
    logic [2:0] less;
    logic [2:0] same;
    for (int g = 0; g < 3; g++) begin
      less[g] = a[3*g +: 3] < b[3*g +: 3];
      same[g] = a[3*g +: 3] == b[3*g +: 3];
    end
    below = less[2] | (same[2] & less[1]) | (same[2] & same[1] & less[0]);
  endfunction

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Summary registers
  // ---------------------------------------------------------------------------
  // The compares are made as the head buses arrive, against each bank's own
  // copies of the issued counts plus 0 to 3, so that only single bits travel
  // to the centre. A stamp is reached when the top bit of the count
  // minus the stamp is clear, which is the top bits' XOR and the borrow of
  // the lower nine.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 2; i < ENTRIES; i++) begin
        stamp_low[b][i] = head_stamp[b][STAMP_BITS*i +: STAMP_BITS-1];
        for (int k = 0; k < AHEAD; k++) begin
          stamp_behind[b][i][k] = below(count_ahead_q[b][CLASS_P][k][STAMP_BITS-2:0], stamp_low[b][i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int b = 0; b < BANKS; b++) begin
        sum_valid_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        sum_valid_q[b] <= head_valid[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      sum_discard_q[b] <= head_discard[b];
      sum_ordered_q[b] <= head_ordered[b][ENTRIES-1:2];
      sum_ro_q[b]      <= head_ro[b][ENTRIES-1:4];
      for (int i = 0; i < ENTRIES; i++) begin
        sum_lines_q[b][i] <= head_lines[b][3*i +: 3];
        for (int k = 0; k < AHEAD; k++) begin
          sum_match_q[b][i][k] <= head_seq[b][SEQ_BITS*i +: SEQ_BITS] == count_ahead_q[b][i/2][k];
        end
      end
      for (int i = 2; i < ENTRIES; i++) begin
        for (int k = 0; k < AHEAD; k++) begin
          sum_stamp_ok_q[b][i][k] <= ~(count_ahead_q[b][CLASS_P][k][STAMP_BITS-1]
                                       ^ head_stamp[b][STAMP_BITS*i + STAMP_BITS-1]
                                       ^ stamp_behind[b][i][k]);
        end
      end
    end
  end

  always_comb begin
    unused_summary = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      unused_summary = unused_summary ^ (^head_ordered[b][1:0]) ^ (^head_ro[b][3:0]) ^ (^head_stamp[b][19:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Next TLP of each class
  // ---------------------------------------------------------------------------
  // The summary registers sit by their banks, at both ends of the strip, so
  // the eight entries of a class are merged here in a cycle of their own. The
  // compares left out the decisions of the last two edges, so the offset adds
  // them. The record for k holds the entry whose sequence number is the count
  // after those edges plus k, and the decision picks k by whether the class
  // issued at this edge. Its stamp flag is kept for the posted count after
  // those edges plus 0 and 1 in the same way.
  //
  // Matching by sequence number, not by position, skips an entry whose pop
  // has not reached the summary yet: its number is already below the count.
  // After two pops of one bank and class in flight neither entry matches,
  // and the class waits for the refresh.
  for (genvar c = 0; c < CLASSES; c++) begin : g_next
    logic             found      [AHEAD];
    logic [1:0]       bank_index [AHEAD];
    logic [2:0]       lines      [AHEAD];
    logic             discard    [AHEAD];
    logic             ro         [AHEAD];
    logic [AHEAD-1:0] order_ok   [AHEAD];

    // Entries merged per offset first, so that only the last mux waits for
    // the decision at the centre
    for (genvar o = 0; o < AHEAD; o++) begin : g_offset
      logic [1:0] entry_hit [BANKS];
      logic [7:0] hits;

      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        for (genvar e = 0; e < 2; e++) begin : g_entry
          assign entry_hit[b][e] = sum_valid_q[b][2*c+e] & sum_match_q[b][2*c+e][o];
          assign hits[2*b+e]     = entry_hit[b][e];
        end
      end

      always_comb begin
        found[o]      = |hits;
        bank_index[o] = '0;
        lines[o]      = '0;
        discard[o]    = 1'b0;
        ro[o]         = 1'b0;
        order_ok[o]   = '0;
        for (int b = 0; b < BANKS; b++) begin
          for (int e = 0; e < 2; e++) begin
            bank_index[o] = bank_index[o] | (entry_hit[b][e] ? 2'(b) : 2'd0);
            lines[o]      = lines[o] | (entry_hit[b][e] ? sum_lines_q[b][2*c+e] : 3'd0);
            discard[o]    = discard[o] | (entry_hit[b][e] & sum_discard_q[b][2*c+e]);
          end
        end
        if (c == CLASS_CPL) begin
          for (int b = 0; b < BANKS; b++) begin
            for (int e = 0; e < 2; e++) begin
              ro[o] = ro[o] | (entry_hit[b][e] & sum_ro_q[b][2*c+e]);
            end
          end
        end
        if (c == CLASS_P) begin
          order_ok[o] = '1;
        end else begin
          for (int b = 0; b < BANKS; b++) begin
            for (int e = 0; e < 2; e++) begin
              order_ok[o] = order_ok[o]
                          | ({AHEAD{entry_hit[b][e] & sum_ordered_q[b][2*c+e]}})
                          | ({AHEAD{entry_hit[b][e]}} & sum_stamp_ok_q[b][2*c+e]);
            end
          end
        end
      end

      // Sequence numbers are unique within a class over the queued entries
      one_entry_per_class: assert property (@(posedge clk)
        disable iff (reset_q !== 1'b0 || pin_rst_n !== 1'b1) (hits & (hits - 8'd1)) == '0);
    end

    for (genvar k = 0; k < 2; k++) begin : g_ahead
      logic [1:0] offset;
      logic [1:0] posted_offset;

      assign offset        = 2'(win_qq[c]) + 2'(win_q[c]) + 2'(k);
      assign posted_offset = 2'(win_qq[CLASS_P]) + 2'(win_q[CLASS_P]);

      always_ff @(posedge clk) begin
        if (reset_q) begin
          next_valid_q[c][k] <= 1'b0;
        end else begin
          next_valid_q[c][k] <= found[offset];
        end
      end

      always_ff @(posedge clk) begin
        next_bank_q[c][k]     <= bank_index[offset];
        next_lines_q[c][k]    <= lines[offset];
        next_discard_q[c][k]  <= discard[offset];
        next_ro_q[c][k]       <= ro[offset];
        next_stamp_ok_q[c][k] <= {order_ok[offset][posted_offset + 2'd1], order_ok[offset][posted_offset]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Respin change 1 cells
  // ---------------------------------------------------------------------------
  // The relaxed-ordering pass is tied off through a kept cell. The respin
  // moves the connection to the kept tie-high beside it.
  rxtl_keep_tie_lo u_pass_enable (
    .y (pass_enable)
  );

  rxtl_keep_tie_hi u_pass_enable_respin (
    .y (pass_enable_high_unused)
  );

  assign bus_free = bus_busy_q == 2'd0;

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  // Only the next TLP of each class can issue, so the decision runs over
  // three records. A posted issue at this edge moves the stamp flag.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic       k;
      logic [7:0] lines_table;

      k = win_q[c];
      head_valid_now[c]   = next_valid_q[c][k];
      head_bank_now[c]    = next_bank_q[c][k];
      head_lines_now[c]   = next_lines_q[c][k];
      head_discard_now[c] = next_discard_q[c][k];
      stamp_ok[c]         = next_stamp_ok_q[c][k][win_q[CLASS_P]];

      // fabric line credits for 0 to 7 lines
      lines_table = {3'b000, fabric_lines_ok[c], 1'b1};

      ready[c] = head_valid_now[c]
               & ((head_lines_now[c] == 3'd0) | bus_free)
               & (head_discard_now[c] | (fabric_hdr_ok[c] & lines_table[head_lines_now[c]]));
    end
  end

  assign posted_ok[CLASS_P]  = stamp_ok[CLASS_P];
  assign posted_ok[CLASS_NP] = stamp_ok[CLASS_NP];

  rxtl_keep_ao21 u_posted_ok (
    .a1 (next_ro_q[CLASS_CPL][win_q[CLASS_CPL]]),
    .a2 (pass_enable),
    .b  (stamp_ok[CLASS_CPL]),
    .y  (posted_ok[CLASS_CPL])
  );

  assign ro_waiting = ready[CLASS_CPL] & next_ro_q[CLASS_CPL][win_q[CLASS_CPL]] & ~posted_ok[CLASS_CPL];
  assign eligible   = ready & posted_ok;

  // round robin among classes
  for (genvar c = 0; c < CLASSES; c++) begin : g_win
    localparam int NEXT  = (c + 1) % CLASSES;
    localparam int AFTER = (c + 2) % CLASSES;

    assign win[c] = eligible[c]
                  & ~(turn_q[NEXT] & (eligible[NEXT] | eligible[AFTER]))
                  & ~(turn_q[AFTER] & eligible[AFTER]);
  end

  assign grant_any = |win;

  always_comb begin
    grant_bank_index = '0;
    grant_lines      = '0;
    grant_discard    = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      grant_bank_index = grant_bank_index | (win[c] ? head_bank_now[c] : 2'd0);
      grant_lines      = grant_lines | (win[c] ? head_lines_now[c] : 3'd0);
      grant_discard    = grant_discard | (win[c] & head_discard_now[c]);
    end
    for (int b = 0; b < BANKS; b++) begin
      grant_bank[b] = grant_any & (grant_bank_index == 2'(b));
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      for (int k = 0; k < AHEAD; k++) begin
        issued_plus[c][k] = issued_q[c] + SEQ_BITS'(k);
      end
      issued_next[c] = win[c] ? issued_plus[c][1] : issued_q[c];
    end
  end

  // ---------------------------------------------------------------------------
  // Decision state
  // ---------------------------------------------------------------------------
  // Each bank compares against its own copies of the issued counts. The
  // copies are taken from the count registers, not from the decision, so
  // that the wire to the banks at the ends of the strip has its own cycle.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int c = 0; c < CLASSES; c++) begin
        issued_q[c] <= '0;
        for (int b = 0; b < BANKS; b++) begin
          for (int k = 0; k < AHEAD; k++) begin
            count_ahead_q[b][c][k] <= SEQ_BITS'(k);
          end
        end
      end
      win_q      <= '0;
      win_qq     <= '0;
      turn_q     <= 3'b001;
      bus_busy_q <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        issued_q[c] <= issued_next[c];
        for (int b = 0; b < BANKS; b++) begin
          for (int k = 0; k < AHEAD; k++) begin
            count_ahead_q[b][c][k] <= issued_plus[c][k];
          end
        end
      end
      win_q  <= win;
      win_qq <= win_q;
      if (grant_any) begin
        turn_q <= {win[1], win[0], win[2]};
      end
      if (grant_any && grant_lines != 3'd0) begin
        bus_busy_q <= 2'(grant_lines - 3'd1);
      end else if (bus_busy_q != 2'd0) begin
        bus_busy_q <= bus_busy_q - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pop registers
  // ---------------------------------------------------------------------------
  // Every bank has its own copy of the posted count, taken before this edge's
  // decision. The banks sit at the ends of the strip, so the copies leave the
  // decision out of their cycle. The bank's ordered pointer lags by one more
  // edge for it, which the top's own stamp compare covers.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int b = 0; b < BANKS; b++) begin
        pop_valid[b]        <= 1'b0;
        pop_class[b]        <= '0;
        pop_posted_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        pop_valid[b]        <= grant_bank[b];
        pop_class[b]        <= {win[CLASS_CPL], win[CLASS_NP]};
        pop_posted_count[b] <= issued_q[CLASS_P];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue record and credit use
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      issue_valid   <= 1'b0;
      issue_bank    <= '0;
      issue_class   <= '0;
      issue_discard <= 1'b0;
      issue_lines   <= '0;
      used_hdr      <= '0;
      ro_held       <= 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        used_lines[c] <= '0;
      end
    end else begin
      issue_valid   <= grant_any;
      issue_bank    <= grant_bank_index;
      issue_class   <= {win[CLASS_CPL], win[CLASS_NP]};
      issue_discard <= grant_discard;
      issue_lines   <= grant_lines;
      used_hdr      <= win & {CLASSES{~grant_discard}};
      ro_held       <= ro_waiting;
      for (int c = 0; c < CLASSES; c++) begin
        used_lines[c] <= (win[c] & ~grant_discard) ? grant_lines : 3'd0;
      end
    end
  end

endmodule
