// ============================================================================
// rt_issue.sv : issue decision over the twelve bank heads
// ============================================================================
module rt_issue
  import rxtl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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

  localparam int HEADS   = BANKS * CLASSES;
  localparam int ENTRIES = 2 * CLASSES;
  localparam int HISTORY = 4;

  logic                        reset_q;

  logic [ENTRIES-1:0]          sum_valid_q             [BANKS];
  logic [ENTRIES-1:0]          sum_discard_q           [BANKS];
  logic [ENTRIES-1:2]          sum_ordered_q           [BANKS];
  logic [ENTRIES-1:4]          sum_ro_q                [BANKS];
  logic [ENTRIES-1:0]          sum_match_q             [BANKS];
  logic [ENTRIES-1:0]          sum_match_next_q        [BANKS];
  logic [ENTRIES-1:2]          sum_stamp_ok_q          [BANKS];
  logic [ENTRIES-1:2]          sum_stamp_ok_next_q     [BANKS];
  logic [2:0]                  sum_lines_q             [BANKS][ENTRIES];
  logic [STAMP_BITS-1:0]       stamp_distance          [BANKS][2:ENTRIES-1];
  logic [STAMP_BITS-1:0]       stamp_distance_next     [BANKS][2:ENTRIES-1];
  logic                        unused_summary;

  logic [HEADS-1:0]            history_q               [HISTORY];
  logic [SEQ_BITS-1:0]         issued_q                [CLASSES];
  logic [SEQ_BITS-1:0]         issued_copy_q           [BANKS][CLASSES];
  logic [SEQ_BITS-1:0]         issued_plus_q           [BANKS][CLASSES];
  logic [CLASSES-1:0]          win_q;
  logic [CLASSES-1:0]          turn_q;
  logic [1:0]                  bus_busy_q;
  logic                        bus_free;

  logic                        pass_enable;
  logic                        pass_enable_high_unused;

  logic [HEADS-1:0]            candidate;
  logic [HEADS-1:0]            ro_waiting;
  logic [HEADS-1:0]            head_is_discard;
  logic [2:0]                  head_line_count         [HEADS];

  logic [CLASSES-1:0]          eligible;
  logic [CLASSES-1:0]          win;
  logic [HEADS-1:0]            grant;
  logic                        grant_any;
  logic [BANKS-1:0]            grant_bank;
  logic [2:0]                  grant_lines;
  logic                        grant_discard;
  logic [SEQ_BITS-1:0]         issued_next             [CLASSES];
  logic [SEQ_BITS-1:0]         issued_plus_next        [CLASSES];

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Summary registers
  // ---------------------------------------------------------------------------
  // A pop registered at edge t shows here from edge t+4. Posted entries carry
  // no ordered bit or stamp, and only completions carry RO.
  //
  // The sequence and stamp compares are made on the way in, against the
  // issued counts before the edge, so that the decision starts from single
  // bits. Each is made with the count and with the count plus one, and the
  // decision picks by whether the class was issued at that edge.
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
        sum_lines_q[b][i]      <= head_lines[b][3*i +: 3];
        sum_match_q[b][i]      <= head_seq[b][SEQ_BITS*i +: SEQ_BITS] == issued_copy_q[b][i/2];
        sum_match_next_q[b][i] <= head_seq[b][SEQ_BITS*i +: SEQ_BITS] == issued_plus_q[b][i/2];
      end
      for (int i = 2; i < ENTRIES; i++) begin
        sum_stamp_ok_q[b][i]      <= ~stamp_distance[b][i][STAMP_BITS-1];
        sum_stamp_ok_next_q[b][i] <= ~stamp_distance_next[b][i][STAMP_BITS-1];
      end
    end
  end

  // ordered once the posted issued count has reached the stamp
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 2; i < ENTRIES; i++) begin
        stamp_distance[b][i]      = issued_copy_q[b][CLASS_P] - head_stamp[b][STAMP_BITS*i +: STAMP_BITS];
        stamp_distance_next[b][i] = issued_plus_q[b][CLASS_P] - head_stamp[b][STAMP_BITS*i +: STAMP_BITS];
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
  // Heads
  // ---------------------------------------------------------------------------
  // Pops not yet seen in the summary are counted in the history. With one
  // pending the successor is the head, with two the head is unknown.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      localparam int H = CLASSES * b + c;

      logic [HISTORY-1:0] pending;
      logic               none_pending;
      logic               one_pending;
      logic [1:0]         ready_entry;
      logic [1:0]         stamp_ok_entry;
      logic               ready;
      logic               stamp_ok;
      logic               posted_ok;

      // fabric line credits for 0 to 7 lines
      logic [7:0] lines_table;

      assign lines_table = {3'b000, fabric_lines_ok[c], 1'b1};

      for (genvar s = 0; s < HISTORY; s++) begin : g_history
        assign pending[s] = history_q[s][H];
      end

      // At most two pops are pending, so parity tells one from two.
      assign none_pending = ~|pending;
      assign one_pending  = ^pending;

      for (genvar e = 0; e < 2; e++) begin : g_entry
        localparam int I = 2 * c + e;

        logic match;
        logic bus_ok;
        logic lines_ok;
        logic credit_ok;

        assign match     = win_q[c] ? sum_match_next_q[b][I] : sum_match_q[b][I];
        assign bus_ok    = (sum_lines_q[b][I] == 3'd0) | bus_free;
        assign lines_ok  = lines_table[sum_lines_q[b][I]];
        assign credit_ok = sum_discard_q[b][I] | (fabric_hdr_ok[c] & lines_ok);

        assign ready_entry[e] = sum_valid_q[b][I] & match & bus_ok & credit_ok;

        if (c == CLASS_P) begin : g_posted
          assign stamp_ok_entry[e] = 1'b1;
        end else begin : g_stamped
          assign stamp_ok_entry[e] = sum_ordered_q[b][I]
                                   | (win_q[CLASS_P] ? sum_stamp_ok_next_q[b][I] : sum_stamp_ok_q[b][I]);
        end
      end

      assign ready    = (none_pending & ready_entry[0]) | (one_pending & ready_entry[1]);
      assign stamp_ok = one_pending ? stamp_ok_entry[1] : stamp_ok_entry[0];

      assign head_is_discard[H] = one_pending ? sum_discard_q[b][2*c+1] : sum_discard_q[b][2*c];
      assign head_line_count[H] = one_pending ? sum_lines_q[b][2*c+1] : sum_lines_q[b][2*c];

      if (c == CLASS_CPL) begin : g_completion
        logic ro;

        assign ro = one_pending ? sum_ro_q[b][2*c+1] : sum_ro_q[b][2*c];

        rxtl_keep_ao21 u_posted_ok (
          .a1 (ro),
          .a2 (pass_enable),
          .b  (stamp_ok),
          .y  (posted_ok)
        );

        assign ro_waiting[H] = ready & ro & ~posted_ok;
      end else begin : g_request
        assign posted_ok     = stamp_ok;
        assign ro_waiting[H] = 1'b0;
      end

      assign candidate[H] = ready & posted_ok;

      pending_at_most_two: assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
        !(pending[0] && pending[1] && pending[2]) && !(pending[0] && pending[1] && pending[3])
        && !(pending[0] && pending[2] && pending[3]) && !(pending[1] && pending[2] && pending[3]));
    end
  end

  // ---------------------------------------------------------------------------
  // Round robin among classes
  // ---------------------------------------------------------------------------
  // Within a class only the bank holding the next sequence number can be a
  // candidate, so the class choice alone picks the bank.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      eligible[c] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        eligible[c] = eligible[c] | candidate[CLASSES*b + c];
      end
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_win
    localparam int NEXT  = (c + 1) % CLASSES;
    localparam int AFTER = (c + 2) % CLASSES;

    assign win[c] = eligible[c]
                  & ~(turn_q[NEXT] & (eligible[NEXT] | eligible[AFTER]))
                  & ~(turn_q[AFTER] & eligible[AFTER]);
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CLASSES; c++) begin
        grant[CLASSES*b + c] = candidate[CLASSES*b + c] & win[c];
      end
      grant_bank[b] = |grant[CLASSES*b +: CLASSES];
    end
  end

  always_comb begin
    grant_lines   = '0;
    grant_discard = 1'b0;
    for (int h = 0; h < HEADS; h++) begin
      grant_lines   = grant_lines | (grant[h] ? head_line_count[h] : 3'd0);
      grant_discard = grant_discard | (grant[h] & head_is_discard[h]);
    end
  end

  assign grant_any = |win;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      issued_next[c]      = win[c] ? issued_q[c] + SEQ_BITS'(1) : issued_q[c];
      issued_plus_next[c] = win[c] ? issued_q[c] + SEQ_BITS'(2) : issued_q[c] + SEQ_BITS'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Decision state
  // ---------------------------------------------------------------------------
  // Each bank compares against its own copies of the issued counts, to keep
  // the load on the count registers low.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int s = 0; s < HISTORY; s++) begin
        history_q[s] <= '0;
      end
      for (int c = 0; c < CLASSES; c++) begin
        issued_q[c] <= '0;
        for (int b = 0; b < BANKS; b++) begin
          issued_copy_q[b][c] <= '0;
          issued_plus_q[b][c] <= SEQ_BITS'(1);
        end
      end
      win_q      <= '0;
      turn_q     <= 3'b001;
      bus_busy_q <= '0;
    end else begin
      history_q[0] <= grant;
      for (int s = 1; s < HISTORY; s++) begin
        history_q[s] <= history_q[s-1];
      end
      for (int c = 0; c < CLASSES; c++) begin
        issued_q[c] <= issued_next[c];
        for (int b = 0; b < BANKS; b++) begin
          issued_copy_q[b][c] <= issued_next[c];
          issued_plus_q[b][c] <= issued_plus_next[c];
        end
      end
      win_q <= win;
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
  // Every bank has its own copy of the posted count, so the broadcast does not
  // load the count register that the decision reads.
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
        pop_class[b]        <= {grant[CLASSES*b + CLASS_CPL], grant[CLASSES*b + CLASS_NP]};
        pop_posted_count[b] <= issued_next[CLASS_P];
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
      issue_bank    <= {grant_bank[3] | grant_bank[2], grant_bank[3] | grant_bank[1]};
      issue_class   <= {win[CLASS_CPL], win[CLASS_NP]};
      issue_discard <= grant_discard;
      issue_lines   <= grant_lines;
      used_hdr      <= win & {CLASSES{~grant_discard}};
      ro_held       <= |ro_waiting;
      for (int c = 0; c < CLASSES; c++) begin
        used_lines[c] <= (win[c] & ~grant_discard) ? grant_lines : 3'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision checks
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < CLASSES; c++) begin : g_check
    logic [BANKS-1:0] class_candidates;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign class_candidates[b] = candidate[CLASSES*b + c];
    end

    one_bank_per_class: assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
      (class_candidates & (class_candidates - BANKS'(1))) == '0);
  end

endmodule
