// ============================================================================
// rt_fc_return.sv : flow-control credit return to the transmit layer
// ============================================================================
module rt_fc_return
  import rxtl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,

  // TLP starts of the splitter
  input  logic [3:0]  beat_take_valid,
  input  logic [7:0]  beat_take_class,
  input  logic [3:0]  beat_take_stored,
  input  logic [7:0]  beat_take_bank,
  input  logic [11:0] beat_take_lines,
  input  logic [35:0] beat_take_dcred,
  input  logic        beat_take_backlog,

  // pops of the issue unit
  input  logic        pop_valid,
  input  logic [1:0]  pop_bank,
  input  logic [1:0]  pop_class,
  input  logic [2:0]  pop_lines,

  output logic [11:0] txl_fc_ph,
  output logic [15:0] txl_fc_pd,
  output logic [11:0] txl_fc_nph,
  output logic [15:0] txl_fc_npd,
  output logic [11:0] txl_fc_cplh,
  output logic [15:0] txl_fc_cpld
);

  // ---------------------------------------------------------------------------
  // Grant rule
  // ---------------------------------------------------------------------------
  // Per class, H header and D data credits (16 bytes) are outstanding, that
  // is granted and not yet seen at the splitter. Every TLP among them takes
  // one header credit, and a TLP with data takes at least one data credit.
  // A TLP with d data credits fills ceil(d/8) lines, and ceil(d/8) <= d/8 + 1.
  // Summed over the n data TLPs that the outstanding credits can still bring:
  //
  //   lines <= D/8 + n,   n <= H (one header each),   n <= D (one credit each)
  //   lines <= ceil(D/8) + min(H, D)
  //
  // Any of them may land in any bank, so the bound must fit the smallest free
  // space of the class over the four banks, and H the smallest number of free
  // header slots.
  //
  // H is also held to a fixed cap per class, so that at most 19 TLP starts
  // are in flight towards the beat queue. A data step must leave room for
  // the lines of a full header allowance, ceil(D/8) + min(cap, D), so that
  // header-only TLPs can never turn header credit into data credit.
  //
  // No header credit is granted while the beat queue has a backlog. The
  // gate acts three cycles after the hold that starts the backlog, before
  // a TLP taken in that hold can lower H, so the TLP starts that reach the
  // walk until the backlog is gone are those outstanding at the hold.

  localparam int H_BITS  = 7;
  localparam int D_BITS  = 11;
  localparam int FH_BITS = 6;
  localparam int FL_BITS = 7;
  localparam int N_BITS  = 12;

  localparam int HDR_REGION  [CLASSES] = '{HDR_REGION_P, HDR_REGION_NP, HDR_REGION_CPL};
  localparam int HDR_CAP     [CLASSES] = '{9, 5, 5};
  localparam int LINE_REGION [CLASSES] = '{LINE_REGION_P, LINE_REGION_NP, LINE_REGION_CPL};

  logic               reset_q;
  logic               backlog_q;

  logic [3:0]         take_valid_q;
  logic [1:0]         take_class_q  [4];
  logic [3:0]         take_stored_q;
  logic [1:0]         take_bank_q   [4];
  logic [2:0]         take_lines_q  [4];
  logic [8:0]         take_dcred_q  [4];
  logic               pop_valid_q;
  logic [1:0]         pop_bank_q;
  logic [1:0]         pop_class_q;
  logic [2:0]         pop_lines_q;

  logic [2:0]         recv_hdr      [CLASSES];
  logic [9:0]         recv_pair     [CLASSES][2];
  logic [2:0]         recv_hdr_early_q [CLASSES];
  logic [9:0]         recv_pair_q   [CLASSES][2];
  logic [2:0]         used_slots    [BANKS][CLASSES];
  logic [4:0]         used_lines    [BANKS][CLASSES];
  logic [2:0]         recv_hdr_q    [CLASSES];
  logic [10:0]        recv_data_q   [CLASSES];
  logic [2:0]         used_slots_q  [BANKS][CLASSES];
  logic [4:0]         used_lines_q  [BANKS][CLASSES];
  logic               freed_q       [BANKS][CLASSES];
  logic [2:0]         freed_lines_q [BANKS][CLASSES];

  logic [FH_BITS-1:0] free_slots_q  [BANKS][CLASSES];
  logic [FL_BITS-1:0] free_lines_q  [BANKS][CLASSES];
  logic [H_BITS-1:0]  hdr_out_q     [CLASSES];
  logic [D_BITS-1:0]  data_out_q    [CLASSES];
  logic [D_BITS-1:0]  data_round_q  [CLASSES];

  logic [CLASSES-1:0] grant_hdr;
  logic [CLASSES-1:0] grant_data;
  logic [CLASSES-1:0] grant_hdr_q;
  logic [CLASSES-1:0] grant_data_q;
  logic [H_BITS-1:0]  hdr_kept  [CLASSES];
  logic [D_BITS-1:0]  data_kept [CLASSES];
  logic [D_BITS-1:0]  round_kept [CLASSES];
  logic [3:0]         room_q     [CLASSES];
  logic [3:0]         fit_hdr_q  [CLASSES];
  logic [3:0]         fit_data_q [CLASSES];
  logic [3:0]         cap        [CLASSES];
  logic [11:0]        granted_hdr_q  [CLASSES];
  logic [12:0]        granted_steps_q [CLASSES];

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      take_valid_q <= '0;
      backlog_q    <= 1'b0;
      pop_valid_q  <= 1'b0;
    end else begin
      take_valid_q <= beat_take_valid;
      backlog_q    <= beat_take_backlog;
      pop_valid_q  <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    take_stored_q <= beat_take_stored;
    for (int k = 0; k < 4; k++) begin
      take_class_q[k] <= beat_take_class[2*k +: 2];
      take_bank_q[k]  <= beat_take_bank[2*k +: 2];
      take_lines_q[k] <= beat_take_lines[3*k +: 3];
      take_dcred_q[k] <= beat_take_dcred[9*k +: 9];
    end
    pop_bank_q  <= pop_bank;
    pop_class_q <= pop_class;
    pop_lines_q <= pop_lines;
  end

  // ---------------------------------------------------------------------------
  // Received credits and used space
  // ---------------------------------------------------------------------------
  // The data credits are summed in two steps, pairs first. Received credits
  // thus lower H and D a cycle after the split takes the bank space, which
  // only makes the grant checks stricter for that cycle.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      recv_hdr[c] = '0;
      for (int p = 0; p < 2; p++) begin
        recv_pair[c][p] = '0;
      end
      for (int k = 0; k < 4; k++) begin
        if (take_valid_q[k] && take_class_q[k] == 2'(c)) begin
          recv_hdr[c]       = recv_hdr[c] + 3'd1;
          recv_pair[c][k/2] = recv_pair[c][k/2] + 10'(take_dcred_q[k]);
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        used_slots[b][c] = '0;
        used_lines[b][c] = '0;
        for (int k = 0; k < 4; k++) begin
          if (take_valid_q[k] && take_stored_q[k] && take_class_q[k] == 2'(c) && take_bank_q[k] == 2'(b)) begin
            used_slots[b][c] = used_slots[b][c] + 3'd1;
            used_lines[b][c] = used_lines[b][c] + 5'(take_lines_q[k]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int c = 0; c < CLASSES; c++) begin
        recv_hdr_early_q[c] <= '0;
        recv_pair_q[c][0]   <= '0;
        recv_pair_q[c][1]   <= '0;
        recv_hdr_q[c]       <= '0;
        recv_data_q[c]      <= '0;
        for (int b = 0; b < BANKS; b++) begin
          used_slots_q[b][c]  <= '0;
          used_lines_q[b][c]  <= '0;
          freed_q[b][c]       <= 1'b0;
          freed_lines_q[b][c] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        recv_hdr_early_q[c] <= recv_hdr[c];
        recv_pair_q[c][0]   <= recv_pair[c][0];
        recv_pair_q[c][1]   <= recv_pair[c][1];
        recv_hdr_q[c]       <= recv_hdr_early_q[c];
        recv_data_q[c]      <= {1'b0, recv_pair_q[c][0]} + {1'b0, recv_pair_q[c][1]};
        for (int b = 0; b < BANKS; b++) begin
          used_slots_q[b][c]  <= used_slots[b][c];
          used_lines_q[b][c]  <= used_lines[b][c];
          freed_q[b][c]       <= pop_valid_q && pop_bank_q == 2'(b) && pop_class_q == 2'(c);
          freed_lines_q[b][c] <= (pop_valid_q && pop_bank_q == 2'(b) && pop_class_q == 2'(c)) ? pop_lines_q : 3'd0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free space per bank and class
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < CLASSES; c++) begin
          free_slots_q[b][c] <= FH_BITS'(HDR_REGION[c]);
          free_lines_q[b][c] <= FL_BITS'(LINE_REGION[c]);
        end
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < CLASSES; c++) begin
          free_slots_q[b][c] <= free_slots_q[b][c] + FH_BITS'(freed_q[b][c]) - FH_BITS'(used_slots_q[b][c]);
          free_lines_q[b][c] <= free_lines_q[b][c] + FL_BITS'(freed_lines_q[b][c]) - FL_BITS'(used_lines_q[b][c]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant checks, one cycle ahead
  // ---------------------------------------------------------------------------
  // The checks are taken from the registered state and registered, for each
  // grant that the decision after it may not see yet in that state. Credits
  // received, space taken and space freed in between are left out, which
  // only makes the checks stricter: a split TLP lowers the bound by at least
  // the lines it takes. A bound min(a, b) + L <= F is checked as
  // (a + L <= F) | (b + L <= F), so that no compare waits for the minimum.
  for (genvar c = 0; c < CLASSES; c++) begin : g_check
    logic [N_BITS-1:0]  lines_now;
    logic [N_BITS-1:0]  hdr_now;
    logic [N_BITS-1:0]  data_now;
    logic [N_BITS-1:0]  hdr_sum     [3];
    logic [N_BITS-1:0]  data_sum    [3];
    logic [N_BITS-1:0]  reserve_sum [2];
    logic [FH_BITS-1:0] slots_min;
    logic [FL_BITS-1:0] lines_min;
    logic [N_BITS-1:0]  slots_bound;
    logic [N_BITS-1:0]  lines_bound;
    logic [2:0]         hdr_fit;
    logic [2:0]         data_fit;
    logic [1:0]         reserve_fit;
    logic [1:0]         slots_fit;
    logic [1:0]         hdr_cap_fit;
    logic [1:0]         room;

    // lines of the data credits, rounded up
    assign lines_now = N_BITS'(data_round_q[c][D_BITS-1:3]);
    assign hdr_now   = N_BITS'(hdr_out_q[c]);
    assign data_now  = N_BITS'(data_out_q[c]);

    // smallest free space over the banks
    always_comb begin
      slots_min = free_slots_q[0][c];
      lines_min = free_lines_q[0][c];
      for (int b = 1; b < BANKS; b++) begin
        if (free_slots_q[b][c] < slots_min) begin
          slots_min = free_slots_q[b][c];
        end
        if (free_lines_q[b][c] < lines_min) begin
          lines_min = free_lines_q[b][c];
        end
      end
    end

    assign slots_bound = N_BITS'(slots_min);
    assign lines_bound = N_BITS'(lines_min);

    // ceil(D/8) + H + 1 + j, ceil(D/8) + D + 9m and ceil(D/8) + 1 + s + cap
    // (a data step adds one line and 8 credits)
    for (genvar j = 0; j < 3; j++) begin : g_hdr_sum
      assign hdr_sum[j] = lines_now + hdr_now + N_BITS'(1 + j);
      assign hdr_fit[j] = hdr_sum[j] <= lines_bound;
    end

    for (genvar m = 0; m < 3; m++) begin : g_data_sum
      assign data_sum[m] = lines_now + data_now + N_BITS'(9 * m);
      assign data_fit[m] = data_sum[m] <= lines_bound;
    end

    for (genvar s = 0; s < 2; s++) begin : g_reserve_sum
      assign reserve_sum[s] = lines_now + N_BITS'(1 + s + HDR_CAP[c]);
      assign reserve_fit[s] = reserve_sum[s] <= lines_bound;
    end

    for (genvar k = 0; k < 2; k++) begin : g_room
      assign slots_fit[k]   = hdr_now + N_BITS'(1 + k) <= slots_bound;
      assign hdr_cap_fit[k] = hdr_now + N_BITS'(1 + k) <= N_BITS'(HDR_CAP[c]);
      assign room[k]        = slots_fit[k] & hdr_cap_fit[k];
    end

    // Non-posted data credits are held to about one step outstanding. A
    // step waits until fewer than 2 are left, the credits of the largest
    // non-posted payload, so a partner that holds 1 can always send it.
    if (c == CLASS_NP) begin : g_data_cap
      logic data_short_q;

      always_ff @(posedge clk) begin
        if (reset_q) begin
          data_short_q <= 1'b0;
        end else begin
          data_short_q <= data_out_q[c] < D_BITS'(2);
        end
      end

      for (genvar v = 0; v < 4; v++) begin : g_variant
        assign cap[c][v] = data_short_q & (v % 2 == 0);
      end
    end else begin : g_no_cap
      assign cap[c] = 4'b1111;
    end

    // variant v = {header, data step} granted in the cycle just before
    always_ff @(posedge clk) begin
      if (reset_q) begin
        room_q[c]     <= '0;
        fit_hdr_q[c]  <= '0;
        fit_data_q[c] <= '0;
      end else begin
        for (int v = 0; v < 4; v++) begin
          room_q[c][v]     <= room[v/2];
          fit_hdr_q[c][v]  <= hdr_fit[v/2 + v%2] | data_fit[v%2];
          fit_data_q[c][v] <= reserve_fit[v%2] | data_fit[1 + v%2];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant decision
  // ---------------------------------------------------------------------------
  // A header credit when the beat queue has no backlog and H+1 fits the cap,
  // the slots and the line bound. A data step when the bound holds with D+8
  // and the full cap, whatever the header grant of the same cycle.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [1:0] variant;

      variant       = {grant_hdr_q[c], grant_data_q[c]};
      grant_hdr[c]  = ~backlog_q & room_q[c][variant] & fit_hdr_q[c][variant];
      grant_data[c] = cap[c][variant] & fit_data_q[c][variant];
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding and granted credits
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      hdr_kept[c]   = hdr_out_q[c] - H_BITS'(recv_hdr_q[c]);
      data_kept[c]  = data_out_q[c] - D_BITS'(recv_data_q[c]);
      round_kept[c] = data_round_q[c] - D_BITS'(recv_data_q[c]);
    end
  end

  // D+7 is kept beside D, so that ceil(D/8) needs no adder. The cumulative
  // limits follow the grant one cycle later, data limits counted in steps.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int c = 0; c < CLASSES; c++) begin
        hdr_out_q[c]      <= '0;
        data_out_q[c]     <= '0;
        data_round_q[c]   <= D_BITS'(7);
        grant_hdr_q[c]    <= 1'b0;
        grant_data_q[c]   <= 1'b0;
        granted_hdr_q[c]  <= '0;
        granted_steps_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        hdr_out_q[c]      <= grant_hdr[c]  ? hdr_kept[c] + H_BITS'(1) : hdr_kept[c];
        data_out_q[c]     <= grant_data[c] ? data_kept[c] + D_BITS'(8) : data_kept[c];
        data_round_q[c]   <= grant_data[c] ? round_kept[c] + D_BITS'(8) : round_kept[c];
        grant_hdr_q[c]    <= grant_hdr[c];
        grant_data_q[c]   <= grant_data[c];
        granted_hdr_q[c]  <= granted_hdr_q[c] + 12'(grant_hdr_q[c]);
        granted_steps_q[c] <= granted_steps_q[c] + 13'(grant_data_q[c]);
      end
    end
  end

  assign txl_fc_ph   = granted_hdr_q[CLASS_P];
  assign txl_fc_pd   = {granted_steps_q[CLASS_P], 3'b000};
  assign txl_fc_nph  = granted_hdr_q[CLASS_NP];
  assign txl_fc_npd  = {granted_steps_q[CLASS_NP], 3'b000};
  assign txl_fc_cplh = granted_hdr_q[CLASS_CPL];
  assign txl_fc_cpld = {granted_steps_q[CLASS_CPL], 3'b000};

  // ---------------------------------------------------------------------------
  // Link partner and bank bounds
  // ---------------------------------------------------------------------------
  // The checks also wait for the rst_n pin, because reset_q itself starts at
  // a random value after power-up and may read 0 before reset has arrived.
  for (genvar c = 0; c < CLASSES; c++) begin : g_bounds
    received_within_grant: assert property (@(posedge clk) disable iff (reset_q !== 1'b0 || pin_rst_n !== 1'b1)
      (H_BITS'(recv_hdr_q[c]) <= hdr_out_q[c]) && (D_BITS'(recv_data_q[c]) <= data_out_q[c]));
    header_within_cap: assert property (@(posedge clk) disable iff (reset_q !== 1'b0 || pin_rst_n !== 1'b1)
      hdr_out_q[c] <= H_BITS'(HDR_CAP[c]));
    header_held_in_backlog: assert property (@(posedge clk) disable iff (reset_q !== 1'b0 || pin_rst_n !== 1'b1)
      backlog_q |-> !grant_hdr[c]);
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      space_never_negative: assert property (@(posedge clk) disable iff (reset_q !== 1'b0 || pin_rst_n !== 1'b1)
        (FH_BITS'(used_slots_q[b][c]) <= free_slots_q[b][c]) && (FL_BITS'(used_lines_q[b][c]) <= free_lines_q[b][c]));
    end
  end

endmodule
