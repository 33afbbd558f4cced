// ============================================================================
// rxtl.sv : receive data-link and transaction layer top
// ============================================================================
module rxtl
  import rxtl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,

  input  logic                      mac_valid,
  input  logic                      mac_first,
  input  logic [BEAT_BITS-1:0]      mac_data,

  output logic                      txl_acknak_valid,
  output logic                      txl_acknak_nak,
  output logic [SEQ_BITS-1:0]       txl_acknak_seq,
  output logic                      txl_dlp_valid,
  output logic [47:0]               txl_dlp_data,
  output logic [11:0]               txl_fc_ph,
  output logic [15:0]               txl_fc_pd,
  output logic [11:0]               txl_fc_nph,
  output logic [15:0]               txl_fc_npd,
  output logic [11:0]               txl_fc_cplh,
  output logic [15:0]               txl_fc_cpld,
  output logic                      txl_cpl_valid,
  output logic [13:0]               txl_cpl_tag,
  output logic                      txl_cpl_last,
  output logic [5:0]                txl_cpl_dcred,

  output logic                      fab_tlp_hdr_valid,
  output logic [HDR_BITS-1:0]       fab_tlp_hdr,
  output logic [1:0]                fab_tlp_class,
  output logic                      fab_tlp_data_valid,
  output logic [LINE_BITS-1:0]      fab_tlp_data,
  output logic                      fab_tlp_data_last,
  input  logic [2:0]                fab_crd_hdr,
  input  logic [2:0]                fab_crd_data,

  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_irq,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [CHAINS-1:0]         scan_in,
  output logic [CHAINS-1:0]         scan_out
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------
  logic                      test_enable;
  logic                      flit_check_rst_n;
  logic [BANKS-1:0]          bank_rst_n;
  logic                      top_rst_n;

  logic                      check_acknak_valid;
  logic                      check_acknak_nak;
  logic [SEQ_BITS-1:0]       check_acknak_seq;
  logic                      check_dlp_valid;
  logic [47:0]               check_dlp_data;

  logic                      beat_w_valid;
  logic [BEAT_BITS-1:0]      beat_w_data;
  logic [BEAT_DESC_BITS-1:0] beat_w_desc;
  logic                      beat_e_valid;
  logic [BEAT_BITS-1:0]      beat_e_data;
  logic [BEAT_DESC_BITS-1:0] beat_e_desc;
  logic                      beat_1to0_valid;
  logic [BEAT_BITS-1:0]      beat_1to0_data;
  logic [BEAT_DESC_BITS-1:0] beat_1to0_desc;
  logic                      beat_2to3_valid;
  logic [BEAT_BITS-1:0]      beat_2to3_data;
  logic [BEAT_DESC_BITS-1:0] beat_2to3_desc;
  logic                      unused_beat0_valid;
  logic [BEAT_BITS-1:0]      unused_beat0_data;
  logic [BEAT_DESC_BITS-1:0] unused_beat0_desc;
  logic                      unused_beat3_valid;
  logic [BEAT_BITS-1:0]      unused_beat3_data;
  logic [BEAT_DESC_BITS-1:0] unused_beat3_desc;

  logic [3:0]                beat_take_valid;
  logic [7:0]                beat_take_class;
  logic [3:0]                beat_take_stored;
  logic [7:0]                beat_take_bank;
  logic [11:0]               beat_take_lines;
  logic [35:0]               beat_take_dcred;
  logic                      beat_take_backlog;

  logic [15:0]               status_flags;
  logic [15:0]               status_clear;
  logic [7:0]                status_event;
  logic [SEQ_BITS-1:0]       status_expected_seq;
  logic                      unused_status;

  logic [5:0]                head_valid   [BANKS];
  logic [5:0]                head_ordered [BANKS];
  logic [5:0]                head_discard [BANKS];
  logic [5:0]                head_ro      [BANKS];
  logic [59:0]               head_seq     [BANKS];
  logic [59:0]               head_stamp   [BANKS];
  logic [17:0]               head_lines   [BANKS];
  logic                      pop_valid    [BANKS];
  logic [1:0]                pop_class    [BANKS];
  logic [STAMP_BITS-1:0]     pop_posted_count [BANKS];

  logic                      chain_0to1_hdr_valid;
  logic [HDR_BITS-1:0]       chain_0to1_hdr;
  logic                      chain_0to1_data_valid;
  logic [LINE_BITS-1:0]      chain_0to1_data;
  logic                      chain_3to2_hdr_valid;
  logic [HDR_BITS-1:0]       chain_3to2_hdr;
  logic                      chain_3to2_data_valid;
  logic [LINE_BITS-1:0]      chain_3to2_data;
  logic                      west_hdr_valid;
  logic [HDR_BITS-1:0]       west_hdr;
  logic                      west_data_valid;
  logic [LINE_BITS-1:0]      west_data;
  logic                      east_hdr_valid;
  logic [HDR_BITS-1:0]       east_hdr;
  logic                      east_data_valid;
  logic [LINE_BITS-1:0]      east_data;

  logic [CLASSES-1:0]        fabric_hdr_ok;
  logic [MAX_TLP_LINES:1]    fabric_lines_ok [CLASSES];
  logic [CLASSES-1:0]        used_hdr;
  logic [2:0]                used_lines [CLASSES];

  logic                      issue_valid;
  logic [1:0]                issue_bank;
  logic [1:0]                issue_class;
  logic                      issue_discard;
  logic [2:0]                issue_lines;
  logic                      ro_held;
  logic [2:0]                sent_class;

  logic                      snapshot_req;
  logic                      snapshot_ack;
  logic                      snapshot_capture;
  logic                      snapshot_clear;
  logic [31:0]               snapshot_check [4];
  logic [31:0]               snapshot_issue [4];
  logic [31:0]               snapshot_all   [8];
  logic                      seq_req;
  logic                      seq_ack;
  logic [SEQ_BITS-1:0]       seq_hold;
  logic                      core_reset;
  logic [15:0]               clear_req;
  logic [15:0]               clear_ack;
  logic                      unused_top_scan;

  assign test_enable = scan_en | test_mode;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  rt_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .flit_check_rst_n (flit_check_rst_n),
    .bank_rst_n       (bank_rst_n),
    .top_rst_n        (top_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Flit check
  // ---------------------------------------------------------------------------
  flit_check u_flit_check (
    .clk                 (clk),
    .rst_n               (flit_check_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:0]),
    .scan_out            (scan_out[31:0]),
    .mac_valid           (mac_valid),
    .mac_first           (mac_first),
    .mac_data            (mac_data),
    .txl_acknak_valid    (check_acknak_valid),
    .txl_acknak_nak      (check_acknak_nak),
    .txl_acknak_seq      (check_acknak_seq),
    .txl_dlp_valid       (check_dlp_valid),
    .txl_dlp_data        (check_dlp_data),
    .beat_w_valid        (beat_w_valid),
    .beat_w_data         (beat_w_data),
    .beat_w_desc         (beat_w_desc),
    .beat_e_valid        (beat_e_valid),
    .beat_e_data         (beat_e_data),
    .beat_e_desc         (beat_e_desc),
    .beat_take_valid     (beat_take_valid),
    .beat_take_class     (beat_take_class),
    .beat_take_stored    (beat_take_stored),
    .beat_take_bank      (beat_take_bank),
    .beat_take_lines     (beat_take_lines),
    .beat_take_dcred     (beat_take_dcred),
    .beat_take_backlog   (beat_take_backlog),
    .status_flags        (status_flags),
    .status_clear        (status_clear),
    .status_event        (status_event),
    .status_expected_seq (status_expected_seq)
  );

  // ---------------------------------------------------------------------------
  // Queue banks
  // ---------------------------------------------------------------------------
  // Banks 1 and 2 are the inner banks. The beat runs outwards and the output
  // chain inwards, so the outer banks leave their beat outputs open and take
  // no chain input.
  queue_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[43:32]),
    .scan_out          (scan_out[43:32]),
    .bank_index        (2'd0),
    .beat_in_valid     (beat_1to0_valid),
    .beat_in_data      (beat_1to0_data),
    .beat_in_desc      (beat_1to0_desc),
    .beat_out_valid    (unused_beat0_valid),
    .beat_out_data     (unused_beat0_data),
    .beat_out_desc     (unused_beat0_desc),
    .head_valid        (head_valid[0]),
    .head_ordered      (head_ordered[0]),
    .head_discard      (head_discard[0]),
    .head_ro           (head_ro[0]),
    .head_seq          (head_seq[0]),
    .head_stamp        (head_stamp[0]),
    .head_lines        (head_lines[0]),
    .pop_valid         (pop_valid[0]),
    .pop_class         (pop_class[0]),
    .pop_posted_count  (pop_posted_count[0]),
    .out_in_hdr_valid  (1'b0),
    .out_in_hdr        ('0),
    .out_in_data_valid (1'b0),
    .out_in_data       ('0),
    .out_hdr_valid     (chain_0to1_hdr_valid),
    .out_hdr           (chain_0to1_hdr),
    .out_data_valid    (chain_0to1_data_valid),
    .out_data          (chain_0to1_data)
  );

  queue_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[55:44]),
    .scan_out          (scan_out[55:44]),
    .bank_index        (2'd1),
    .beat_in_valid     (beat_w_valid),
    .beat_in_data      (beat_w_data),
    .beat_in_desc      (beat_w_desc),
    .beat_out_valid    (beat_1to0_valid),
    .beat_out_data     (beat_1to0_data),
    .beat_out_desc     (beat_1to0_desc),
    .head_valid        (head_valid[1]),
    .head_ordered      (head_ordered[1]),
    .head_discard      (head_discard[1]),
    .head_ro           (head_ro[1]),
    .head_seq          (head_seq[1]),
    .head_stamp        (head_stamp[1]),
    .head_lines        (head_lines[1]),
    .pop_valid         (pop_valid[1]),
    .pop_class         (pop_class[1]),
    .pop_posted_count  (pop_posted_count[1]),
    .out_in_hdr_valid  (chain_0to1_hdr_valid),
    .out_in_hdr        (chain_0to1_hdr),
    .out_in_data_valid (chain_0to1_data_valid),
    .out_in_data       (chain_0to1_data),
    .out_hdr_valid     (west_hdr_valid),
    .out_hdr           (west_hdr),
    .out_data_valid    (west_data_valid),
    .out_data          (west_data)
  );

  queue_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[67:56]),
    .scan_out          (scan_out[67:56]),
    .bank_index        (2'd2),
    .beat_in_valid     (beat_e_valid),
    .beat_in_data      (beat_e_data),
    .beat_in_desc      (beat_e_desc),
    .beat_out_valid    (beat_2to3_valid),
    .beat_out_data     (beat_2to3_data),
    .beat_out_desc     (beat_2to3_desc),
    .head_valid        (head_valid[2]),
    .head_ordered      (head_ordered[2]),
    .head_discard      (head_discard[2]),
    .head_ro           (head_ro[2]),
    .head_seq          (head_seq[2]),
    .head_stamp        (head_stamp[2]),
    .head_lines        (head_lines[2]),
    .pop_valid         (pop_valid[2]),
    .pop_class         (pop_class[2]),
    .pop_posted_count  (pop_posted_count[2]),
    .out_in_hdr_valid  (chain_3to2_hdr_valid),
    .out_in_hdr        (chain_3to2_hdr),
    .out_in_data_valid (chain_3to2_data_valid),
    .out_in_data       (chain_3to2_data),
    .out_hdr_valid     (east_hdr_valid),
    .out_hdr           (east_hdr),
    .out_data_valid    (east_data_valid),
    .out_data          (east_data)
  );

  queue_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[79:68]),
    .scan_out          (scan_out[79:68]),
    .bank_index        (2'd3),
    .beat_in_valid     (beat_2to3_valid),
    .beat_in_data      (beat_2to3_data),
    .beat_in_desc      (beat_2to3_desc),
    .beat_out_valid    (unused_beat3_valid),
    .beat_out_data     (unused_beat3_data),
    .beat_out_desc     (unused_beat3_desc),
    .head_valid        (head_valid[3]),
    .head_ordered      (head_ordered[3]),
    .head_discard      (head_discard[3]),
    .head_ro           (head_ro[3]),
    .head_seq          (head_seq[3]),
    .head_stamp        (head_stamp[3]),
    .head_lines        (head_lines[3]),
    .pop_valid         (pop_valid[3]),
    .pop_class         (pop_class[3]),
    .pop_posted_count  (pop_posted_count[3]),
    .out_in_hdr_valid  (1'b0),
    .out_in_hdr        ('0),
    .out_in_data_valid (1'b0),
    .out_in_data       ('0),
    .out_hdr_valid     (chain_3to2_hdr_valid),
    .out_hdr           (chain_3to2_hdr),
    .out_data_valid    (chain_3to2_data_valid),
    .out_data          (chain_3to2_data)
  );

  // ---------------------------------------------------------------------------
  // Issue unit and fabric credits
  // ---------------------------------------------------------------------------
  rt_fabric_credit u_fabric_credit (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .pin_rst_n    (rst_n),
    .fab_crd_hdr  (fab_crd_hdr),
    .fab_crd_data (fab_crd_data),
    .used_hdr     (used_hdr),
    .used_lines   (used_lines),
    .hdr_ok       (fabric_hdr_ok),
    .lines_ok     (fabric_lines_ok)
  );

  rt_issue u_issue (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .pin_rst_n        (rst_n),
    .head_valid       (head_valid),
    .head_ordered     (head_ordered),
    .head_discard     (head_discard),
    .head_ro          (head_ro),
    .head_seq         (head_seq),
    .head_stamp       (head_stamp),
    .head_lines       (head_lines),
    .fabric_hdr_ok    (fabric_hdr_ok),
    .fabric_lines_ok  (fabric_lines_ok),
    .pop_valid        (pop_valid),
    .pop_class        (pop_class),
    .pop_posted_count (pop_posted_count),
    .used_hdr         (used_hdr),
    .used_lines       (used_lines),
    .issue_valid      (issue_valid),
    .issue_bank       (issue_bank),
    .issue_class      (issue_class),
    .issue_discard    (issue_discard),
    .issue_lines      (issue_lines),
    .ro_held          (ro_held)
  );

  // ---------------------------------------------------------------------------
  // Fabric channel
  // ---------------------------------------------------------------------------
  rt_fabric_out u_fabric_out (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .test_enable        (test_enable),
    .issue_valid        (issue_valid),
    .issue_class        (issue_class),
    .issue_discard      (issue_discard),
    .issue_lines        (issue_lines),
    .issue_east         (issue_bank[1]),
    .west_hdr_valid     (west_hdr_valid),
    .west_hdr           (west_hdr),
    .west_data_valid    (west_data_valid),
    .west_data          (west_data),
    .east_hdr_valid     (east_hdr_valid),
    .east_hdr           (east_hdr),
    .east_data_valid    (east_data_valid),
    .east_data          (east_data),
    .fab_tlp_hdr_valid  (fab_tlp_hdr_valid),
    .fab_tlp_hdr        (fab_tlp_hdr),
    .fab_tlp_class      (fab_tlp_class),
    .fab_tlp_data_valid (fab_tlp_data_valid),
    .fab_tlp_data       (fab_tlp_data),
    .fab_tlp_data_last  (fab_tlp_data_last),
    .txl_cpl_valid      (txl_cpl_valid),
    .txl_cpl_tag        (txl_cpl_tag),
    .txl_cpl_last       (txl_cpl_last),
    .txl_cpl_dcred      (txl_cpl_dcred),
    .sent_class         (sent_class)
  );

  // ---------------------------------------------------------------------------
  // Flow-control credit return
  // ---------------------------------------------------------------------------
  rt_fc_return u_fc_return (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .pin_rst_n         (rst_n),
    .beat_take_valid   (beat_take_valid),
    .beat_take_class   (beat_take_class),
    .beat_take_stored  (beat_take_stored),
    .beat_take_bank    (beat_take_bank),
    .beat_take_lines   (beat_take_lines),
    .beat_take_dcred   (beat_take_dcred),
    .beat_take_backlog (beat_take_backlog),
    .pop_valid         (issue_valid),
    .pop_bank          (issue_bank),
    .pop_class         (issue_class),
    .pop_lines         (issue_lines),
    .txl_fc_ph         (txl_fc_ph),
    .txl_fc_pd         (txl_fc_pd),
    .txl_fc_nph        (txl_fc_nph),
    .txl_fc_npd        (txl_fc_npd),
    .txl_fc_cplh       (txl_fc_cplh),
    .txl_fc_cpld       (txl_fc_cpld)
  );

  // ---------------------------------------------------------------------------
  // Ack/Nak and DLP
  // ---------------------------------------------------------------------------
  rt_link_out u_link_out (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .acknak_valid     (check_acknak_valid),
    .acknak_nak       (check_acknak_nak),
    .acknak_seq       (check_acknak_seq),
    .dlp_valid        (check_dlp_valid),
    .dlp_data         (check_dlp_data),
    .txl_acknak_valid (txl_acknak_valid),
    .txl_acknak_nak   (txl_acknak_nak),
    .txl_acknak_seq   (txl_acknak_seq),
    .txl_dlp_valid    (txl_dlp_valid),
    .txl_dlp_data     (txl_dlp_data)
  );

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  // Flit events count beside the flit check, issue events beside the issue
  // unit. A failed flit may raise the uncorrectable and CRC events together.
  rt_counters #(
    .COUNT (4)
  ) u_check_counters (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .test_enable      (test_enable),
    .event_in         ({status_event[4], status_event[3], status_event[1] | status_event[2], status_event[0]}),
    .capture          (snapshot_capture),
    .clear_on_capture (snapshot_clear),
    .snapshot         (snapshot_check)
  );

  rt_counters #(
    .COUNT (4)
  ) u_issue_counters (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .test_enable      (test_enable),
    .event_in         ({sent_class[CLASS_CPL], sent_class[CLASS_NP], sent_class[CLASS_P], ro_held}),
    .capture          (snapshot_capture),
    .clear_on_capture (snapshot_clear),
    .snapshot         (snapshot_issue)
  );

  // ---------------------------------------------------------------------------
  // Register file crossings
  // ---------------------------------------------------------------------------
  rt_status_clk u_status_clk (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .core_reset       (core_reset),
    .snapshot_req     (snapshot_req),
    .snapshot_ack     (snapshot_ack),
    .snapshot_capture (snapshot_capture),
    .seq_req          (seq_req),
    .seq_ack          (seq_ack),
    .expected_seq     (status_expected_seq),
    .seq_hold         (seq_hold),
    .clear_req        (clear_req),
    .clear_ack        (clear_ack),
    .status_clear     (status_clear)
  );

  assign unused_status = ^status_event[7:5];

  for (genvar i = 0; i < 4; i++) begin : g_snapshot
    assign snapshot_all[i]     = snapshot_check[i];
    assign snapshot_all[i + 4] = snapshot_issue[i];
  end

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  rt_regfile u_regfile (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .test_enable      (test_enable),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_irq          (ahb_irq),
    .status_async     (status_flags),
    .clear_req        (clear_req),
    .clear_ack        (clear_ack),
    .snapshot_req     (snapshot_req),
    .snapshot_ack     (snapshot_ack),
    .snapshot_clear   (snapshot_clear),
    .snapshot_async   (snapshot_all),
    .seq_req          (seq_req),
    .seq_ack          (seq_ack),
    .seq_async        (seq_hold),
    .core_reset_async (core_reset)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The top chains are stitched by the flow.
  assign scan_out[CHAINS-1:80] = '0;
  assign unused_top_scan       = ^scan_in[CHAINS-1:80];

endmodule
