// ============================================================================
// rxtl_tb.sv
// Self-checking top-level testbench of RXTL
// ============================================================================

`timescale 1ns/1ps

module rxtl_tb;
  import rxtl_ref_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;
  real  clk_period = 0.952;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.952;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  localparam real HCLK_PERIOD = 2.5;

  // Offset start keeps hclk edges away from clk edges at first
  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  logic          mac_valid = 1'b0;
  logic          mac_first = 1'b0;
  logic [1023:0] mac_data  = '0;
  logic          txl_acknak_valid;
  logic          txl_acknak_nak;
  logic [9:0]    txl_acknak_seq;
  logic          txl_dlp_valid;
  logic [47:0]   txl_dlp_data;
  logic [11:0]   txl_fc_ph;
  logic [15:0]   txl_fc_pd;
  logic [11:0]   txl_fc_nph;
  logic [15:0]   txl_fc_npd;
  logic [11:0]   txl_fc_cplh;
  logic [15:0]   txl_fc_cpld;
  logic          txl_cpl_valid;
  logic [13:0]   txl_cpl_tag;
  logic          txl_cpl_last;
  logic [5:0]    txl_cpl_dcred;
  logic          fab_tlp_hdr_valid;
  logic [191:0]  fab_tlp_hdr;
  logic [1:0]    fab_tlp_class;
  logic          fab_tlp_data_valid;
  logic [1023:0] fab_tlp_data;
  logic          fab_tlp_data_last;
  logic [2:0]    fab_crd_hdr  = 3'b000;
  logic [2:0]    fab_crd_data = 3'b000;
  logic          ahb_hsel   = 1'b0;
  logic [11:0]   ahb_haddr  = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize  = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          ahb_irq;
  logic          scan_en   = 1'b0;
  logic          test_mode = 1'b0;
  logic [88:0]   scan_in   = '0;
  logic [88:0]   scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  rxtl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .mac_valid          (mac_valid),
    .mac_first          (mac_first),
    .mac_data           (mac_data),
    .txl_acknak_valid   (txl_acknak_valid),
    .txl_acknak_nak     (txl_acknak_nak),
    .txl_acknak_seq     (txl_acknak_seq),
    .txl_dlp_valid      (txl_dlp_valid),
    .txl_dlp_data       (txl_dlp_data),
    .txl_fc_ph          (txl_fc_ph),
    .txl_fc_pd          (txl_fc_pd),
    .txl_fc_nph         (txl_fc_nph),
    .txl_fc_npd         (txl_fc_npd),
    .txl_fc_cplh        (txl_fc_cplh),
    .txl_fc_cpld        (txl_fc_cpld),
    .txl_cpl_valid      (txl_cpl_valid),
    .txl_cpl_tag        (txl_cpl_tag),
    .txl_cpl_last       (txl_cpl_last),
    .txl_cpl_dcred      (txl_cpl_dcred),
    .fab_tlp_hdr_valid  (fab_tlp_hdr_valid),
    .fab_tlp_hdr        (fab_tlp_hdr),
    .fab_tlp_class      (fab_tlp_class),
    .fab_tlp_data_valid (fab_tlp_data_valid),
    .fab_tlp_data       (fab_tlp_data),
    .fab_tlp_data_last  (fab_tlp_data_last),
    .fab_crd_hdr        (fab_crd_hdr),
    .fab_crd_data       (fab_crd_data),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_irq            (ahb_irq),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Limits and register map
  // ==========================================================================

  localparam int     ACKNAK_LIMIT  = 8;
  localparam int     ELIGIBLE_LIMIT = 7;
  localparam int     COMMIT_MARGIN = 48;
  localparam int     CREDIT_LAG    = 8;
  localparam int     FC_LAG        = 8;
  localparam int     REPLAY_TIMEOUT = 64;
  localparam longint NEVER         = 64'h3fff_ffff_ffff_ffff;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CTRL      = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_IRQ_EN    = 12'h00C;
  localparam logic [11:0] REG_SNAPSHOT  = 12'h010;
  localparam logic [11:0] REG_CNT_BASE  = 12'h020;
  localparam logic [11:0] REG_SEQ       = 12'h040;

  localparam int CNT_CORRECTED = 0;
  localparam int CNT_CRC_FAIL  = 1;
  localparam int CNT_NAK       = 2;
  localparam int CNT_ACCEPTED  = 3;
  localparam int CNT_RO_HELD   = 4;
  localparam int CNT_TLP_P     = 5;
  localparam int CNT_TLP_NP    = 6;
  localparam int CNT_TLP_CPL   = 7;

  // Corruption kinds
  localparam int C_NONE       = 0;
  localparam int C_ONE        = 1;
  localparam int C_ALL3       = 2;
  localparam int C_UNC_EQUAL  = 3;
  localparam int C_CRC        = 4;
  localparam int C_MISCORRECT = 5;
  localparam int C_UNC_NOPOS  = 6;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle = 0;
  int     errors = 0;
  string  test_name = "";
  longint watchdog_cycles = 20000;

  receiver_c    receiver = new();
  transmitter_c partner  = new();

  // Reset windows in clk cycles
  longint reset_assert_cycle = 0;
  longint release_edge       = NEVER;

  // MAC driver
  typedef struct packed {
    logic          valid;
    logic          first;
    logic [1023:0] data;
  } beat_t;

  beat_t  beat_queue[$];

  localparam logic [2:0] OP_PAYLOAD  = 3'd0;
  localparam logic [2:0] OP_FILLER   = 3'd1;
  localparam logic [2:0] OP_NUMBERED = 3'd2;
  localparam logic [2:0] OP_IDLE     = 3'd3;
  localparam logic [2:0] OP_BEAT0    = 3'd4;
  localparam logic [2:0] OP_BEAT1    = 3'd5;
  localparam logic [2:0] OP_IMPLICIT = 3'd6;

  typedef struct packed {
    logic [2:0] op;
    logic [2:0] kind;
    logic       implicit_number;
    logic [1:0] flit_type;
    logic [9:0] seq;
  } mac_command_t;

  mac_command_t mac_commands[$];

  // The link rate leaves a cycle without a beat in every 21
  localparam int BEAT_RUN_LIMIT = 20;
  int     beat_run        = 0;
  int     rate_gaps       = 0;
  bit     auto_source     = 1'b0;
  bit     fill_mode       = 1'b0;
  int     implicit_percent = 0;
  int     filler_percent  = 0;
  int     corrupt_every   = C_NONE;
  int     corrupt_queue[$];
  bit     corrupt_after_span = 1'b0;
  bit     corrupt_pending = 1'b0;
  int     fillers_inside_span = 0;
  int     flits_sent      = 0;
  longint first_capture   = -1;

  // Partner TLPs waiting for credits, by class
  class_queues_c pending = new();
  int     rr_class = 0;
  int     consumed_hdr[3];
  int     consumed_data[3];
  int     fc_hdr_view[3];
  int     fc_data_view[3];
  int     fc_hdr_last[3];
  int     fc_hdr_steps[3];
  longint fc_hdr_step_edge[3];
  int     fc_data_last[3];
  int     fc_hist_hdr[3][16];
  int     fc_hist_data[3][16];
  int     fc_hist_cons_hdr[3][16];
  int     fc_hist_cons_data[3][16];
  int     tag_counter = 0;
  bit     ro_sent = 1'b0;

  // TLPs handed over in exactly the order sent, ahead of the class queues
  tlp_c   ordered_pending[$];
  int     tlps_handed = 0;
  int     tlps_split = 0;

  // Partner replay timer
  int     partner_acked = 1;
  longint replay_clock = 0;
  int     replay_timeouts = 0;

  // Junk beats while rst_n is low and up to E3
  bit     reset_noise = 1'b0;

  // Expectations
  typedef struct packed {
    logic        nak;
    logic [9:0]  seq;
    logic [63:0] capture;
  } acknak_t;

  acknak_t     ack_expect[$];
  logic [47:0] dlp_expect[$];
  class_queues_c exp_class = new();
  tlp_c        cpl_expect[$];
  int          ack_latency = -1;
  bit          auto_replay = 1'b1;

  // Scoreboard
  tlp_c   data_tlp = null;
  tlp_c   issue_tlp = null;
  tlp_c   split = null;
  int     data_line = 0;
  longint bus_free = 0;
  int     posted_done = 0;
  int     issued[3];
  int     occ_hdr[4][3];
  int     occ_lines[4][3];
  int     added_hdr[4][3];
  int     added_lines[4][3];
  int     added_hist_hdr[4][3][16];
  int     added_hist_lines[4][3][16];
  longint p_issue_time[int];
  int     line_count[4][3];
  tlp_c   split_by_tag[int];

  // Back-to-back starts of one bank
  longint recent_cycle[2];
  int     recent_bank[2];
  int     recent_class[2];
  int     recent_group[2];
  int     same_class_pairs = 0;
  int     same_group_triples = 0;
  longint last_issue_any = 0;

  // Pop-to-eligible check
  bit     eligible_check = 1'b1;
  longint last_issue[4][3];
  longint last_total_starts[4][3];
  longint last_class_starts[4][3];
  bit     last_valid[4][3];
  longint class_last_issue[3];
  longint total_starts = 0;
  longint class_starts[3];
  longint last_short_hdr[3];
  longint last_short_lines[3];
  int     eligible_checked = 0;

  // Fabric model
  int     fab_cap_hdr[3]   = '{64, 64, 64};
  int     fab_cap_lines[3] = '{128, 128, 128};
  bit     fab_hold[3]      = '{1'b0, 1'b0, 1'b0};
  bit     fab_hold_hdr[3]  = '{1'b0, 1'b0, 1'b0};
  int     fab_budget_hdr[3];
  int     fab_budget_lines[3];
  int     fab_random_hold = 0;
  int     sink_delay = 4;
  int     owed_hdr[3];
  int     owed_lines[3];
  int     granted_hdr[3];
  int     granted_lines[3];
  int     granted_hdr_prev[3];
  int     granted_lines_prev[3];
  int     granted_hist_hdr[3][16];
  int     granted_hist_lines[3][16];
  int     used_hdr[3];
  int     used_lines[3];

  typedef struct packed {
    logic [63:0] when;
    logic [1:0]  cls;
    logic [3:0]  lines;
  } sink_t;

  sink_t  sink_queue[$];

  // Status bits the registers must and may show
  logic [15:0] status_must = '0;
  logic [15:0] status_may  = '0;
  int          counter_base[8];

  // Figures
  bit     measure_in = 1'b0;
  longint in_first = -1;
  longint in_last  = -1;
  int     in_accepted = 0;
  int     in_gap_base = 0;
  int     in_gaps     = 0;
  longint in_tlp_bytes = 0;
  bit     measure_out = 1'b0;
  longint out_first = -1;
  longint out_last  = -1;
  longint out_bytes = 0;
  longint out_starts = 0;
  longint out_first_start = -1;
  longint out_last_start = -1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: [%s] %s (cycle %0d, %0t)", test_name, message, cycle, $time);
  endfunction

  function automatic longint max_long(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // ==========================================================================
  // Clearing on rst_n
  // ==========================================================================

  function automatic void clear_clk_side();
    reset_assert_cycle = cycle;
    release_edge = NEVER;
    receiver.reset();
    partner.reset();
    beat_queue.delete();
    mac_commands.delete();
    corrupt_queue.delete();
    corrupt_pending = 1'b0;
    ack_expect.delete();
    dlp_expect.delete();
    cpl_expect.delete();
    ordered_pending.delete();
    split_by_tag.delete();
    tlps_handed = 0;
    tlps_split = 0;
    partner_acked = 1;
    replay_clock = cycle;
    for (int i = 0; i < 2; i++)
      recent_cycle[i] = -NEVER;
    data_tlp = null;
    data_line = 0;
    bus_free = 0;
    posted_done = 0;
    p_issue_time.delete();
    sink_queue.delete();
    total_starts = 0;
    for (int c = 0; c < 3; c++) begin
      pending.clear(c);
      exp_class.clear(c);
      consumed_hdr[c] = 0;
      consumed_data[c] = 0;
      fc_hdr_view[c] = 0;
      fc_data_view[c] = 0;
      fc_hdr_last[c] = 0;
      fc_data_last[c] = 0;
      issued[c] = 0;
      owed_hdr[c] = fab_cap_hdr[c];
      owed_lines[c] = fab_cap_lines[c];
      granted_hdr[c] = 0;
      granted_lines[c] = 0;
      granted_hdr_prev[c] = 0;
      granted_lines_prev[c] = 0;
      used_hdr[c] = 0;
      used_lines[c] = 0;
      fab_budget_hdr[c] = 0;
      fab_budget_lines[c] = 0;
      class_last_issue[c] = -NEVER;
      class_starts[c] = 0;
      last_short_hdr[c] = 0;
      last_short_lines[c] = 0;
      for (int i = 0; i < 16; i++) begin
        granted_hist_hdr[c][i] = 0;
        granted_hist_lines[c][i] = 0;
        fc_hist_hdr[c][i] = 0;
        fc_hist_data[c][i] = 0;
        fc_hist_cons_hdr[c][i] = 0;
        fc_hist_cons_data[c][i] = 0;
      end
      for (int b = 0; b < 4; b++) begin
        occ_hdr[b][c] = 0;
        occ_lines[b][c] = 0;
        added_hdr[b][c] = 0;
        added_lines[b][c] = 0;
        line_count[b][c] = 0;
        for (int i = 0; i < 16; i++) begin
          added_hist_hdr[b][c][i] = 0;
          added_hist_lines[b][c][i] = 0;
        end
        last_valid[b][c] = 1'b0;
      end
    end
    for (int i = 0; i < 8; i++)
      counter_base[i] = 0;
    status_must = '0;
    status_may = '0;
    ro_sent = 1'b0;
    measure_in = 1'b0;
    measure_out = 1'b0;
  endfunction

  // ==========================================================================
  // Per-cycle work on clk: monitors, then fabric, then MAC
  // ==========================================================================

  always @(posedge clk) begin
    monitor_outputs();
    drive_fabric();
    drive_mac();
    watch_replay();
    watch_drain();
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: [%s] watchdog at cycle %0d", test_name, cycle);
      $finish;
    end
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // MAC driver and receiver model
  // ==========================================================================

  function automatic flit_t corrupt(flit_t flit, int kind);
    flit_t  result;
    flit_t  fixed;
    check_t check;
    int     k;
    int     j;
    int     j2;
    case (kind)
      C_ONE: begin
        k = $urandom_range(0, 2);
        return inject_correctable(flit, k, $urandom_range(0, interleave_length(k) - 1), 8'($urandom_range(1, 255)));
      end
      C_ALL3: begin
        result = flit;
        for (k = 0; k < 3; k++)
          result = inject_correctable(result, k, $urandom_range(0, interleave_length(k) - 1), 8'($urandom_range(1, 255)));
        return result;
      end
      C_UNC_EQUAL: begin
        k = $urandom_range(0, 2);
        j = $urandom_range(0, 40);
        j2 = $urandom_range(41, interleave_length(k) - 1);
        return inject_uncorrectable(flit, k, j, j2, 8'($urandom_range(1, 255)));
      end
      C_CRC:
        return inject_crc_error(flit, $urandom_range(0, 241), 8'($urandom_range(1, 255)));
      C_MISCORRECT, C_UNC_NOPOS: begin
        // Random double errors in one interleave until the decoder gives the wanted outcome
        for (int attempt = 0; attempt < 2000; attempt++) begin
          k = $urandom_range(0, 2);
          j = $urandom_range(0, 40);
          j2 = $urandom_range(41, interleave_length(k) - 1);
          result = put_byte(flit, 3*j+k, get_byte(flit, 3*j+k) ^ 8'($urandom_range(1, 255)));
          result = put_byte(result, 3*j2+k, get_byte(result, 3*j2+k) ^ 8'($urandom_range(1, 255)));
          check = check_flit(result, fixed);
          if (kind == C_MISCORRECT && check.corrected && !check.crc_ok)
            return result;
          if (kind == C_UNC_NOPOS && check.uncorrectable)
            return result;
        end
        fail("no corruption of the wanted kind found");
        return flit;
      end
      default:
        return flit;
    endcase
  endfunction

  function automatic int next_corruption();
    if (corrupt_pending) begin
      corrupt_pending = 1'b0;
      return C_CRC;
    end
    if (corrupt_queue.size() > 0)
      return corrupt_queue.pop_front();
    return corrupt_every;
  endfunction

  function automatic bit credit_fits(int c, int dcred, int count = 1);
    int headers;
    int data;
    headers = (fc_hdr_view[c] - consumed_hdr[c]) & 12'hFFF;
    data = (fc_data_view[c] - consumed_data[c]) & 16'hFFFF;
    return headers >= count && headers < 2048 && data >= dcred && data < 32768;
  endfunction

  function automatic void hand_over(tlp_c t);
    consumed_hdr[t.cls] = (consumed_hdr[t.cls] + 1) & 12'hFFF;
    consumed_data[t.cls] = (consumed_data[t.cls] + t.dcred) & 16'hFFFF;
    partner.queue.push_back(t);
    tlps_handed++;
  endfunction

  // Hand waiting TLPs to the transmitter as credits allow: the ordered queue
  // first and strictly in order, then round robin over the class queues. The
  // transmitter holds up to 20, enough to fill a flit with 3-DW TLPs.
  function automatic void feed_partner();
    int  c;
    bit  found;
    tlp_c t;
    while (partner.queue.size() < 20) begin
      if (ordered_pending.size() > 0) begin
        t = ordered_pending[0];
        if (!credit_fits(t.cls, t.dcred))
          break;
        void'(ordered_pending.pop_front());
        hand_over(t);
        continue;
      end
      found = 1'b0;
      for (int i = 0; i < 3; i++) begin
        c = (rr_class + i) % 3;
        if (pending.size(c) == 0)
          continue;
        t = pending.at(c, 0);
        if (credit_fits(c, t.dcred)) begin
          void'(pending.pop(c));
          hand_over(t);
          rr_class = (c + 1) % 3;
          found = 1'b1;
          break;
        end
      end
      if (!found)
        break;
    end
  endfunction

  function automatic int pending_count();
    return pending.size(0) + pending.size(1) + pending.size(2) + ordered_pending.size();
  endfunction

  function automatic bit source_flit(output flit_t flit, output int kind);
    int seq;
    bit implicit_number;
    bit spanning;
    feed_partner();
    spanning = (partner.current != null);
    if (!partner.replaying && filler_percent > 0 && $urandom_range(0, 99) < filler_percent
        && (partner.busy() || fill_mode)) begin
      if (spanning)
        fillers_inside_span++;
      flit = partner.filler_flit(($urandom_range(0, 1) == 0) ? FT_IDLE : FT_NOP);
      kind = next_corruption();
      return 1'b1;
    end
    if (!(partner.busy() || fill_mode))
      return 1'b0;
    implicit_number = !partner.replaying && ($urandom_range(0, 99) < implicit_percent);
    flit = partner.payload_flit(implicit_number, seq);
    in_tlp_bytes += (measure_in ? 4 * partner.packed_dws : 0);
    kind = next_corruption();
    if (corrupt_after_span && partner.current != null && partner.current.force_span) begin
      corrupt_pending = 1'b1;
      corrupt_after_span = 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void expect_tlp(tlp_c new_tlp);
    if (new_tlp.malformed) begin
      status_must[ST_MALFORMED] = 1'b1;
      return;
    end
    if (new_tlp.nullified)
      status_must[ST_NULLIFIED] = 1'b1;
    split_by_tag[new_tlp.tag] = new_tlp;
    new_tlp.first_line = line_count[new_tlp.bank][new_tlp.cls];
    line_count[new_tlp.bank][new_tlp.cls] += new_tlp.lines;
    exp_class.push(new_tlp.cls, new_tlp);
    if (new_tlp.cls == CLS_CPL)
      cpl_expect.push_back(new_tlp);
    if (!new_tlp.nullified) begin
      occ_hdr[new_tlp.bank][new_tlp.cls]++;
      occ_lines[new_tlp.bank][new_tlp.cls] += new_tlp.lines;
      added_hdr[new_tlp.bank][new_tlp.cls]++;
      added_lines[new_tlp.bank][new_tlp.cls] += new_tlp.lines;
    end
  endfunction

  function automatic void note_result(rx_result_t result, longint capture);
    acknak_t entry;
    if (!result.flit_done)
      return;
    if (first_capture < 0)
      first_capture = capture - 1;
    if (result.good)
      dlp_expect.push_back(result.dlp);
    if (result.decision != 2'(DEC_NONE)) begin
      entry.nak = (result.decision == 2'(DEC_NAK));
      entry.seq = result.ack_seq;
      entry.capture = 64'(capture - 1);
      ack_expect.push_back(entry);
    end
    if (result.corrected)
      status_must[ST_CORRECTED] = 1'b1;
    if (result.uncorrectable) begin
      status_must[ST_UNCORRECTABLE] = 1'b1;
      status_may[ST_CRC_FAIL] = 1'b1;
    end
    else if (result.framing || !result.good) begin
      status_must[ST_CRC_FAIL] = 1'b1;
    end
    if (result.decision == 2'(DEC_NAK))
      status_must[ST_NAK] = 1'b1;
    if (result.duplicate)
      status_must[ST_DUPLICATE] = 1'b1;
    if (measure_in) begin
      if (in_first < 0) begin
        in_first = capture - 1;
        in_gap_base = rate_gaps;
      end
      in_last = capture;
      in_gaps = rate_gaps - in_gap_base;
      if (result.accepted)
        in_accepted++;
    end
    while (receiver.splitter.done.size() > 0) begin
      split = receiver.splitter.done.pop_front();
      tlps_split++;
      expect_tlp(split);
    end
  endfunction

  // A directed command, else the automatic source, makes the next flit
  function automatic bit command_flit(output flit_t flit, output int kind);
    mac_command_t command;
    int           seq;
    command = mac_commands.pop_front();
    kind = int'(command.kind);
    case (command.op)
      OP_PAYLOAD: begin
        feed_partner();
        flit = partner.payload_flit(command.implicit_number, seq);
      end
      OP_FILLER:
        flit = partner.filler_flit(command.flit_type);
      OP_NUMBERED:
        flit = partner.numbered_flit(int'(command.seq), '0);
      OP_IMPLICIT:
        flit = partner.make_flit(partner.replay_area[command.seq], FT_PAYLOAD, CMD_ACK,
                                 partner.replay_null[command.seq], $urandom_range(1, 1023));
      OP_BEAT0, OP_BEAT1: begin
        flit = partner.filler_flit(FT_NOP);
        beat_queue.push_back({1'b1, command.op == OP_BEAT0, flit[1023:0]});
        return 1'b0;
      end
      default: begin
        beat_queue.push_back({1'b0, 1'b0, 1024'h0});
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  task automatic drive_mac();
    beat_t       beat;
    flit_t       flit;
    bit          made;
    int          kind;
    rx_result_t  result;
    beat.valid = 1'b0;
    beat.first = ($urandom_range(0, 1) == 1);
    beat.data = {32{$urandom()}};
    if (cycle + 1 >= release_edge) begin
      // A flit starts only if both its beats keep to the link rate
      if (beat_queue.size() == 0 && beat_run + 2 > BEAT_RUN_LIMIT) begin
        rate_gaps++;
      end
      else if (beat_queue.size() == 0) begin
        made = 1'b0;
        kind = C_NONE;
        if (mac_commands.size() > 0)
          made = command_flit(flit, kind);
        else if (auto_source)
          made = source_flit(flit, kind);
        if (made) begin
          flit = corrupt(flit, kind);
          beat_queue.push_back({1'b1, 1'b1, flit[1023:0]});
          beat_queue.push_back({1'b1, 1'b0, flit[2047:1024]});
          flits_sent++;
        end
      end
      if (beat_queue.size() > 0)
        beat = beat_queue.pop_front();
      result = receiver.beat(beat.valid, beat.first, beat.data, cycle + 1);
      note_result(result, cycle + 1);
    end
    else if (reset_noise && cycle + 1 >= reset_assert_cycle + 8) begin
      // A lone beat 0 at E3 makes a framing error with the flit at E4 if it is taken
      beat.valid = (cycle + 2 == release_edge) || ($urandom_range(0, 3) == 0);
      if (cycle + 2 == release_edge)
        beat.first = 1'b1;
    end
    beat_run = beat.valid ? beat_run + 1 : 0;
    if (beat_run > BEAT_RUN_LIMIT && cycle + 1 >= release_edge)
      fail($sformatf("MAC stimulus sent %0d beats in a row, above the link rate", beat_run));
    mac_valid <= beat.valid;
    mac_first <= beat.first;
    mac_data <= beat.data;
  endtask

  // The partner replays from its last Ack when no Ack or Nak comes for flits it
  // has sent, as a link partner's replay timer does. Without it a flit dropped in
  // NAK_SCHEDULED with nothing after it to draw a Nak loses its TLPs silently.
  task automatic watch_replay();
    if (partner.next_seq == partner_acked || partner.replaying || mac_commands.size() > 0) begin
      replay_clock = cycle;
    end
    else if (cycle - replay_clock > REPLAY_TIMEOUT) begin
      partner.replay_from(partner_acked);
      replay_clock = cycle;
      replay_timeouts++;
    end
  endtask

  // ==========================================================================
  // Fabric: credit return per class, initial credits after each reset
  // ==========================================================================

  task automatic drive_fabric();
    logic [2:0] headers;
    logic [2:0] lines;
    bit         hold;
    sink_t      entry;
    while (sink_queue.size() > 0 && longint'(sink_queue[0].when) <= cycle) begin
      entry = sink_queue.pop_front();
      owed_hdr[entry.cls]++;
      owed_lines[entry.cls] += int'(entry.lines);
    end
    headers = 3'b000;
    lines = 3'b000;
    for (int c = 0; c < 3; c++) begin
      granted_hdr_prev[c] = granted_hdr[c];
      granted_lines_prev[c] = granted_lines[c];
      if (cycle + 1 >= release_edge) begin
        hold = fab_hold[c] || (fab_random_hold > 0 && $urandom_range(0, 99) < fab_random_hold);
        if (owed_hdr[c] > 0 && (!(hold || fab_hold_hdr[c]) || fab_budget_hdr[c] > 0)) begin
          headers[c] = 1'b1;
          owed_hdr[c]--;
          granted_hdr[c]++;
          if (hold || fab_hold_hdr[c])
            fab_budget_hdr[c]--;
        end
        if (owed_lines[c] > 0 && (!hold || fab_budget_lines[c] > 0)) begin
          lines[c] = 1'b1;
          owed_lines[c]--;
          granted_lines[c]++;
          if (hold)
            fab_budget_lines[c]--;
        end
      end
      granted_hist_hdr[c][cycle % 16] = granted_hdr[c];
      granted_hist_lines[c][cycle % 16] = granted_lines[c];
    end
    fab_crd_hdr <= headers;
    fab_crd_data <= lines;
  endtask

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  task automatic monitor_outputs();
    if (cycle <= release_edge) begin
      if (cycle >= reset_assert_cycle + 8) begin
        if (txl_acknak_valid || txl_dlp_valid || fab_tlp_hdr_valid || fab_tlp_data_valid || txl_cpl_valid)
          fail("output valid while rst_n is asserted or before release");
      end
      return;
    end
    monitor_acknak();
    monitor_dlp();
    track_credits();
    monitor_fabric();
    monitor_completions();
    monitor_flow_control();
  endtask

  task automatic monitor_acknak();
    acknak_t entry;
    longint  latency;
    if (txl_acknak_valid) begin
      if (ack_expect.size() == 0) begin
        fail($sformatf("unexpected %s seq %0d", txl_acknak_nak ? "Nak" : "Ack", txl_acknak_seq));
      end
      else begin
        entry = ack_expect.pop_front();
        partner_acked = int'(txl_acknak_seq);
        replay_clock = cycle;
        latency = (cycle - 1) - longint'(entry.capture);
        if (txl_acknak_nak !== entry.nak || txl_acknak_seq !== entry.seq)
          fail($sformatf("Ack/Nak got nak=%0d seq=%0d, expected nak=%0d seq=%0d",
                         txl_acknak_nak, txl_acknak_seq, entry.nak, entry.seq));
        if (latency > ACKNAK_LIMIT)
          fail($sformatf("Ack/Nak %0d cycles after beat 0 capture", latency));
        if (ack_latency < 0)
          ack_latency = int'(latency);
        else if (latency != ack_latency)
          fail($sformatf("Ack/Nak latency %0d differs from %0d", latency, ack_latency));
        if (txl_acknak_nak && auto_replay)
          partner.replay_from(int'(txl_acknak_seq));
      end
    end
    while (ack_expect.size() > 0 && (cycle - 1) - longint'(ack_expect[0].capture) > ACKNAK_LIMIT) begin
      entry = ack_expect.pop_front();
      fail($sformatf("missing %s seq %0d for beat 0 captured at %0d", entry.nak ? "Nak" : "Ack",
                     entry.seq, entry.capture));
      if (entry.nak && auto_replay)
        partner.replay_from(int'(entry.seq));
    end
  endtask

  task automatic monitor_dlp();
    logic [47:0] expected;
    if (!txl_dlp_valid)
      return;
    if (dlp_expect.size() == 0) begin
      fail($sformatf("unexpected DLP bytes %h", txl_dlp_data));
      return;
    end
    expected = dlp_expect.pop_front();
    if (txl_dlp_data !== expected)
      fail($sformatf("DLP bytes %h, expected %h", txl_dlp_data, expected));
  endtask

  // Cycles at which a class had too few credits to be sure of an issue
  task automatic track_credits();
    int index;
    index = int'((cycle - CREDIT_LAG) % 16);
    for (int c = 0; c < 3; c++) begin
      if (granted_hist_hdr[c][index] - used_hdr[c] < 1)
        last_short_hdr[c] = cycle;
      if (granted_hist_lines[c][index] - used_lines[c] < 4)
        last_short_lines[c] = cycle;
    end
  endtask

  function automatic int posted_effective();
    int count;
    count = posted_done;
    for (int i = 0; i < exp_class.size(CLS_P); i++) begin
      if (!exp_class.at(CLS_P, i).nullified)
        break;
      count++;
    end
    return count;
  endfunction

  // Discarded heads are popped without output
  function automatic void skip_discards(int skip_class);
    tlp_c t;
    // Separate tests: Verilator 5.046 misjudges some one-line conditions on
    // class handles (the model's transmitter showed it)
    forever begin
      if (exp_class.size(skip_class) == 0)
        break;
      t = exp_class.at(skip_class, 0);
      if (t == null)
        break;
      if (!t.nullified)
        break;
      t = exp_class.pop(skip_class);
      if (skip_class == CLS_P)
        posted_done++;
    end
  endfunction

  function automatic void check_eligible();
    longint bound;
    longint others;
    int     b;
    int     c;
    b = issue_tlp.bank;
    c = issue_tlp.cls;
    if (eligible_check && last_valid[b][c]) begin
      bound = last_issue[b][c] + ELIGIBLE_LIMIT;
      bound = max_long(bound, class_last_issue[c] + 1);
      if (issue_tlp.lines > 0)
        bound = max_long(bound, bus_free);
      bound = max_long(bound, issue_tlp.accept_cycle + COMMIT_MARGIN);
      bound = max_long(bound, last_short_hdr[c] + 1);
      if (issue_tlp.lines > 0)
        bound = max_long(bound, last_short_lines[c] + 1);
      if (c != CLS_P && issue_tlp.posted_before > 0) begin
        if (p_issue_time.exists(issue_tlp.posted_before - 1))
          bound = max_long(bound, p_issue_time[issue_tlp.posted_before - 1] + 8);
        else
          bound = NEVER;
      end
      others = (total_starts - last_total_starts[b][c]) - (class_starts[c] - last_class_starts[b][c]);
      bound += others;
      if (cycle > bound)
        fail($sformatf("bank %0d class %0d next header issued %0d cycles after the previous, bound %0d",
                       b, c, cycle - last_issue[b][c], bound - last_issue[b][c]));
      eligible_checked++;
    end
    last_valid[b][c] = 1'b1;
    last_issue[b][c] = cycle;
    total_starts++;
    class_starts[c]++;
    last_total_starts[b][c] = total_starts;
    last_class_starts[b][c] = class_starts[c];
    class_last_issue[c] = cycle;
  endfunction

  // Starts in consecutive cycles at one bank: pairs of one class, and triples
  // of three classes whose first lines lie in one payload group
  function automatic void note_pattern(tlp_c t);
    int group;
    group = (t.lines > 0) ? t.first_line % 2 : -1;
    if (recent_cycle[0] == cycle - 1 && recent_bank[0] == t.bank && recent_class[0] == t.cls)
      same_class_pairs++;
    if (group >= 0 && recent_cycle[0] == cycle - 1 && recent_cycle[1] == cycle - 2
        && recent_bank[0] == t.bank && recent_bank[1] == t.bank
        && recent_group[0] == group && recent_group[1] == group
        && recent_class[0] != t.cls && recent_class[1] != t.cls && recent_class[0] != recent_class[1])
      same_group_triples++;
    recent_cycle[1] = recent_cycle[0];
    recent_bank[1] = recent_bank[0];
    recent_class[1] = recent_class[0];
    recent_group[1] = recent_group[0];
    recent_cycle[0] = cycle;
    recent_bank[0] = t.bank;
    recent_class[0] = t.cls;
    recent_group[0] = group;
  endfunction

  task automatic check_header(int issue_class);
    sink_t entry;
    if (fab_tlp_hdr !== issue_tlp.hdr)
      fail($sformatf("class %0d header %h, expected %h", issue_class, fab_tlp_hdr, issue_tlp.hdr));

    // Fabric credits
    if (used_hdr[issue_class] + 1 > granted_hdr_prev[issue_class])
      fail($sformatf("class %0d issued with no header credit", issue_class));
    if (used_lines[issue_class] + issue_tlp.lines > granted_lines_prev[issue_class])
      fail($sformatf("class %0d issued %0d lines with %0d line credits", issue_class, issue_tlp.lines,
                     granted_lines_prev[issue_class] - used_lines[issue_class]));
    used_hdr[issue_class]++;
    used_lines[issue_class] += issue_tlp.lines;
    entry.when = 64'(cycle + sink_delay);
    entry.cls = 2'(issue_class);
    entry.lines = 4'(issue_tlp.lines);
    sink_queue.push_back(entry);

    // Ordering against older posted requests
    if (issue_class == CLS_P) begin
      p_issue_time[issue_tlp.posted_before] = cycle;
      posted_done++;
    end
    else if (posted_effective() < issue_tlp.posted_before) begin
      fail($sformatf("class %0d TLP passed an older posted request (%0d of %0d posted issued)", issue_class,
                     posted_effective(), issue_tlp.posted_before));
    end

    check_eligible();
    note_pattern(issue_tlp);

    // Data bus
    if (issue_tlp.lines > 0) begin
      if (data_tlp != null)
        fail("data TLP started while another TLP's lines flow");
      data_tlp = issue_tlp;
      data_line = 0;
      bus_free = cycle + issue_tlp.lines;
    end
    occ_hdr[issue_tlp.bank][issue_class]--;
    occ_lines[issue_tlp.bank][issue_class] -= issue_tlp.lines;
    issued[issue_class]++;
    issue_tlp.issue_cycle = cycle;
    last_issue_any = cycle;
    if (measure_out) begin
      out_starts++;
      if (out_first_start < 0)
        out_first_start = cycle;
      out_last_start = cycle;
    end
  endtask

  task automatic monitor_fabric();
    int      c;
    tlp_c    t;
    line_t   mask;
    int      bytes;
    if (fab_tlp_hdr_valid) begin
      c = int'(fab_tlp_class);
      if (c > 2) begin
        fail("fabric class 3");
      end
      else begin
        skip_discards(c);
        if (exp_class.size(c) == 0) begin
          fail($sformatf("unexpected class %0d TLP, header %h", c, fab_tlp_hdr));
        end
        else begin
          issue_tlp = exp_class.pop(c);
          if (issue_tlp == null)
            fail($sformatf("class %0d TLP with an empty expected entry, header %h", c, fab_tlp_hdr));
          else
            check_header(c);
        end
      end
    end

    if (fab_tlp_data_valid) begin
      if (data_tlp == null) begin
        fail("data line with no TLP");
      end
      else begin
        mask = data_tlp.line_mask(data_line);
        if ((fab_tlp_data & mask) !== data_tlp.line(data_line))
          fail($sformatf("TLP type %h line %0d data mismatch", data_tlp.tlp_type, data_line));
        if (fab_tlp_data_last !== (data_line == data_tlp.lines - 1))
          fail($sformatf("data_last %0d on line %0d of %0d", fab_tlp_data_last, data_line, data_tlp.lines));
        if (measure_out) begin
          bytes = 4 * data_tlp.data_dws - 128 * data_line;
          out_bytes += (bytes > 128) ? 128 : bytes;
          if (out_first < 0)
            out_first = cycle;
          out_last = cycle;
        end
        data_line++;
        if (data_line == data_tlp.lines)
          data_tlp = null;
      end
    end
    else if (data_tlp != null) begin
      fail($sformatf("line %0d of a %0d-line TLP missing", data_line, data_tlp.lines));
      data_tlp = null;
    end
  endtask

  task automatic monitor_completions();
    tlp_c t;
    if (!txl_cpl_valid)
      return;
    if (cpl_expect.size() == 0) begin
      fail($sformatf("unexpected txl_cpl tag %h", txl_cpl_tag));
      return;
    end
    t = cpl_expect.pop_front();
    if (!t.nullified && t.issue_cycle + 1 != cycle)
      fail($sformatf("txl_cpl tag %h %0d cycles after its header, expected 1", txl_cpl_tag, cycle - t.issue_cycle));
    if (txl_cpl_tag !== 14'(t.tag) || txl_cpl_last !== t.cpl_last || txl_cpl_dcred !== 6'(t.dcred))
      fail($sformatf("txl_cpl tag %h last %0d dcred %0d, expected %h %0d %0d", txl_cpl_tag, txl_cpl_last,
                     txl_cpl_dcred, t.tag, t.cpl_last, t.dcred));
  endtask

  // Outstanding credits never exceed what the fullest bank can hold
  task automatic monitor_flow_control();
    int now[6];
    int index;
    int lagged;
    int headers;
    int data;
    int max_hdr;
    int max_lines;
    int occupied_hdr;
    int occupied_lines;
    now = '{int'(txl_fc_ph), int'(txl_fc_nph), int'(txl_fc_cplh),
            int'(txl_fc_pd), int'(txl_fc_npd), int'(txl_fc_cpld)};
    index = int'(cycle % 16);
    lagged = int'((cycle - FC_LAG) % 16);
    for (int c = 0; c < 3; c++) begin
      if (((now[c] - fc_hdr_last[c]) & 12'hFFF) >= 2048)
        fail($sformatf("class %0d header credit limit went back from %0d to %0d", c, fc_hdr_last[c], now[c]));
      else if (((now[c] - fc_hdr_last[c]) & 12'hFFF) > 1)
        fail($sformatf("class %0d header credit limit stepped from %0d to %0d", c, fc_hdr_last[c], now[c]));
      else if (now[c] != fc_hdr_last[c]) begin
        fc_hdr_steps[c]++;
        fc_hdr_step_edge[c] = cycle - 1;
      end
      if (((now[3+c] - fc_data_last[c]) & 16'hFFFF) >= 32768)
        fail($sformatf("class %0d data credit limit went back from %0d to %0d", c, fc_data_last[c], now[3+c]));
      else if (!(((now[3+c] - fc_data_last[c]) & 16'hFFFF) inside {0, 8}))
        fail($sformatf("class %0d data credit limit stepped from %0d to %0d", c, fc_data_last[c], now[3+c]));
      fc_hdr_last[c] = now[c];
      fc_data_last[c] = now[3+c];
      fc_hdr_view[c] = now[c];
      fc_data_view[c] = now[3+c];

      // The partner sends before the splitter sees a TLP, so what it still
      // holds is never more than the design counts outstanding
      headers = (now[c] - consumed_hdr[c]) & 12'hFFF;
      data = (now[3+c] - consumed_data[c]) & 16'hFFFF;
      if (headers < 2048 && headers > header_cap(c))
        fail($sformatf("class %0d: %0d header credits outstanding, cap %0d", c, headers, header_cap(c)));
      if (c == CLS_NP && data < 32768 && data > NP_DATA_MAX)
        fail($sformatf("non-posted: %0d data credits outstanding, at most %0d allowed", data, NP_DATA_MAX));
      fc_hist_hdr[c][index] = now[c];
      fc_hist_data[c][index] = now[3+c];
      fc_hist_cons_hdr[c][index] = consumed_hdr[c];
      fc_hist_cons_data[c][index] = consumed_data[c];
      for (int b = 0; b < 4; b++) begin
        added_hist_hdr[b][c][index] = added_hdr[b][c];
        added_hist_lines[b][c][index] = added_lines[b][c];
      end
      if (cycle < release_edge + 20)
        continue;
      headers = (fc_hist_hdr[c][lagged] - fc_hist_cons_hdr[c][lagged]) & 12'hFFF;
      data = (fc_hist_data[c][lagged] - fc_hist_cons_data[c][lagged]) & 16'hFFFF;
      if (headers >= 2048 || data >= 32768) begin
        fail($sformatf("class %0d sender overspent its credits", c));
        continue;
      end
      // Only TLPs split by the lagged sample count, less every TLP issued since
      max_hdr = 0;
      max_lines = 0;
      for (int b = 0; b < 4; b++) begin
        occupied_hdr = occ_hdr[b][c] - (added_hdr[b][c] - added_hist_hdr[b][c][lagged]);
        occupied_lines = occ_lines[b][c] - (added_lines[b][c] - added_hist_lines[b][c][lagged]);
        if (occupied_hdr > max_hdr)
          max_hdr = occupied_hdr;
        if (occupied_lines > max_lines)
          max_lines = occupied_lines;
      end
      if (headers + max_hdr > hdr_slots(c))
        fail($sformatf("class %0d: %0d header credits outstanding with %0d slots taken in one bank", c,
                       headers, max_hdr));
      if (credit_lines(headers, data) + max_lines > line_slots(c))
        fail($sformatf("class %0d: H %0d D %0d outstanding need %0d lines with %0d taken in one bank", c,
                       headers, data, credit_lines(headers, data), max_lines));
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic ahb_address(bit write, logic [11:0] address, logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
  endtask

  // Bench drives change 0.1 ns after an hclk edge, because an initial block has no
  // nonblocking assignment in the simulator and would race the design's flops
  // Call after ahb_address; returns at the edge that ends the data phase
  task automatic ahb_finish(bit write, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int waits;
    bit previous_error;
    bit previous_ready;
    waits = 0;
    @(posedge hclk);
    while (!ahb_hready) begin
      @(posedge hclk);
      waits++;
      if (waits > 64) begin
        fail("AHB address phase never taken");
        break;
      end
    end
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    if (write)
      ahb_hwdata = wdata;
    previous_error = 1'b0;
    previous_ready = 1'b1;
    waits = 0;
    @(posedge hclk);
    while (!ahb_hreadyout) begin
      previous_error = ahb_hresp;
      previous_ready = 1'b0;
      @(posedge hclk);
      waits++;
      if (waits > 64) begin
        fail("AHB data phase never ends");
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && !(previous_error && !previous_ready))
      fail("AHB ERROR response without its first cycle");
  endtask

  // One process runs every transfer, so the transfer code stands once in the build
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [3:0]  reset_cycles;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int           ahb_issued = 0;
  int           ahb_completed = 0;
  logic [31:0]  ahb_result_data[int];
  bit           ahb_result_error[int];

  initial begin : ahb_engine
    ahb_request_t request;
    logic [31:0]  rdata;
    bit           error;
    forever begin
      @(posedge hclk);
      if (ahb_requests.size() > 0) begin
        request = ahb_requests.pop_front();
        #0.1;
        // A transfer in the first cycle after an hresetn of the given length
        if (request.reset_cycles != 4'd0) begin
          hresetn = 1'b0;
          repeat (int'(request.reset_cycles)) @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
        end
        ahb_address(request.write, request.address, request.size);
        ahb_finish(request.write, request.wdata, rdata, error);
        ahb_completed++;
        ahb_result_data[ahb_completed] = rdata;
        ahb_result_error[ahb_completed] = error;
      end
    end
  end

  task automatic ahb_request(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                             int reset_cycles, output logic [31:0] rdata, output bit error);
    int id;
    ahb_requests.push_back({write, address, wdata, size, 4'(reset_cycles)});
    ahb_issued++;
    id = ahb_issued;
    wait (ahb_completed >= id);
    rdata = ahb_result_data[id];
    error = ahb_result_error[id];
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] rdata, output bit error);
    ahb_request(write, address, wdata, size, 0, rdata, error);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_transfer(1'b1, address, data, 3'b010, unused, error);
    if (error)
      fail($sformatf("AHB write to %h got ERROR", address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, 3'b010, data, error);
    if (error)
      fail($sformatf("AHB read of %h got ERROR", address));
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h at %h, expected %h under mask %h", what, data, address, expected, mask));
  endtask

  task automatic hclk_wait(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Snapshot request and counter read; pending bit polled until clear
  task automatic snapshot(output logic [31:0] values[8], output bit pending_seen);
    logic [31:0] data;
    int          polls;
    ahb_write(REG_SNAPSHOT, 32'h1);
    pending_seen = 1'b0;
    polls = 0;
    ahb_read(REG_SNAPSHOT, data);
    while (data[1]) begin
      pending_seen = 1'b1;
      polls++;
      if (polls > 40) begin
        fail("snapshot request never completes");
        break;
      end
      ahb_read(REG_SNAPSHOT, data);
    end
    read_counters(values);
  endtask

  task automatic read_counters(output logic [31:0] values[8]);
    for (int i = 0; i < 8; i++)
      ahb_read(REG_CNT_BASE + 12'(4 * i), values[i]);
  endtask

  function automatic string counter_name(int index);
    string names[8];
    names = '{"CORRECTED", "CRC_FAIL", "NAK", "ACCEPTED", "RO_HELD", "TLP_P", "TLP_NP", "TLP_CPL"};
    return names[index];
  endfunction

  function automatic int expected_counter(int index);
    case (index)
      CNT_CORRECTED: return receiver.count_corrected;
      CNT_CRC_FAIL:  return receiver.count_failed;
      CNT_NAK:       return receiver.count_nak;
      CNT_ACCEPTED:  return receiver.count_accepted;
      CNT_TLP_P:     return issued[CLS_P];
      CNT_TLP_NP:    return issued[CLS_NP];
      CNT_TLP_CPL:   return issued[CLS_CPL];
      default:       return 0;
    endcase
  endfunction

  // Traffic must be quiet. RO_HELD is compared only when no RO completion was
  // sent, and no counter may read unknown.
  task automatic check_counters(string when, bit clearing);
    logic [31:0] values[8];
    checked_snapshot(when, clearing, values);
  endtask

  task automatic check_status(string when);
    logic [31:0] data;
    logic [15:0] may;
    ahb_read(REG_STATUS, data);
    may = status_may | status_must | 16'h0080;
    if ((data[15:0] & status_must) !== status_must)
      fail($sformatf("%s: STATUS %h lacks bits %h", when, data, status_must & ~data[15:0]));
    if ((data & ~{16'h0, may}) !== 32'h0)
      fail($sformatf("%s: STATUS %h has unexpected bits %h", when, data, data & ~{16'h0, may}));
  endtask

  task automatic clear_status(logic [15:0] bits);
    ahb_write(REG_STATUS, {16'h0, bits});
    status_must &= ~bits;
    status_may &= ~bits;
    hclk_wait(10);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Asserted a fraction of a cycle after an edge, released between edges
  task automatic clk_reset_assert();
    @(posedge clk);
    #($urandom_range(20, 450) / 1000.0);
    rst_n = 1'b0;
    clear_clk_side();
  endtask

  task automatic clk_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    release_edge = cycle + 4;
  endtask

  task automatic clk_reset(int low_cycles);
    clk_reset_assert();
    repeat (low_cycles) @(posedge clk);
    clk_reset_release();
  endtask

  task automatic wait_released();
    while (cycle < release_edge + 1)
      @(posedge clk);
  endtask

  task automatic hclk_reset(int low_cycles, bit asynchronous);
    @(posedge hclk);
    if (asynchronous) begin
      #0.6;
      low_cycles++;
    end
    else begin
      #0.1;
    end
    hresetn = 1'b0;
    repeat (low_cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  // From power-up: both resets asserted at time zero, released at their minimum length
  task automatic start_run();
    clear_clk_side();
    fork
      begin
        repeat (4) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
    join_none
    repeat (16) @(posedge clk);
    clk_reset_release();
    wait_released();
    $asserton;
  endtask

  // ==========================================================================
  // TLP builders
  // ==========================================================================

  function automatic dw_t request_dw1(bit poisoned);
    tag_counter++;
    return {16'h0100 + 16'($urandom_range(0, 3)), poisoned, 1'b0, 14'(tag_counter)};
  endfunction

  function automatic logic [2:0] random_attr(bit relaxed);
    return {1'($urandom_range(0, 1)), relaxed, 1'($urandom_range(0, 1))};
  endfunction

  function automatic tlp_c mwr(int bytes, bit wide, bit poisoned = 1'b0, logic [4:0] ohc = 5'b0);
    dw_t address;
    address = {$urandom()} & 32'hFFFF_F000;
    return build_tlp(wide ? T_MWR64 : T_MWR32, bytes / 4, request_dw1(poisoned), wide ? 32'h0000_0001 : address,
                     address, ohc, random_attr(1'($urandom_range(0, 1))), 3'd0);
  endfunction

  function automatic tlp_c mrd(bit wide, logic [4:0] ohc = 5'b0);
    dw_t address;
    address = {$urandom()} & 32'hFFFF_FFC0;
    return build_tlp(wide ? T_MRD64 : T_MRD32, $urandom_range(1, 128), request_dw1(1'b0),
                     wide ? 32'h0000_0002 : address, address, ohc, random_attr(1'b0), 3'd0);
  endfunction

  function automatic tlp_c cpld(int length, int byte_count, logic [2:0] status = 3'd0, bit relaxed = 1'b0,
                                bit poisoned = 1'b0, logic [4:0] ohc = 5'b0);
    dw_t dw2;
    dw2 = {16'h0200, status, 1'b0, 12'(byte_count)};
    if (relaxed)
      ro_sent = 1'b1;
    return build_tlp((length > 0) ? T_CPLD : T_CPL, length, request_dw1(poisoned), dw2, 32'h0, ohc,
                     random_attr(relaxed), 3'd0);
  endfunction

  function automatic tlp_c any_tlp(int kind);
    case (kind)
      0: return mwr(4 * $urandom_range(1, 128), 1'($urandom_range(0, 1)));
      1: return mrd(1'($urandom_range(0, 1)));
      2: return cpld($urandom_range(1, 32), 4 * $urandom_range(1, 40));
      3: return mwr(4, 1'b0);
      default: return cpld(0, 0, 3'd1);
    endcase
  endfunction

  function automatic void send(tlp_c request);
    pending.push(request.cls, request);
  endfunction

  // The splitter's copy of a sent TLP carries the results; tags are unique in a run
  function automatic longint issued_at(tlp_c sent);
    tlp_c t;
    if (!split_by_tag.exists(sent.tag))
      return 0;
    t = split_by_tag[sent.tag];
    return t.issue_cycle;
  endfunction

  function automatic int posted_before_of(tlp_c sent);
    tlp_c t;
    if (!split_by_tag.exists(sent.tag))
      return 0;
    t = split_by_tag[sent.tag];
    return t.posted_before;
  endfunction

  function automatic int bank_of(tlp_c sent);
    tlp_c t;
    if (!split_by_tag.exists(sent.tag))
      return -1;
    t = split_by_tag[sent.tag];
    return t.bank;
  endfunction

  function automatic void send_ordered(tlp_c request);
    ordered_pending.push_back(request);
  endfunction

  function automatic tlp_c fetch_add(int length);
    return build_tlp(T_FADD, length, request_dw1(1'b0), {$urandom()} & 32'hFFFF_FFF8, 32'h0, 5'b0, 3'b0, 3'd0);
  endfunction

  function automatic tlp_c message();
    return build_tlp(T_MSG, 0, request_dw1(1'b0), $urandom(), $urandom(), 5'b0, 3'b0, 3'd0);
  endfunction

  // Completion with OHC-A, whose bits [1:0] carry Lower Address
  function automatic tlp_c cpld_lower_address(int length, int byte_count, logic [1:0] lower_address);
    tlp_c t;
    t = cpld(length, byte_count, 3'd0, 1'b0, 1'b0, 5'b00001);
    t.slots[3] = byte_swap({$urandom()} & 32'hFFFF_FFFC | 32'(lower_address));
    t.decode();
    return t;
  endfunction

  // Header-only posted TLPs up to the next multiple of four stored TLPs, so that
  // the next TLP goes to bank 0
  task automatic align_bank();
    int count;
    count = (4 - receiver.splitter.stored_count % 4) % 4;
    for (int i = 0; i < count; i++)
      send_ordered(message());
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  // Directed MAC traffic is queued as commands and built by the MAC driver
  task automatic push_numbered(int seq);
    mac_commands.push_back({OP_NUMBERED, 3'd0, 1'b0, 2'b00, 10'(seq)});
  endtask

  task automatic push_idle(int count);
    for (int i = 0; i < count; i++)
      mac_commands.push_back({OP_IDLE, 3'd0, 1'b0, 2'b00, 10'd0});
  endtask

  task automatic push_lone_beat(bit first);
    mac_commands.push_back({first ? OP_BEAT0 : OP_BEAT1, 3'd0, 1'b0, 2'b00, 10'd0});
  endtask

  task automatic send_payload(int kind = C_NONE, bit implicit_number = 1'b0);
    mac_commands.push_back({OP_PAYLOAD, 3'(kind), implicit_number, 2'b00, 10'd0});
  endtask

  task automatic send_filler(logic [1:0] flit_type, int kind = C_NONE);
    mac_commands.push_back({OP_FILLER, 3'(kind), 1'b0, flit_type, 10'd0});
  endtask

  task automatic wait_beats();
    wait (mac_commands.size() == 0 && beat_queue.size() == 0);
    @(posedge clk);
    @(posedge clk);
  endtask

  // Nak back, then replay until the transmitter has caught up
  task automatic replay_after_nak();
    wait_beats();
    repeat (ACKNAK_LIMIT + 4) @(posedge clk);
    while (partner.replaying) begin
      send_payload();
      wait_beats();
    end
  endtask

  function automatic int expected_left();
    int count;
    count = 0;
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < exp_class.size(c); i++)
        if (!exp_class.at(c, i).nullified)
          count++;
    return count;
  endfunction

  function automatic bit all_done();
    return pending_count() == 0 && !partner.busy() && beat_queue.size() == 0 && mac_commands.size() == 0
           && ack_expect.size() == 0
           && dlp_expect.size() == 0 && expected_left() == 0 && cpl_expect.size() == 0 && data_tlp == null
           && tlps_handed == tlps_split;
  endfunction

  // Everything sent, answered, issued and reported
  // The clk process watches the drain, so its checks stand once in the build
  string drain_name = "";
  int    drain_limit = 0;
  int    drain_waited = 0;
  bit    drain_active = 1'b0;

  task automatic watch_drain();
    if (!drain_active)
      return;
    if (all_done()) begin
      for (int c = 0; c < 3; c++)
        skip_discards(c);
      drain_active = 1'b0;
      return;
    end
    drain_waited++;
    if (drain_waited > drain_limit) begin
      fail($sformatf("%s: not drained after %0d cycles: pending %0d, commands %0d, beats %0d, acks %0d, dlp %0d, TLPs P %0d NP %0d Cpl %0d, txl_cpl %0d, %0d of %0d handed TLPs split",
                     drain_name, drain_limit, pending_count(), mac_commands.size(), beat_queue.size(), ack_expect.size(),
                     dlp_expect.size(), exp_class.size(0), exp_class.size(1), exp_class.size(2), cpl_expect.size(),
                     tlps_split, tlps_handed));
      drain_active = 1'b0;
    end
  endtask

  task automatic drain(string what, int limit);
    drain_name = what;
    drain_limit = limit;
    drain_waited = 0;
    drain_active = 1'b1;
    wait (!drain_active);
    @(posedge clk);
  endtask

  // Wait while the transmitter still finds credits
  task automatic wait_fill(int limit);
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < 48 && waited < limit && pending_count() > 0) begin
      @(posedge clk);
      waited++;
      if (partner.busy() || beat_queue.size() > 0 || mac_commands.size() > 0)
        idle = 0;
      else
        idle++;
    end
  endtask

  // Idle credits: none more can be granted and none is missing. With the banks
  // empty, every class holds its full header allowance and its data credits
  // leave line room for it.
  task automatic check_credits_idle(string when);
    int  headers;
    int  data;
    int  free_headers;
    int  free_lines;
    bit  empty;
    repeat (64) @(posedge clk);
    for (int c = 0; c < 3; c++) begin
      headers = (fc_hdr_view[c] - consumed_hdr[c]) & 12'hFFF;
      data = (fc_data_view[c] - consumed_data[c]) & 16'hFFFF;
      free_headers = hdr_slots(c);
      free_lines = line_slots(c);
      empty = 1'b1;
      for (int b = 0; b < 4; b++) begin
        free_headers = min_int(free_headers, hdr_slots(c) - occ_hdr[b][c]);
        free_lines = min_int(free_lines, line_slots(c) - occ_lines[b][c]);
        if (occ_hdr[b][c] != 0)
          empty = 1'b0;
      end
      if (header_grant_ok(c, headers, data, free_headers, free_lines))
        fail($sformatf("%s: class %0d idle with %0d header credits outstanding, cap %0d, %0d slots and %0d lines free",
                       when, c, headers, header_cap(c), free_headers, free_lines));
      if (data_grant_ok(c, data, free_lines))
        fail($sformatf("%s: class %0d idle with D %0d, another data step fits %0d free lines", when, c, data,
                       free_lines));
      if (empty && credit_lines(header_cap(c), data) > free_lines)
        fail($sformatf("%s: class %0d idle with D %0d, no line room left for %0d headers", when, c, data,
                       header_cap(c)));
    end
  endtask

  // Posted header credits used up, with the fabric holding posted writes
  task automatic hold_posted_writes();
    fab_hold[CLS_P] = 1'b1;
    for (int i = 0; i < 72; i++)
      send(mwr(4, 1'b0));
    wait_fill(400);
    wait_cycles(60);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void set_holds(bit p, bit np, bit cpl);
    fab_hold[CLS_P] = p;
    fab_hold[CLS_NP] = np;
    fab_hold[CLS_CPL] = cpl;
  endfunction

  // ==========================================================================
  // Test: sustained workload and figures
  // ==========================================================================

  // Backlog with the fabric's header credits held, then a drain from release; the
  // figure is payload bytes on fab_tlp_data from its first to its last line of the
  // backlog. Line credits keep flowing during the fill, so that the design holds
  // every line credit at the release and the fabric's return rate of one line per
  // class and cycle never limits the drain.
  task automatic drain_figure(string name, int kind, int count, output real rate);
    tlp_c t;
    fab_hold_hdr = '{1'b1, 1'b1, 1'b1};
    wait_cycles(8);
    for (int i = 0; i < count; i++) begin
      case (kind)
        0: t = ($urandom_range(0, 1) == 0) ? mwr(256 * $urandom_range(1, 2), 1'b1)
                                            : cpld(64 * $urandom_range(1, 2), 512);
        1: t = mwr(128, 1'($urandom_range(0, 1)));
        2: t = mwr(64, 1'b0);
        3: t = ($urandom_range(0, 1) == 0) ? mwr(128, 1'b1) : cpld(32, 128);
        4: t = mrd(1'b0);
        default: t = cpld(32, 128);
      endcase
      send(t);
    end
    auto_source = 1'b1;
    wait_fill(4000);
    for (int c = 0; c < 3; c++)
      pending.clear(c);
    while (partner.busy() || beat_queue.size() > 0 || sink_queue.size() > 0
           || owed_lines[0] + owed_lines[1] + owed_lines[2] > 0)
      @(posedge clk);
    wait_cycles(COMMIT_MARGIN);
    out_first = -1;
    out_last = -1;
    out_bytes = 0;
    out_starts = 0;
    out_first_start = -1;
    out_last_start = -1;
    measure_out = 1'b1;
    fab_hold_hdr = '{1'b0, 1'b0, 1'b0};
    drain(name, 3000);
    measure_out = 1'b0;
    if (kind == 4)
      rate = (out_last_start >= out_first_start && out_first_start >= 0)
             ? real'(out_starts) / real'(out_last_start - out_first_start + 1) : 0.0;
    else
      rate = (out_last >= out_first && out_first >= 0) ? real'(out_bytes) / real'(out_last - out_first + 1) : 0.0;
    $display("drain %s: %0d bytes, %0d TLPs, lines from cycle %0d to %0d", name, out_bytes, out_starts,
             out_first, out_last);
  endtask

  task automatic test_workload();
    real in_rate;
    real in_link_rate;
    real in_tlp_rate;
    real mix_rate;
    real p128_rate;
    real rate;
    watchdog_cycles = 30000;
    start_run();

    // Input: back-to-back flits of 256- and 512-byte posted writes and completions,
    // fabric returning credits, with the beat-free cycle that the link rate leaves
    // after every ten flits. The figure is accepted flit bytes per beat cycle from
    // the capture of the first beat 0 to the capture of the last beat 1, and the
    // link figure counts the beat-free cycles too.
    for (int i = 0; i < 400; i++)
      send(($urandom_range(0, 1) == 0) ? mwr(256 * $urandom_range(1, 2), 1'b1) : cpld(64 * $urandom_range(1, 2), 512));
    fill_mode = 1'b1;
    measure_in = 1'b1;
    auto_source = 1'b1;
    wait_cycles(480);
    measure_in = 1'b0;
    fill_mode = 1'b0;
    for (int c = 0; c < 3; c++)
      pending.clear(c);
    drain("input phase", 3000);
    in_rate = (in_last > in_first) ? 256.0 * real'(in_accepted) / real'(in_last - in_first + 1 - in_gaps) : 0.0;
    in_link_rate = (in_last > in_first) ? 256.0 * real'(in_accepted) / real'(in_last - in_first + 1) : 0.0;
    in_tlp_rate = (in_last > in_first) ? real'(in_tlp_bytes) / real'(in_last - in_first + 1 - in_gaps) : 0.0;

    // Output over the two stated mixes, then other mixes for the record
    drain_figure("mix", 0, 300, mix_rate);
    drain_figure("p128", 1, 400, p128_rate);
    $display("FIGURE in_bytes_per_cycle %0.2f", in_rate);
    $display("FIGURE in_link_bytes_per_cycle %0.2f", in_link_rate);
    $display("FIGURE in_tlp_bytes_per_cycle %0.2f", in_tlp_rate);
    $display("FIGURE out_bytes_per_cycle %0.2f", (mix_rate < p128_rate) ? mix_rate : p128_rate);
    $display("FIGURE out_bytes_per_cycle_mix256_512 %0.2f", mix_rate);
    $display("FIGURE out_bytes_per_cycle_p128 %0.2f", p128_rate);
    drain_figure("p64", 2, 300, rate);
    $display("FIGURE out_bytes_per_cycle_p64 %0.2f", rate);
    drain_figure("p128_cpl128", 3, 300, rate);
    $display("FIGURE out_bytes_per_cycle_p128_cpl128 %0.2f", rate);
    drain_figure("mrd", 4, 200, rate);
    $display("FIGURE out_tlps_per_cycle_mrd %0.2f", rate);
    if (in_gaps * (BEAT_RUN_LIMIT + 1) > in_last - in_first + 1 + BEAT_RUN_LIMIT)
      fail($sformatf("%0d beat-free cycles in %0d, more than the link rate leaves", in_gaps,
                     in_last - in_first + 1));
    if (in_rate < 128.0)
      fail($sformatf("input rate %0.2f below 128", in_rate));
    if (mix_rate < 128.0 || p128_rate < 128.0)
      fail($sformatf("output rate %0.2f (mix) %0.2f (128-byte posted) below 128", mix_rate, p128_rate));
    check_credits_idle("workload");
    check_counters("workload", 1'b0);
  endtask

  // ==========================================================================
  // Test: FEC, CRC, framing and sequence rules
  // ==========================================================================

  task automatic test_errors();
    watchdog_cycles = 8000;
    start_run();
    for (int i = 0; i < 60; i++)
      send(any_tlp(i % 5));

    // Clean and correctable flits
    repeat (3) send_payload();
    send_payload(C_ONE);
    send_payload(C_ALL3);
    send_payload(C_ONE, 1'b1);
    wait_beats();

    // One corrupted flit followed by good flits, then replay
    send_payload(C_UNC_EQUAL);
    repeat (3) send_payload();
    replay_after_nak();
    send_payload(C_CRC);
    send_payload();
    push_idle(3);
    send_payload();
    replay_after_nak();
    send_payload(C_MISCORRECT);
    send_payload(C_NONE, 1'b1);
    replay_after_nak();
    send_payload(C_UNC_NOPOS);
    send_payload();
    replay_after_nak();

    // A bad flit that was not payload: PFP = 0 on the next flit, so no Nak
    send_filler(FT_IDLE);
    send_filler(FT_IDLE, C_CRC);
    send_filler(FT_NOP);
    send_payload();
    send_payload(C_NONE, 1'b1);
    wait_beats();

    // Two bad flits: Nak even with PFP = 0
    send_filler(FT_IDLE, C_UNC_EQUAL);
    send_filler(FT_NOP, C_CRC);
    send_filler(FT_NOP);
    replay_after_nak();
    send_payload();

    // Framing: lone beat 1, beat 0 then a gap, beat 0 then beat 0
    wait_beats();
    push_lone_beat(1'b0);
    push_idle(1);
    send_payload();
    replay_after_nak();
    push_lone_beat(1'b1);
    push_idle(2);
    send_filler(FT_NOP);
    send_filler(FT_NOP);
    replay_after_nak();
    push_lone_beat(1'b1);
    send_payload();
    replay_after_nak();
    send_payload();

    // Duplicate, far ahead, explicit zero
    wait_beats();
    push_numbered(seq_add(receiver.expected, 1021));
    push_numbered(seq_add(receiver.expected, 1022));
    send_payload();
    wait_beats();
    push_numbered(seq_add(receiver.expected, 600));
    push_numbered(seq_add(receiver.expected, 300));
    replay_after_nak();
    send_payload();
    wait_beats();
    push_numbered(0);
    replay_after_nak();

    // Nothing to replay: the next flit carries E explicitly and ends NAK_SCHEDULED
    send_payload();
    wait_beats();
    if (receiver.nak_scheduled)
      fail("model still in NAK_SCHEDULED after an explicit flit with E");

    // NAK_SCHEDULED drops an implicit flit of the right number and NOP flits, and
    // answers an explicit duplicate with Nak(E) again
    send_payload(C_CRC);
    send_payload(C_NONE, 1'b0);
    wait_beats();
    wait_cycles(ACKNAK_LIMIT + 4);
    mac_commands.push_back({OP_IMPLICIT, 3'd0, 1'b1, 2'b00, 10'(receiver.expected)});
    send_filler(FT_NOP);
    wait_beats();
    push_numbered(seq_add(receiver.expected, 1022));
    push_numbered(seq_add(receiver.expected, 1023 - 511));
    replay_after_nak();

    // Rest of the TLPs with implicit and explicit numbers
    implicit_percent = 40;
    auto_source = 1'b1;
    drain("errors", 3000);
    if (receiver.count_duplicate < 5)
      fail($sformatf("model: %0d duplicates, the directed flits make 5", receiver.count_duplicate));
    $display("errors: %0d replays after a timeout", replay_timeouts);
    check_counters("errors", 1'b0);
    check_status("errors");
    clear_status(16'h00FF);
    check_status("errors after W1C");
    check_credits_idle("errors");
  endtask

  // ==========================================================================
  // Test: wrap past 1023, Ack flits, one corrected byte in every flit
  // ==========================================================================

  task automatic test_seqwrap();
    logic [31:0] data;
    watchdog_cycles = 8000;
    start_run();
    for (int i = 0; i < 300; i++)
      send(any_tlp($urandom_range(0, 4)));
    fill_mode = 1'b1;
    corrupt_every = C_ONE;
    implicit_percent = 30;
    auto_source = 1'b1;
    while (flits_sent < 1040)
      @(posedge clk);
    fill_mode = 1'b0;
    for (int c = 0; c < 3; c++)
      pending.clear(c);
    drain("seqwrap", 2000);
    corrupt_every = C_NONE;
    if (receiver.count_corrected != flits_sent || receiver.count_accepted != flits_sent)
      fail($sformatf("model: %0d flits sent, %0d corrected, %0d accepted", flits_sent, receiver.count_corrected,
                     receiver.count_accepted));
    if (receiver.count_accepted < 1024)
      fail("sequence number did not wrap");
    check_counters("seqwrap", 1'b0);
    ahb_expect(REG_SEQ, 32'(receiver.expected), 32'h3FF, "SEQ");
    check_credits_idle("seqwrap");
  endtask

  // ==========================================================================
  // Test: TLP formats, nullified, poisoned, OHC, malformed, NOP and IDLE flits
  // ==========================================================================

  // Nullified and malformed TLPs between stamped requests, all stored with no
  // fabric credit. Once credits flow, every later TLP of the group must follow
  // without a gap: a discard not popped and counted in its turn holds the next
  // TLP of its class and every request stamped after it.
  task automatic discard_case();
    tlp_c   group[$];
    tlp_c   t;
    longint released;
    longint last;
    int     expected_null;
    int     expected_malformed;
    expected_null = receiver.splitter.nullified_count + 4;
    expected_malformed = receiver.splitter.malformed_count + 2;
    group.push_back(mwr(64, 1'b0));
    t = mwr(256, 1'b1);
    t.want_null = 1'b1;
    group.push_back(t);
    group.push_back(mrd(1'b0));
    group.push_back(cpld(16, 64));
    group.push_back(build_tlp(8'h1F, 0, request_dw1(1'b0), $urandom(), $urandom(), 5'b0, 3'b0, 3'd0));
    group.push_back(mwr(64, 1'b1));
    t = cpld(64, 256);
    t.want_null = 1'b1;
    group.push_back(t);
    group.push_back(cpld(8, 32));
    t = mrd(1'b1);
    t.want_null = 1'b1;
    group.push_back(t);
    group.push_back(mrd(1'b0));
    group.push_back(build_tlp(T_MWR64, 16, request_dw1(1'b0), 32'h0, $urandom(), 5'b0, 3'b0, 3'd1));
    t = message();
    t.want_null = 1'b1;
    group.push_back(t);
    group.push_back(message());
    group.push_back(mrd(1'b0));
    group.push_back(cpld(0, 0, 3'd1));
    foreach (group[i])
      send_ordered(group[i]);
    auto_source = 1'b1;
    wait_fill(1000);
    while (partner.busy() || beat_queue.size() > 0)
      @(posedge clk);
    wait_cycles(COMMIT_MARGIN);
    if (issued[0] + issued[1] + issued[2] != 0)
      fail("discard case: a TLP issued with no fabric credit");

    // Credits from the fabric, one per class and kind per cycle
    released = cycle;
    for (int c = 0; c < 3; c++) begin
      owed_hdr[c] = 64;
      owed_lines[c] = 128;
    end
    drain("discard case", 400);
    last = 0;
    foreach (group[i])
      last = max_long(last, issued_at(group[i]));
    if (receiver.splitter.nullified_count != expected_null || receiver.splitter.malformed_count != expected_malformed)
      fail("discard case: the group did not split as built");
    if (last - released > 40)
      fail($sformatf("discard case: last TLP issued %0d cycles after the credits, limit 40", last - released));
    $display("discard case: group issued within %0d cycles of the credits", last - released);
  endtask

  // A stored TLP that continues into the next flit, then four 3-DW reads in the
  // same beat: the fourth stored start meets the continuation's bank and waits
  // for the next slot
  task automatic continuation_case();
    tlp_c t;
    for (int i = 0; i < 4; i++) begin
      t = mwr(16, 1'b1);
      t.force_span = 1'b1;
      send_ordered(t);
      for (int k = 0; k < 6; k++)
        send_ordered(mrd(1'b0));
    end
    auto_source = 1'b1;
    drain("continuation case", 600);
  endtask

  // A TLP that spans into the next flit and ends just before DW e of its first
  // beat, then one or two NOP DWs with random upper bytes, then a posted write
  // sized so that the start after it has bit 2 of its position set. The walk
  // enters that beat on the NOP and must find the second start through it.
  // Entries at DW 29 and 30 put the write at DW 30 or 31, from where it runs
  // into beat 1, or at DW 0 of beat 1. The exit of beat 0 is then read from
  // the second-step rows of DWs 29 and 30.
  task automatic nop_case();
    tlp_c span;
    tlp_c t;
    int   first;
    int   length;
    int   entries[$] = '{5, 9, 13, 17, 21, 25, 29, 30};
    foreach (entries[n]) begin
      int e = entries[n];
      for (int nops = 1; nops <= 2; nops++) begin
        span = mwr(4 * (e - 1), 1'b0);
        span.force_span = 1'b1;
        first = e + nops;
        length = 4;
        while (((first + length) & 4) == 0)
          length++;
        t = mwr(4 * (length - 3), 1'b0);
        t.nops_before = nops;

        // Both writes are handed over at once. A write held for its credit
        // leaves NOP DWs up to the end of the flit in its place.
        while (partner.busy() || ordered_pending.size() > 0 || !credit_fits(CLS_P, span.dcred + t.dcred, 2))
          @(posedge clk);
        send_ordered(span);
        send_ordered(t);
        send_ordered(mrd(1'b0));
        send_ordered(cpld(0, 0, 3'd1));
        auto_source = 1'b1;
      end
    end
    drain("nop case", 600);
  endtask

  // Messages, messages with data and malformed long writes, each alone in a
  // flit after NOP DWs, at every TLP position of the flit
  task automatic position_case();
    tlp_c t;
    for (int kind = 0; kind < 3; kind++) begin
      for (int position = 0; position < FLIT_DWS; position++) begin
        while (partner.busy() || ordered_pending.size() > 0)
          @(posedge clk);
        case (kind)
          0:       t = build_tlp(T_MSG + 8'(position % 8), 0, request_dw1(1'b0), $urandom(), $urandom(), 5'b0,
                                 3'b0, 3'd0);
          1:       t = build_tlp(T_MSGD + 8'(position % 8), 1 + position % 4, request_dw1(1'b0), $urandom(),
                                 $urandom(), 5'b0, 3'b0, 3'd0);
          default: t = build_tlp(T_MWR32, 129 + position, request_dw1(1'b0), $urandom(), 32'h0, 5'b0, 3'b0, 3'd0);
        endcase
        t.nops_before = position;
        send_ordered(t);
        auto_source = 1'b1;
      end
    end
    drain("position case", 600);
  endtask

  // Chains of a TLP of 3 to 24 DW, alone or with a 4- or 5-DW write after
  // it, then a write running on to where the next chain link enters at DW 1
  // to 6 of a later beat. That write ends in the next beat, or with more
  // than 32 DW left crosses it whole. The walk's two-step tables are thus read
  // from every early entry position, with second starts at every later one.
  // A chain starts on a fresh flit with full credits and ends when the caps
  // are used.
  function automatic tlp_c sized_tlp(int dws);
    return (dws == 3) ? mrd(1'b0) : mwr(4 * (dws - 3), 1'b0);
  endfunction

  function automatic bit step_fits(int link, int beat);
    int entry;
    int length;
    int variant;
    entry = link / 96 + 1;
    length = (link / 3) % 32;
    variant = link % 3;
    return entry + length + ((variant == 1) ? 5 : 0) <= ((beat == 0) ? 32 : 27) - 3;
  endfunction

  task automatic step_case();
    tlp_c t;
    int   links[$];
    int   link;
    int   next_link;
    int   beat;
    int   next_beat;
    int   crossed;
    int   length;
    int   position;
    int   posted;
    int   waited;
    for (int entry = 1; entry <= 6; entry++)
      for (length = 3; length <= 24; length++)
        for (int variant = 0; variant < 3; variant++)
          if (step_fits(96 * (entry - 1) + 3 * length + variant, 0))
            links.push_back(96 * (entry - 1) + 3 * length + variant);
    while (links.size() > 0) begin
      waited = 0;
      while ((partner.busy() || ordered_pending.size() > 0
              || ((fc_hdr_view[CLS_P] - consumed_hdr[CLS_P]) & 12'hFFF) < header_cap(CLS_P)
              || ((fc_hdr_view[CLS_NP] - consumed_hdr[CLS_NP]) & 12'hFFF) < header_cap(CLS_NP)) && waited < 200) begin
        @(posedge clk);
        waited++;
      end

      // Opening write from DW 0 into beat 1, else from DW 32 into the next flit
      link = -1;
      for (beat = 1; beat >= 0 && link < 0; beat--) begin
        foreach (links[i]) begin
          if (step_fits(links[i], beat)) begin
            link = links[i];
            links.delete(i);
            break;
          end
        end
      end
      beat++;
      if (link < 0)
        break;
      t = mwr(4 * (((beat == 1) ? 32 : 27) + link / 96 + 1 - 3), 1'b0);
      t.nops_before = (beat == 1) ? 0 : 32;
      send_ordered(t);
      posted = 1;
      forever begin
        length = (link / 3) % 32;
        position = link / 96 + 1 + length;
        send_ordered(sized_tlp(length));
        posted += (length > 3);
        if (link % 3 == 1) begin
          send_ordered(sized_tlp(4 + length % 2));
          position += 4 + length % 2;
          posted++;
        end
        if (link % 3 == 2) begin
          next_beat = 1;
          crossed = (beat == 0) ? 27 + 32 : 32;
        end
        else begin
          next_beat = 1 - beat;
          crossed = 0;
        end
        next_link = -1;
        if (posted + 3 <= header_cap(CLS_P)) begin
          foreach (links[i]) begin
            if (step_fits(links[i], next_beat)) begin
              next_link = links[i];
              links.delete(i);
              break;
            end
          end
        end
        send_ordered(mwr(4 * (((beat == 0) ? 32 : FLIT_DWS) - position - 3 + crossed
                              + ((next_link < 0) ? 5 : next_link / 96 + 1)), 1'b0));
        posted++;
        if (next_link < 0)
          break;
        link = next_link;
        beat = next_beat;
      end
      auto_source = 1'b1;
    end
    if (links.size() > 0)
      fail($sformatf("step case: %0d chain links never placed", links.size()));
    drain("step case", 600);
  endtask

  task automatic test_tlpformat();
    tlp_c t;
    watchdog_cycles = 8000;
    eligible_check = 1'b0;
    fab_cap_hdr = '{0, 0, 0};
    fab_cap_lines = '{0, 0, 0};
    start_run();
    fab_cap_hdr = '{64, 64, 64};
    fab_cap_lines = '{128, 128, 128};
    discard_case();
    continuation_case();
    nop_case();
    position_case();
    step_case();
    ahb_write(REG_IRQ_EN, 32'h0000_0030);

    for (int round = 0; round < 3; round++) begin
      // Nullified spanning TLPs of every class
      t = mwr(512, 1'b1);
      t.want_null = 1'b1;
      send(t);
      t = cpld(64, 256);
      t.want_null = 1'b1;
      send(t);
      t = mrd(1'b1);
      t.want_null = 1'b1;
      send(t);

      // Poisoned
      send(mwr(64, 1'b0, 1'b1));
      send(cpld(8, 32, 3'd0, 1'b0, 1'b1));

      // OHC beyond the stored six DWs
      send(mwr(128, 1'b1, 1'b0, 5'b11111));
      send(mrd(1'b0, 5'b00001));
      send(cpld(16, 64, 3'd0, 1'b0, 1'b0, 5'b01010));
      send(mwr(32, 1'b0, 1'b0, 5'b10100));
      send(mrd(1'b1, 5'b01110));

      // Other formats
      send(build_tlp(T_MSG + 8'(round), 0, request_dw1(1'b0), $urandom(), $urandom(), 5'b0, 3'b0, 3'd0));
      send(build_tlp(T_MSGD + 8'(round), 4, request_dw1(1'b0), $urandom(), $urandom(), 5'b0, 3'b0, 3'd0));
      send(build_tlp(T_FADD, 1, request_dw1(1'b0), $urandom(), 32'h0, 5'b0, 3'b0, 3'd0));
      send(build_tlp(8'h6D, 2, request_dw1(1'b0), 32'h1, $urandom(), 5'b0, 3'b0, 3'd0));
      send(build_tlp(T_CAS, 4, request_dw1(1'b0), $urandom(), 32'h0, 5'b0, 3'b0, 3'd0));
      send(cpld(0, 0, 3'd1));
      send(cpld(128, 512));
      t = mwr(512, 1'b1);
      t.force_span = 1'b1;
      send(t);

      // Malformed: unknown types, too long, trailer
      send(build_tlp(8'h1F, 0, request_dw1(1'b0), $urandom(), $urandom(), 5'b00011, 3'b0, 3'd0));
      send(build_tlp(8'h5B, 8, request_dw1(1'b0), $urandom(), $urandom(), 5'b0, 3'b0, 3'd0));
      send(build_tlp(T_MWR32, 129, request_dw1(1'b0), $urandom(), 32'h0, 5'b0, 3'b0, 3'd0));
      send(build_tlp(T_MWR64, 16, request_dw1(1'b0), 32'h0, $urandom(), 5'b0, 3'b0, 3'd1));
      send(build_tlp(T_CPLD, 4, request_dw1(1'b0), 32'h0200_0010, 32'h0, 5'b0, 3'b0, 3'd2));
      for (int i = 0; i < 10; i++)
        send(any_tlp($urandom_range(0, 4)));
    end

    // Every header length from 3 to 11 DW, with payloads from 1 to 40 DW
    for (int i = 0; i < 128; i++)
      send(mwr(4 * $urandom_range(1, 40), 1'($urandom_range(0, 1)), 1'b0, 5'($urandom_range(0, 31))));

    // Malformed writes of 600 and 1,024 DW, whose data credits need nine bits
    send(build_tlp(T_MWR64, 600, request_dw1(1'b0), 32'h0, $urandom(), 5'b0, 3'b0, 3'd0));
    send(build_tlp(T_MWR32, 0, request_dw1(1'b0), $urandom(), 32'h0, 5'b0, 3'b0, 3'd0));

    filler_percent = 25;
    implicit_percent = 25;
    auto_source = 1'b1;
    drain("tlpformat", 4000);
    filler_percent = 0;
    if (fillers_inside_span == 0)
      fail("no IDLE or NOP flit fell inside a spanning TLP");
    if (receiver.splitter.nullified_count != 13 || receiver.splitter.malformed_count != 17 + FLIT_DWS + 2)
      fail($sformatf("model: %0d nullified, %0d malformed TLPs", receiver.splitter.nullified_count,
                     receiver.splitter.malformed_count));
    hclk_wait(16);
    check_status("tlpformat");
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with MALFORMED and NULLIFIED enabled and set");
    clear_status(16'h0030);
    hclk_wait(4);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still high after W1C");
    check_counters("tlpformat", 1'b0);
    check_credits_idle("tlpformat");
  endtask

  // ==========================================================================
  // Test: dense beats of short requests up to the granted credits
  // ==========================================================================

  // Fabric header credits in the amounts given, one per class and cycle, with
  // none returned after them
  function automatic void release_headers(int posted, int nonposted, int completion);
    int count[3];
    count = '{posted, nonposted, completion};
    for (int c = 0; c < 3; c++) begin
      owed_hdr[c] += count[c];
      fab_budget_hdr[c] += count[c];
    end
  endfunction

  // Pops of one bank and class in consecutive cycles while later headers commit
  // to it: posted Msgs all go to bank 0 between completions that wait in banks 1
  // to 3 for fabric credits. The Msgs get their credits once a third of them is
  // stored, and the rest keep committing while the backlog is popped.
  task automatic header_case(int rounds);
    int pairs;
    int posted;
    int first;
    int waited;
    pairs = same_class_pairs;
    posted = (4 - receiver.splitter.stored_count % 4) % 4 + rounds;
    first = receiver.splitter.stored_count;
    align_bank();
    for (int r = 0; r < rounds; r++) begin
      send_ordered(message());
      for (int k = 0; k < 3; k++)
        send_ordered(cpld(0, 0, 3'd1));
    end
    auto_source = 1'b1;
    waited = 0;
    while (receiver.splitter.stored_count < first + 4 * (rounds / 3) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(COMMIT_MARGIN / 4);
    release_headers(posted, 0, 0);
    wait_fill(2000);
    if (ordered_pending.size() != 0)
      fail($sformatf("header case: %0d TLPs never found credits", ordered_pending.size()));
    wait_cycles(COMMIT_MARGIN + 2 * rounds);
    $display("header case: %0d pops of one bank and class in consecutive cycles", same_class_pairs - pairs);
    if (same_class_pairs == pairs)
      fail("header case: no two pops of one bank and class in consecutive cycles");
  endtask

  // Short one-line TLPs in rounds of four reads with data, four completions and
  // four posted writes, so that each class's k-th TLP is in bank k mod 4 at the
  // same line parity. Held back for header credits, then released, round robin
  // reads one payload group three cycles running while writes wait in the skid.
  // The NP data credit of one line bounds a backlog to a few rounds, so backlogs
  // are repeated until every region has wrapped. Discard pops join in. The line
  // pointers must still be as reset.
  task automatic skid_case(int backlogs, int rounds);
    tlp_c t;
    int   triples;
    int   count[3];
    triples = same_group_triples;
    eligible_check = 1'b0;
    auto_source = 1'b1;
    for (int n = 0; n < backlogs; n++) begin
      align_bank();
      count = '{(4 - receiver.splitter.stored_count % 4) % 4, 0, 0};
      for (int r = 0; r < rounds; r++) begin
        for (int k = 0; k < 12; k++) begin
          case (k / 4)
            0:       t = fetch_add(1);
            1:       t = cpld(4, 16);
            default: t = mwr(16, 1'($urandom_range(0, 1)));
          endcase
          t.want_null = ((n * rounds + r) % 5 == k / 4 + 1 && k % 4 == (n + r) % 4);
          if (!t.want_null)
            count[t.cls]++;
          send_ordered(t);
        end
      end
      wait_fill(1000);
      while (partner.busy() || beat_queue.size() > 0)
        @(posedge clk);
      wait_cycles(COMMIT_MARGIN);
      release_headers(count[0], count[1], count[2]);
      drain("skid case", 1000);
    end
    eligible_check = 1'b1;
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < 3; c++)
        if (line_count[b][c] <= line_slots(c))
          fail($sformatf("skid case: bank %0d class %0d took %0d lines, its region did not wrap", b, c,
                         line_count[b][c]));
    $display("skid case: %0d triples of one bank and line group in consecutive cycles", same_group_triples - triples);
    if (same_group_triples == triples)
      fail("skid case: no three classes read one line group in consecutive cycles");
  endtask

  // Fetch-and-adds of 33 to 36 DW take 9 data credits and two lines, the
  // most that the non-posted data cap lets the partner hold. One-credit
  // fetch-and-adds first bring its credits down to 1, so that the next data
  // step makes 9. The two-line TLP is stored in bank 0 behind 0 to 3 reads,
  // and once the earlier TLPs are gone, the fabric header credits for the
  // reads and for it are returned in consecutive cycles, so that it issues
  // right behind the reads.
  task automatic np_two_line_case();
    tlp_c two_line;
    int   data;
    int   messages;
    int   target;
    int   waited;
    for (int reads = 0; reads <= 3; reads++) begin
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        data = (fc_data_view[CLS_NP] - consumed_data[CLS_NP]) & 16'hFFFF;
      end while ((partner.busy() || pending_count() > 0 || beat_queue.size() > 0 || data < 2) && waited < 200);

      // Posted messages first, so that the two-line TLP goes to bank 0
      messages = (4 - (receiver.splitter.stored_count + data - 1 + reads) % 4) % 4;
      for (int i = 0; i < messages; i++)
        send_ordered(message());
      for (int i = 0; i + 1 < data; i++)
        send_ordered(fetch_add(1));
      for (int i = 0; i < reads; i++)
        send_ordered(mrd(1'b0));
      two_line = fetch_add(33 + reads);
      send_ordered(two_line);
      auto_source = 1'b1;
      waited = 0;
      while (!split_by_tag.exists(two_line.tag) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (!split_by_tag.exists(two_line.tag)) begin
        fail($sformatf("two-line case: %0d-DW fetch-and-add not sent on %0d non-posted data credits", 33 + reads,
                       (fc_data_view[CLS_NP] - consumed_data[CLS_NP]) & 16'hFFFF));
        break;
      end
      if (bank_of(two_line) != 0)
        fail($sformatf("two-line case: fetch-and-add stored in bank %0d, not 0", bank_of(two_line)));
      wait_cycles(COMMIT_MARGIN);

      target = issued[CLS_NP] + data - 1;
      release_headers(messages, data - 1, 0);
      waited = 0;
      while (issued[CLS_NP] < target && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(8);
      release_headers(0, reads + 1, 0);
      drain("two-line case", 400);
    end
  endtask

  // The burst of the beat queue derivation, four beats each with a NOP DW at
  // its first position and four short TLPs, then a fifth beat with the last
  // three starts that the caps allow. Payload flits of NOP DWs follow at the
  // link rate, so the backlog drains only in the beat-free cycles. No header
  // credit may be granted until the second of them.
  task automatic backlog_hold_case();
    int position;
    int first;
    int gaps;
    int limits[3];
    tlp_c t;
    while (partner.busy() || pending_count() > 0 || beat_queue.size() > 0)
      @(posedge clk);
    wait_cycles(64);
    for (int c = 0; c < 3; c++) begin
      limits[c] = fc_hdr_view[c];
      if (((fc_hdr_view[c] - consumed_hdr[c]) & 12'hFFF) != header_cap(c))
        fail($sformatf("backlog case: class %0d starts with %0d header credits, cap %0d", c,
                       (fc_hdr_view[c] - consumed_hdr[c]) & 12'hFFF, header_cap(c)));
    end
    position = 0;
    for (int b = 0; b < 5; b++) begin
      first = (b % 2 == 0) ? 0 : 32;
      for (int k = 0; k < 4 - b / 4; k++) begin
        case (k)
          1:       t = mrd(1'b0);
          2:       t = cpld(0, 0, 3'd1);
          default: t = mwr(4, 1'b0);
        endcase
        if (k == 0) begin
          t.nops_before = (first - position + FLIT_DWS) % FLIT_DWS + 1;
          position = first + 1;
        end
        position += t.slots.size();
        send_ordered(t);
      end
    end
    gaps = rate_gaps;
    fill_mode = 1'b1;
    auto_source = 1'b1;
    while (rate_gaps < gaps + 2) begin
      @(posedge clk);
      for (int c = 0; c < 3; c++) begin
        if (fc_hdr_view[c] != limits[c]) begin
          fail($sformatf("backlog case: class %0d header credit granted during a beat queue backlog", c));
          limits[c] = fc_hdr_view[c];
        end
      end
    end
    fill_mode = 1'b0;
    drain("backlog case", 600);
  endtask

  // Fabric header credits are given out by the cases themselves until the mix
  task automatic test_dense();
    tlp_c t;
    int headers;
    int waited;
    int np_before;
    int np_sent;
    int reachable;
    watchdog_cycles = 12000;
    fab_cap_hdr = '{0, 0, 0};
    fab_hold_hdr = '{1'b1, 1'b1, 1'b1};
    start_run();

    // Reads only: the full NP header allowance is granted
    waited = 0;
    headers = 0;
    while (waited < 300) begin
      @(posedge clk);
      waited++;
      headers = (fc_hdr_view[CLS_NP] - consumed_hdr[CLS_NP]) & 12'hFFF;
      if (headers == header_cap(CLS_NP))
        break;
    end
    if (headers != header_cap(CLS_NP))
      fail($sformatf("NPH outstanding %0d after reset, expected %0d", headers, header_cap(CLS_NP)));

    skid_case(10, 7);
    np_two_line_case();

    // Reads with no fabric credit until the smallest free header space over the
    // banks is used up: the first bank fills, with one slot left in each other
    reachable = headers_reachable(CLS_NP, receiver.splitter.stored_count % 4);
    np_before = consumed_hdr[CLS_NP];
    for (int i = 0; i < 200; i++)
      send(mrd(1'($urandom_range(0, 1))));
    auto_source = 1'b1;
    wait_fill(3000);
    np_sent = (consumed_hdr[CLS_NP] - np_before) & 12'hFFF;
    if (np_sent != reachable)
      fail($sformatf("%0d reads taken with NP held, expected %0d", np_sent, reachable));
    pending.clear(CLS_NP);

    // Reads still held; completions held too
    header_case(30);
    fab_cap_hdr = '{64, 64, 64};
    fab_hold_hdr = '{1'b0, 1'b0, 1'b0};
    for (int c = 0; c < 3; c++)
      owed_hdr[c] = 64;
    drain("reads", 2000);
    repeat (64) @(posedge clk);
    headers = (fc_hdr_view[CLS_NP] - consumed_hdr[CLS_NP]) & 12'hFFF;
    if (headers != header_cap(CLS_NP))
      fail($sformatf("NPH outstanding %0d after the reads drained, expected %0d", headers, header_cap(CLS_NP)));

    // Mixed short TLPs of every class, up to ten starts in a beat, with some
    // longer writes landing late in a slot. Some span into the next flit and
    // are nullified there, so that the beat queue takes NULL flags of both
    // values while it holds a backlog.
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(0, 9))
        0, 1:    t = mrd(1'b0);
        2, 3:    t = mrd(1'b1);
        4, 5:    t = mwr(4, 1'b0);
        6:       t = mwr(4 * $urandom_range(13, 28), 1'b0);
        7:       t = mwr(512, 1'b1);
        default: t = cpld(0, 0, 3'd1);
      endcase
      t.want_null = ($urandom_range(0, 9) == 0);
      send(t);
    end
    drain("dense mix", 3000);
    backlog_hold_case();
    check_credits_idle("dense");
    check_counters("dense", 1'b0);
  endtask

  // ==========================================================================
  // Test: ordering under starved fabric credits, more than 1,024 posted passing
  // ==========================================================================

  task automatic test_ordering();
    tlp_c        reads[$];
    tlp_c        t;
    tlp_c        held[$];
    logic [31:0] values[8];
    bit          pending_seen;
    longint      released;
    longint      ro_start;
    int          count;
    tlp_c        completion;
    watchdog_cycles = 9000;
    set_holds(1'b0, 1'b1, 1'b1);
    fab_cap_hdr[CLS_NP] = 0;
    fab_cap_lines[CLS_NP] = 0;
    start_run();
    fab_cap_hdr[CLS_NP] = 64;
    fab_cap_lines[CLS_NP] = 128;
    owed_hdr[CLS_NP] = 64;
    owed_lines[CLS_NP] = 128;

    // Reads at stored positions 0, 4 and 8 share bank 0 and wait for NP credits
    for (int i = 0; i < 9; i++) begin
      if (i % 4 == 0) begin
        t = mrd(1'b0);
        reads.push_back(t);
      end
      else begin
        t = mwr(4, 1'b0);
      end
      send_ordered(t);
    end
    completion = cpld(0, 0, 3'd1);
    send_ordered(completion);
    auto_source = 1'b1;
    wait_cycles(40);
    for (int i = 0; i < 1650; i++)
      send(mwr(4, 1'b0));

    // One NP credit each after 700, 1,100 and 1,630 posted issued: the last read has
    // more than 1,024 posted past it and a count 600 past its stamp
    for (int r = 0; r < 3; r++) begin
      count = (r == 0) ? 700 : (r == 1) ? 1100 : 1630;
      while (issued[CLS_P] < count)
        @(posedge clk);
      if (issued_at(reads[r]) != 0)
        fail($sformatf("read %0d issued with no NP credit", r));
      if (bank_of(reads[r]) != 0)
        fail($sformatf("read %0d stored in bank %0d, not 0", r, bank_of(reads[r])));
      released = cycle;
      fab_budget_hdr[CLS_NP] = 1;
      while (issued_at(reads[r]) == 0 && cycle < released + 64)
        @(posedge clk);
      if (issued_at(reads[r]) == 0)
        fail($sformatf("read %0d not issued within 64 cycles of its NP credit, %0d posted past it", r,
                       issued[CLS_P] - posted_before_of(reads[r])));
      else
        $display("read %0d issued %0d cycles after its NP credit with %0d posted past it", r,
                 issued_at(reads[r]) - released, issued[CLS_P] - posted_before_of(reads[r]));

      // By now only its bank's mark orders the completion stored after the first writes
      if (r == 0) begin
        released = cycle;
        fab_budget_hdr[CLS_CPL] = 1;
        while (issued_at(completion) == 0 && cycle < released + 64)
          @(posedge clk);
        if (issued_at(completion) == 0)
          fail($sformatf("completion not issued within 64 cycles of its credit, %0d posted past it",
                         issued[CLS_P] - posted_before_of(completion)));
      end
    end
    fab_hold[CLS_CPL] = 1'b0;
    drain("ordering reads", 600);

    // A completion without RO that spans two flits is held by posted writes
    // for 150 cycles, and no cycle may count as RO held
    hold_posted_writes();
    completion = cpld(16, 64);
    completion.force_span = 1'b1;
    send(completion);
    wait_cycles(150);
    if (issued_at(completion) != 0)
      fail("completion issued before an older posted write");
    snapshot(values, pending_seen);
    if (values[CNT_RO_HELD] !== 32'h0)
      fail($sformatf("CNT_RO_HELD %h with no RO completion sent", values[CNT_RO_HELD]));
    fab_hold[CLS_P] = 1'b0;
    drain("completion without RO held", 600);

    // Posted credits used up and held: later reads and completions wait behind the posted
    hold_posted_writes();
    t = mrd(1'b0);
    held.push_back(t);
    send(t);
    t = cpld(16, 64, 3'd0, 1'b1);
    t.force_span = 1'b1;
    held.push_back(t);
    send(t);
    t = cpld(8, 128);
    held.push_back(t);
    send(t);
    ro_start = cycle;
    wait_cycles(150);
    foreach (held[i])
      if (issued_at(held[i]) != 0)
        fail($sformatf("TLP %0d of class %0d issued before an older posted write", i, held[i].cls));
    snapshot(values, pending_seen);
    if ($isunknown(values[CNT_RO_HELD]) || values[CNT_RO_HELD] == 0
        || longint'(values[CNT_RO_HELD]) > cycle - ro_start)
      fail($sformatf("CNT_RO_HELD %0d over %0d cycles of an RO completion held by a posted write",
                     values[CNT_RO_HELD], cycle - ro_start));

    // Posted released: completions pass the read held for NP credits, which then follows
    fab_hold[CLS_P] = 1'b0;
    wait_cycles(150);
    if (issued_at(held[1]) == 0 || issued_at(held[2]) == 0)
      fail("completions did not pass a read held for NP credits");
    if (issued_at(held[0]) != 0)
      fail("read issued with no NP credit");
    fab_hold[CLS_NP] = 1'b0;
    drain("passing", 600);

    // Completion last flags on txl_cpl
    send(cpld(16, 64));
    send(cpld(16, 128));
    send(cpld(0, 0, 3'd2));
    send(cpld(128, 0));
    send(cpld(128, 512));
    send(cpld(4, 16, 3'd4));
    send(cpld(32, 4096));
    send(cpld(0, 0, 3'd1));
    send(cpld_lower_address(16, 62, 2'd2));
    send(cpld_lower_address(16, 62, 2'd3));
    send(cpld_lower_address(16, 64, 2'd1));
    send(cpld_lower_address(4, 13, 2'd3));
    drain("completions", 400);
    check_credits_idle("ordering");
  endtask

  // ==========================================================================
  // Test: credit return under starvation, replay with a nearly full bank
  // ==========================================================================

  // Header-only posted requests and completions, packed densely, take every
  // header credit over and over while no data credit is used. Once idle, each
  // class must again hold its full header allowance.
  task automatic header_only_burst(int count);
    int headers[3];
    int data[3];
    for (int i = 0; i < count; i++) begin
      send(message());
      send(cpld(0, 0, 3'd1));
    end
    auto_source = 1'b1;
    drain("header-only burst", 3000);
    check_credits_idle("after a header-only burst");
    for (int c = 0; c < 3; c++) begin
      headers[c] = (fc_hdr_view[c] - consumed_hdr[c]) & 12'hFFF;
      data[c] = (fc_data_view[c] - consumed_data[c]) & 16'hFFFF;
      if (c != CLS_NP && headers[c] != header_cap(c))
        fail($sformatf("class %0d: %0d header credits outstanding after a header-only burst, cap %0d", c,
                       headers[c], header_cap(c)));
    end
    $display("header-only burst: outstanding P %0d/%0d, NP %0d/%0d, Cpl %0d/%0d (headers/data)", headers[0],
             data[0], headers[1], data[1], headers[2], data[2]);
  endtask

  // One-credit fetch-and-adds leave the partner a single non-posted data
  // credit. A 32-byte compare-and-swap needs two, so a data step must be
  // granted on that remainder for it to be sent at all.
  task automatic np_remainder_case();
    tlp_c   swap;
    int     data;
    longint queued;
    queued = cycle;
    do begin
      @(posedge clk);
      data = (fc_data_view[CLS_NP] - consumed_data[CLS_NP]) & 16'hFFFF;
    end while ((partner.busy() || pending_count() > 0 || data < 2) && cycle < queued + 200);
    for (int i = 0; i + 1 < data; i++)
      send_ordered(fetch_add(1));
    swap = build_tlp(T_CAS, 8, request_dw1(1'b0), {$urandom()} & 32'hFFFF_FFE0, 32'h0, 5'b0, 3'b0, 3'd0);
    send_ordered(swap);
    auto_source = 1'b1;
    while (ordered_pending.size() > 1)
      @(posedge clk);
    data = (fc_data_view[CLS_NP] - consumed_data[CLS_NP]) & 16'hFFFF;
    if (ordered_pending.size() == 1 && data != 1)
      fail($sformatf("compare-and-swap queued with %0d non-posted data credits held, the case needs 1", data));
    queued = cycle;
    while (!split_by_tag.exists(swap.tag) && cycle < queued + 200)
      @(posedge clk);
    if (!split_by_tag.exists(swap.tag)) begin
      fail($sformatf("2-credit compare-and-swap not sent within 200 cycles, %0d non-posted data credits held",
                     (fc_data_view[CLS_NP] - consumed_data[CLS_NP]) & 16'hFFFF));
      if (ordered_pending.size() > 0 && ordered_pending[0] == swap)
        void'(ordered_pending.pop_front());
    end
    else
      $display("compare-and-swap sent %0d cycles after it was queued on 1 data credit", cycle - queued);
    drain("non-posted remainder", 600);
  endtask

  // 512-byte writes and completions, whose 32 data credits set bit 5, as
  // every TLP start of a beat after 0 to 3 short reads. Each group waits for
  // an idle partner and for all of its credits, so that it opens a fresh flit
  // and its starts share the first slot.
  task automatic late_long_tlp_case();
    tlp_c long_tlp;
    auto_source = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int reads = 0; reads <= 3; reads++) begin
        for (int kind = 0; kind < 2; kind++) begin
          long_tlp = (kind == 0) ? mwr(512, round == 1) : cpld(128, 512);
          while (partner.busy() || ordered_pending.size() > 0 || beat_queue.size() > 0
                 || !credit_fits(CLS_NP, 0, reads) || !credit_fits(long_tlp.cls, long_tlp.dcred))
            @(posedge clk);
          for (int i = 0; i < reads; i++)
            send_ordered(mrd(1'b0));
          send_ordered(long_tlp);
        end
      end
    end
    drain("late 512-byte TLPs", 2000);
    check_credits_idle("after late 512-byte TLPs");
  endtask

  // Edges from the one that takes beat 0 of a flit carrying a lone TLP to
  // the one that steps its class's header limit, returning the TLP's credit.
  // The banks are empty and the partner holds every header credit, so the
  // first step after the take is that TLP's.
  task automatic credit_loop_figure(string name, tlp_c t);
    int     c;
    int     steps;
    longint beat0;
    c = t.cls;
    wait_cycles(64);
    if (((fc_hdr_view[c] - consumed_hdr[c]) & 12'hFFF) != header_cap(c))
      fail($sformatf("credit loop %s: partner holds %0d header credits, cap %0d", name,
                     (fc_hdr_view[c] - consumed_hdr[c]) & 12'hFFF, header_cap(c)));
    steps = fc_hdr_steps[c];
    first_capture = -1;
    send(t);
    send_payload();
    drain($sformatf("credit loop %s", name), 400);
    wait_cycles(64);
    beat0 = first_capture;
    if (fc_hdr_steps[c] != steps + 1)
      fail($sformatf("credit loop %s: %0d header limit steps for one TLP", name, fc_hdr_steps[c] - steps));
    $display("credit loop %s: beat 0 taken at edge %0d, header limit stepped at edge %0d", name, beat0,
             fc_hdr_step_edge[c]);
    $display("FIGURE credit_loop_%s_cycles %0d", name, fc_hdr_step_edge[c] - beat0);
  endtask

  task automatic test_credits();
    tlp_c t;
    watchdog_cycles = 9000;
    start_run();

    // Credit loop of one TLP of each class, fabric taking it at once
    credit_loop_figure("posted", mwr(64, 1'b0));
    credit_loop_figure("nonposted", mrd(1'b0));
    credit_loop_figure("completion", cpld(16, 64));

    np_remainder_case();
    late_long_tlp_case();
    header_only_burst(200);

    // Posted region nearly full, then one 512-byte write spanning a replay
    set_holds(1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 120; i++)
      send(mwr(512, 1'b1));
    auto_source = 1'b1;
    wait_fill(3000);
    pending.clear(CLS_P);
    fab_budget_hdr[CLS_P] = 8;
    fab_budget_lines[CLS_P] = 32;
    t = mwr(512, 1'b1);
    t.force_span = 1'b1;
    send(t);
    corrupt_after_span = 1'b1;
    wait_fill(600);
    if (pending_count() != 0)
      fail("spanning write never found credits");
    wait_cycles(100);
    fab_hold[CLS_P] = 1'b0;
    drain("replay with a full bank", 2000);

    // Random mix with random starvation, corrupted flits and implicit numbers
    fab_random_hold = 60;
    implicit_percent = 20;
    for (int i = 0; i < 500; i++) begin
      if (i % 50 == 25)
        corrupt_queue.push_back(C_UNC_EQUAL);
      send(any_tlp($urandom_range(0, 4)));
    end
    for (int phase = 0; phase < 6; phase++) begin
      set_holds(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
      wait_cycles(150);
    end
    set_holds(1'b0, 1'b0, 1'b0);
    fab_random_hold = 0;
    drain("random starvation", 4000);
    check_credits_idle("credits");
    check_counters("credits", 1'b0);
  endtask

  // ==========================================================================
  // Test: AHB registers
  // ==========================================================================

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] values[8];
    bit          error;
    bit          pending_seen;
    watchdog_cycles = 8000;
    start_run();

    ahb_expect(REG_ID, 32'h5258_4C31, 32'hFFFF_FFFF, "ID");
    ahb_expect(REG_CTRL, 32'h0, 32'h1, "CTRL reset");
    ahb_expect(REG_IRQ_EN, 32'h0, 32'hFF, "IRQ_ENABLE reset");
    ahb_expect(REG_STATUS, 32'h0, 32'hFFFF_FF7F, "STATUS reset");
    ahb_write(REG_CTRL, 32'h1);
    ahb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL");
    ahb_write(REG_IRQ_EN, 32'h0000_00A5);
    ahb_expect(REG_IRQ_EN, 32'h0000_00A5, 32'hFF, "IRQ_ENABLE");
    ahb_write(REG_IRQ_EN, 32'h0);
    foreach (values[i])
      values[i] = 32'h0;
    ahb_expect(12'h044, 32'h0, 32'hFFFF_FFFF, "unmapped 0x044");
    ahb_expect(12'h018, 32'h0, 32'hFFFF_FFFF, "unmapped 0x018");
    ahb_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped 0xFFC");
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'b001, data, error);
    if (!error)
      fail("halfword read not answered with ERROR");
    ahb_transfer(1'b1, REG_CTRL, 32'h0, 3'b000, data, error);
    if (!error)
      fail("byte write not answered with ERROR");
    ahb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after a refused byte write");

    // Traffic with errors; counters cleared on snapshot
    for (int i = 0; i < 40; i++)
      send(any_tlp(i % 5));
    send_payload(C_ONE);
    send_payload(C_CRC);
    send_payload();
    replay_after_nak();
    auto_source = 1'b1;
    drain("ahb traffic", 2000);
    hclk_wait(16);
    snapshot(values, pending_seen);
    if (!pending_seen)
      fail("SNAPSHOT bit 1 never read 1 while the request was pending");
    for (int i = 0; i < 8; i++) begin
      if (i != CNT_RO_HELD && int'(values[i]) != expected_counter(i))
        fail($sformatf("counter %0d is %0d, expected %0d", i, values[i], expected_counter(i)));
      counter_base[i] = expected_counter(i);
    end
    check_counters("after clearing snapshot", 1'b1);

    // Sticky status, W1C and the interrupt
    check_status("ahb");
    ahb_write(REG_IRQ_EN, 32'h0000_000C);
    hclk_wait(4);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with CRC_FAIL and NAK set and enabled");
    clear_status(16'h0004);
    check_status("after W1C of CRC_FAIL");
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with NAK still set");
    ahb_write(REG_STATUS, 32'h0);
    hclk_wait(10);
    check_status("after a write of zero");
    clear_status(16'h0008);
    hclk_wait(2);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after every enabled bit was cleared");
    clear_status(16'hFFFF);
    check_status("after W1C of every bit");
    ahb_write(REG_IRQ_EN, 32'h0);
    ahb_write(REG_CTRL, 32'h0);
    check_counters("ahb end", 1'b0);
  endtask

  // ==========================================================================
  // Test: each reset alone in traffic, first transfers, minimum lengths
  // ==========================================================================

  task automatic first_ahb_after_hresetn(int low_cycles);
    logic [31:0] data;
    bit          error;
    ahb_request(1'b1, REG_IRQ_EN, 32'h0000_0011, 3'b010, low_cycles, data, error);
    if (error)
      fail("write in the first cycle after hresetn got ERROR");
    ahb_expect(REG_IRQ_EN, 32'h0000_0011, 32'hFF, "IRQ_ENABLE written in the first cycle after hresetn");
    ahb_write(REG_IRQ_EN, 32'h0);
  endtask

  task automatic test_reset();
    logic [31:0] values[8];
    bit          pending_seen;
    watchdog_cycles = 9000;
    fab_cap_hdr[CLS_NP] = 1;
    fab_cap_lines[CLS_NP] = 1;
    reset_noise = 1'b1;
    start_run();

    // The only NP credit arrived at E4: a read must still issue
    send(mrd(1'b0));
    auto_source = 1'b1;
    drain("first credit", 400);
    if (granted_hdr[CLS_NP] != 1)
      fail("fabric model gave more than one NP credit");
    fab_cap_hdr[CLS_NP] = 64;
    fab_cap_lines[CLS_NP] = 128;

    // rst_n alone in mid-traffic; AHB stays usable while it is low
    for (int i = 0; i < 200; i++)
      send(any_tlp($urandom_range(0, 4)));
    wait_cycles(150);
    clk_reset_assert();
    fork
      ahb_expect(REG_ID, 32'h5258_4C31, 32'hFFFF_FFFF, "ID with rst_n low");
    join_none
    repeat (16) @(posedge clk);

    // A payload flit needs no credit, so its beat 0 is driven for E4. A beat
    // taken earlier meets the lone beat 0 at E3, and a later start misses beat 0.
    for (int i = 0; i < 60; i++)
      send(any_tlp($urandom_range(0, 4)));
    send_payload();
    first_capture = -1;
    clk_reset_release();
    wait_released();
    drain("after rst_n", 3000);
    if (first_capture != release_edge)
      fail($sformatf("first beat after rst_n captured at %0d, E4 is %0d", first_capture, release_edge));
    check_counters("after rst_n", 1'b0);
    check_status("after rst_n");

    // hresetn alone in mid-traffic; the clk side goes on
    for (int i = 0; i < 200; i++)
      send(any_tlp($urandom_range(0, 4)));
    corrupt_queue.push_back(C_CRC);
    wait_cycles(100);
    hclk_reset(5, 1'b1);
    @(posedge hclk);
    ahb_expect(REG_IRQ_EN, 32'h0, 32'hFF, "IRQ_ENABLE after hresetn");
    ahb_expect(REG_CTRL, 32'h0, 32'h1, "CTRL after hresetn");
    drain("during hresetn", 4000);
    hclk_wait(16);
    check_counters("after hresetn", 1'b0);
    check_status("after hresetn");

    // First AHB transfer after hresetn at its minimum length
    first_ahb_after_hresetn(4);

    // Both at their minimum length together, in traffic
    for (int i = 0; i < 100; i++)
      send(any_tlp($urandom_range(0, 4)));
    wait_cycles(80);
    fork
      hclk_reset(4, 1'b0);
      begin
        clk_reset_assert();
        repeat (16) @(posedge clk);
        for (int i = 0; i < 60; i++)
          send(any_tlp($urandom_range(0, 4)));
        send_payload();
        first_capture = -1;
        clk_reset_release();
      end
    join
    wait_released();
    ahb_expect(REG_ID, 32'h5258_4C31, 32'hFFFF_FFFF, "ID after both resets");
    drain("after both resets", 3000);
    if (first_capture != release_edge)
      fail($sformatf("first beat after both resets captured at %0d, E4 is %0d", first_capture, release_edge));
    hclk_wait(16);
    check_counters("after both resets", 1'b0);
    check_status("after both resets");
    check_credits_idle("reset");
  endtask

  // ==========================================================================
  // Test: random start state, resets in every cycle of a domain crossing
  // ==========================================================================

  task automatic snapshot_request_then(int offset, bit clock_side);
    logic [31:0] data;
    bit          error;
    ahb_transfer(1'b1, REG_SNAPSHOT, 32'h1, 3'b010, data, error);
    if (clock_side) begin
      repeat (offset) @(posedge clk);
      clk_reset(16);
      wait_released();
    end
    else begin
      repeat (offset) @(posedge hclk);
      hclk_reset(4, 1'b0);
    end
  endtask

  task automatic w1c_then(int offset, bit clock_side);
    logic [31:0] data;
    bit          error;
    ahb_transfer(1'b1, REG_STATUS, 32'h0000_00FF, 3'b010, data, error);
    // A clear cut by hresetn may be lost; the next one must work
    status_may = clock_side ? 16'h0 : (status_must | status_may);
    status_must = '0;
    if (clock_side) begin
      repeat (offset) @(posedge clk);
      clk_reset(16);
      wait_released();
    end
    else begin
      repeat (offset) @(posedge hclk);
      hclk_reset(4, 1'b0);
    end
  endtask

  // A few flits with a CRC error to set status bits and move counters
  task automatic small_traffic();
    send(any_tlp($urandom_range(0, 4)));
    send(any_tlp($urandom_range(0, 4)));
    send_payload(C_CRC);
    send_payload(C_ONE);
    replay_after_nak();
    auto_source = 1'b1;
    drain("small traffic", 600);
    auto_source = 1'b0;
    hclk_wait(12);
  endtask

  task automatic test_reset_sweep();
    watchdog_cycles = 12000;
    start_run();
    check_status("from a random start");
    check_counters("from a random start", 1'b0);

    // Snapshot handshake cut by rst_n in each clk cycle, and by hresetn in each hclk cycle
    for (int offset = 0; offset < 12; offset++) begin
      small_traffic();
      snapshot_request_then(offset, 1'b1);
      hclk_wait(8);
      check_counters($sformatf("snapshot cut by rst_n at %0d", offset), 1'b0);
    end
    for (int offset = 0; offset < 6; offset++) begin
      small_traffic();
      snapshot_request_then(offset, 1'b0);
      @(posedge hclk);
      check_counters($sformatf("snapshot cut by hresetn at %0d", offset), 1'b0);
    end

    // W1C handshake cut the same ways
    for (int offset = 0; offset < 12; offset++) begin
      small_traffic();
      w1c_then(offset, 1'b1);
      hclk_wait(12);
      check_status($sformatf("W1C cut by rst_n at %0d", offset));
      small_traffic();
      check_status($sformatf("status set after W1C cut by rst_n at %0d", offset));
      clear_status(16'h00FF);
      check_status($sformatf("W1C after W1C cut by rst_n at %0d", offset));
    end
    for (int offset = 0; offset < 6; offset++) begin
      small_traffic();
      w1c_then(offset, 1'b0);
      hclk_wait(12);
      check_status($sformatf("W1C cut by hresetn at %0d", offset));
      small_traffic();
      clear_status(16'h00FF);
      check_status($sformatf("W1C after W1C cut by hresetn at %0d", offset));
    end
    check_credits_idle("reset sweep");
  endtask

  // ==========================================================================
  // Test: counter registers and SEQ across a reset of one domain
  // ==========================================================================

  // Counts since the last clearing snapshot, as a new snapshot must show them
  function automatic void bench_counts(output logic [31:0] counts[8]);
    for (int i = 0; i < 8; i++)
      counts[i] = 32'(expected_counter(i) - counter_base[i]);
  endfunction

  // RO_HELD is left out once an RO completion was sent
  function automatic bit counter_wrong(int index, logic [31:0] value, logic [31:0] expected);
    return $isunknown(value) || (!(index == CNT_RO_HELD && ro_sent) && value != expected);
  endfunction

  function automatic bit counters_match(logic [31:0] values[8], logic [31:0] expected[8]);
    for (int i = 0; i < 8; i++)
      if (counter_wrong(i, values[i], expected[i]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void expect_counters(string when, logic [31:0] values[8], logic [31:0] expected[8]);
    for (int i = 0; i < 8; i++)
      if (counter_wrong(i, values[i], expected[i]))
        fail($sformatf("%s: CNT_%s reads %0d, expected %0d", when, counter_name(i), values[i], expected[i]));
  endfunction

  function automatic void zero_counts(output logic [31:0] counts[8]);
    for (int i = 0; i < 8; i++)
      counts[i] = 32'd0;
  endfunction

  // Clean payload flits only, so CNT_ACCEPTED grows by exactly the count
  task automatic accept_flits(int count);
    int accepted;
    accepted = receiver.count_accepted;
    for (int i = 0; i < count; i++)
      send_payload();
    drain("payload flits", 4 * count + 400);
    if (receiver.count_accepted != accepted + count)
      fail($sformatf("bench accepted %0d of %0d payload flits", receiver.count_accepted - accepted, count));
    hclk_wait(12);
  endtask

  // Snapshot compared with the bench's counts, which it then clears if CTRL
  // asked for it
  task automatic checked_snapshot(string when, bit clearing, output logic [31:0] values[8]);
    logic [31:0] counts[8];
    bit          pending_seen;
    bench_counts(counts);
    snapshot(values, pending_seen);
    expect_counters(when, values, counts);
    if (clearing)
      for (int i = 0; i < 8; i++)
        counter_base[i] = expected_counter(i);
  endtask

  // Called with rst_n just asserted, which the caller releases afterwards. The
  // reads wait 4 clk edges for the core to enter reset and 8 hclk cycles more,
  // so rst_n stays low well past its minimum length.
  task automatic reads_in_clk_reset(string when, int seq_kept);
    repeat (4) @(posedge clk);
    hclk_wait(8);
    expect_seq_and_zeros(seq_kept, $sformatf("SEQ with rst_n low, %s", when), $sformatf("with rst_n low, %s", when));
  endtask

  // After E4 with no traffic: SEQ shows E within 8 hclk cycles, and every
  // counter register reads 0 until a snapshot is taken
  task automatic reads_after_clk_reset(string when);
    wait_released();
    // A read started after 5 hclk cycles samples its data at the 8th edge
    hclk_wait(5);
    expect_seq_and_zeros(receiver.expected, $sformatf("SEQ 8 hclk cycles after E4, %s", when),
                         $sformatf("after rst_n, %s", when));
  endtask

  task automatic expect_seq_and_zeros(int seq, string seq_when, string counters_when);
    logic [31:0] values[8];
    logic [31:0] zeros[8];
    zero_counts(zeros);
    ahb_expect(REG_SEQ, 32'(seq), 32'hFFFF_FFFF, seq_when);
    read_counters(values);
    expect_counters(counters_when, values, zeros);
  endtask

  // One read of SEQ in every hclk cycle until it shows the model's E, so
  // that the call returns a fixed time after the SEQ copy changed
  task automatic watch_seq(string when);
    int  expected;
    bit  seen;
    seen = 1'b0;
    @(posedge hclk);
    #0.1;
    ahb_address(1'b0, REG_SEQ, 3'b010);
    @(posedge hclk);
    for (int cycles = 0; cycles < 64 && !seen; cycles++) begin
      @(posedge hclk);
      expected = receiver.expected;
      seen = (ahb_hrdata === 32'(expected));
    end
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
    if (!seen)
      fail($sformatf("%s: SEQ never showed E = %0d", when, expected));
  endtask

  int cut_taken = 0;
  int cut_lost = 0;

  // Time from the last rising clk edge to a moment ahead of now, as the
  // bench's clock generator places the edges
  function automatic real clk_phase(real ahead);
    real since_first;
    since_first = $realtime + ahead - clk_period / 2.0;
    return since_first - clk_period * $floor(since_first / clk_period);
  endfunction

  // A clearing snapshot whose request hresetn cuts. The reset is first
  // sampled at the edge that launches the request (delay 0) or delay hclk
  // cycles later, and the launch falls in the given sixth of a clk period
  // after a rising clk edge. The request may be lost, leaving the
  // old snapshot and the counts, or taken, showing the new counts and
  // restarting the counters. After a failure the bench's counts follow the
  // design again, so that each case fails on its own.
  task automatic clearing_snapshot_cut(int delay, int sixth);
    logic [31:0] kept[8];
    logic [31:0] counts[8];
    logic [31:0] shown[8];
    logic [31:0] restarted[8];
    int          at_cut[8];
    bit          taken;
    bit          pending_seen;
    string       when;
    when = $sformatf("clearing snapshot cut by hresetn %0d hclk cycles after launch, clk phase %0d/6", delay, sixth);
    ahb_write(REG_CTRL, 32'h1);
    small_traffic();
    read_counters(kept);
    bench_counts(counts);
    if (counters_match(kept, counts))
      fail("bench: no traffic since the last snapshot");
    for (int i = 0; i < 8; i++)
      at_cut[i] = expected_counter(i);

    // Started just after an hclk edge E, the write launches at E + 3
    for (int edges = 0; edges < 64; edges++) begin
      @(posedge hclk);
      if (int'($floor(6.0 * clk_phase(3 * HCLK_PERIOD) / clk_period)) == sixth)
        break;
    end
    #0.05;
    fork
      ahb_write(REG_SNAPSHOT, 32'h1);
      begin
        do
          @(posedge hclk);
        while (!(ahb_htrans == 2'b10 && ahb_hwrite && ahb_haddr == REG_SNAPSHOT));
        repeat (delay) @(posedge hclk);
        #0.1;
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
      end
    join
    hclk_wait(12);

    // Registers: the new counts or the old snapshot
    read_counters(shown);
    taken = counters_match(shown, counts);
    if (taken) begin
      for (int i = 0; i < 8; i++)
        counter_base[i] = at_cut[i];
    end
    else if (!counters_match(shown, kept)) begin
      fail($sformatf("%s: registers hold neither the new counts nor the old snapshot", when));
      expect_counters($sformatf("%s, new counts", when), shown, counts);
    end

    // Counters: restarted only if the registers showed the new counts
    ahb_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, $sformatf("CTRL after a %s", when));
    bench_counts(counts);
    for (int i = 0; i < 8; i++)
      restarted[i] = 32'(expected_counter(i) - at_cut[i]);
    snapshot(shown, pending_seen);
    if (counters_match(shown, counts)) begin
      if (taken)
        cut_taken++;
      else
        cut_lost++;
    end
    else begin
      if (!taken && counters_match(shown, restarted))
        fail($sformatf("%s: the counters restarted, but the registers kept the old snapshot", when));
      else
        expect_counters($sformatf("snapshot after a %s", when), shown, counts);
      for (int i = 0; i < 8; i++)
        counter_base[i] = expected_counter(i) - int'(shown[i]);
    end
  endtask

  // A snapshot, then hresetn alone, after which the registers still hold it
  task automatic snapshot_across_hclk_reset(string name, bit clearing);
    logic [31:0] kept[8];
    logic [31:0] values[8];
    checked_snapshot($sformatf("%s before hresetn", name), clearing, kept);
    hclk_reset(4, 1'b0);
    @(posedge hclk);
    read_counters(values);
    expect_counters($sformatf("%s after hresetn alone", name), values, kept);
  endtask

  task automatic test_counters();
    logic [31:0] values[8];
    int          seq_kept;
    watchdog_cycles = 40000;
    start_run();

    // rst_n alone clears the counter registers, and SEQ keeps its value
    accept_flits(154);
    checked_snapshot("154 flits before rst_n", 1'b0, values);
    seq_kept = receiver.expected;
    ahb_expect(REG_SEQ, 32'(seq_kept), 32'hFFFF_FFFF, "SEQ before rst_n");
    clk_reset_assert();
    reads_in_clk_reset("after 154 flits", seq_kept);
    clk_reset_release();
    reads_after_clk_reset("after 154 flits");
    check_counters("first snapshot after rst_n", 1'b0);

    // Minimum length, read after release only
    accept_flits(61);
    checked_snapshot("61 flits before a minimum rst_n", 1'b0, values);
    clk_reset(16);
    reads_after_clk_reset("minimum rst_n after 61 flits");

    // hresetn alone keeps the counter registers
    accept_flits(93);
    small_traffic();
    snapshot_across_hclk_reset("snapshot", 1'b0);
    ahb_expect(REG_SNAPSHOT, 32'h0, 32'hFFFF_FFFF, "SNAPSHOT after hresetn alone");
    check_counters("snapshot after hresetn alone", 1'b0);

    // With COUNT_CLEAR_ON_SNAPSHOT, hresetn keeps the cleared snapshot and
    // CTRL returns to 0, so the next snapshot holds only the counts after it
    ahb_write(REG_CTRL, 32'h1);
    accept_flits(37);
    small_traffic();
    snapshot_across_hclk_reset("clearing snapshot", 1'b1);
    ahb_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after hresetn alone");
    accept_flits(22);
    checked_snapshot("snapshot of 22 flits after a clearing snapshot and hresetn", 1'b0, values);

    // Clearing snapshot cut by hresetn, over the clk phases at the launch
    clearing_snapshot_cut(0, 0);
    for (int sixth = 0; sixth < 6; sixth++)
      clearing_snapshot_cut(1, sixth);
    clearing_snapshot_cut(2, 0);
    $display("clearing snapshots cut by hresetn: %0d taken, %0d lost", cut_taken, cut_lost);
    small_traffic();
    check_counters("snapshot after traffic that followed the clearing snapshots cut by hresetn", 1'b0);

    // rst_n alone in each clk cycle of the SEQ round trip, counted from the
    // copy that shows E moved on by one more flit
    for (int offset = 0; offset < 16; offset++) begin
      small_traffic();
      checked_snapshot($sformatf("snapshot before rst_n at SEQ offset %0d", offset), 1'b0, values);
      send_payload();
      watch_seq($sformatf("flit before rst_n at SEQ offset %0d", offset));
      seq_kept = receiver.expected;
      repeat (offset) @(posedge clk);
      clk_reset_assert();
      reads_in_clk_reset($sformatf("SEQ round trip cut at offset %0d", offset), seq_kept);
      clk_reset_release();
      reads_after_clk_reset($sformatf("SEQ round trip cut at offset %0d", offset));
    end
    small_traffic();
    check_counters("after the SEQ round trips cut by rst_n", 1'b0);

    // rst_n alone while a snapshot request is pending. Whether it is taken
    // before the reset, lost, or taken after E4, the registers read 0 after
    // the release.
    ahb_write(REG_CTRL, 32'h0);
    for (int offset = 0; offset < 8; offset++) begin
      small_traffic();
      ahb_write(REG_SNAPSHOT, 32'h1);
      repeat (offset) @(posedge clk);
      clk_reset(16);
      reads_after_clk_reset($sformatf("snapshot cut by rst_n at %0d", offset));
      hclk_wait(12);
      ahb_expect(REG_SNAPSHOT, 32'h0, 32'hFFFF_FFFF, $sformatf("SNAPSHOT after a request cut by rst_n at %0d", offset));
      small_traffic();
      check_counters($sformatf("after a snapshot cut by rst_n at %0d", offset), 1'b0);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int model_errors;
    // Flops start at random values, the reset registers among them, so the
    // design's assertions are held off until the first release has reached them
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model_errors = self_check(4);
    if (model_errors != 0)
      fail($sformatf("reference model self-check: %0d errors", model_errors));
    case (test_name)
      "workload":    test_workload();
      "errors":      test_errors();
      "seqwrap":     test_seqwrap();
      "tlpformat":   test_tlpformat();
      "dense":       test_dense();
      "ordering":    test_ordering();
      "credits":     test_credits();
      "ahb":         test_ahb();
      "reset":       test_reset();
      "reset_sweep": test_reset_sweep();
      "counters":    test_counters();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d cycles, %0d flits, Ack/Nak latency %0d, TLPs issued P %0d NP %0d Cpl %0d, %0d eligible checks",
             test_name, cycle, flits_sent, ack_latency, issued[0], issued[1], issued[2], eligible_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
