// ============================================================================
// flit_check.sv : FEC, CRC, sequence and TLP split partition
// ============================================================================
module flit_check
  import rxtl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [FC_CHAINS-1:0]      scan_in,
  output logic [FC_CHAINS-1:0]      scan_out,

  input  logic                      mac_valid,
  input  logic                      mac_first,
  input  logic [BEAT_BITS-1:0]      mac_data,

  output logic                      txl_acknak_valid,
  output logic                      txl_acknak_nak,
  output logic [SEQ_BITS-1:0]       txl_acknak_seq,
  output logic                      txl_dlp_valid,
  output logic [47:0]               txl_dlp_data,

  output logic                      beat_w_valid,
  output logic [BEAT_BITS-1:0]      beat_w_data,
  output logic [BEAT_DESC_BITS-1:0] beat_w_desc,
  output logic                      beat_e_valid,
  output logic [BEAT_BITS-1:0]      beat_e_data,
  output logic [BEAT_DESC_BITS-1:0] beat_e_desc,

  output logic [3:0]                beat_take_valid,
  output logic [7:0]                beat_take_class,
  output logic [3:0]                beat_take_stored,
  output logic [7:0]                beat_take_bank,
  output logic [11:0]               beat_take_lines,
  output logic [35:0]               beat_take_dcred,
  output logic                      beat_take_backlog,

  output logic [15:0]               status_flags,
  input  logic [15:0]               status_clear,
  output logic [7:0]                status_event,
  output logic [SEQ_BITS-1:0]       status_expected_seq
);

  // --------------------------------------------------------------------------
  // Reset and test
  // --------------------------------------------------------------------------
  logic reset_n;
  logic test_enable;
  logic scan_unused;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign test_enable = scan_en | test_mode;
  assign scan_unused = |scan_in;
  assign scan_out    = '0;

  // --------------------------------------------------------------------------
  // Input registers and framing
  // --------------------------------------------------------------------------
  logic [1023:0] beat0_q;
  logic [863:0]  beat1_body;
  logic [159:0]  beat1_tail;
  logic          beat_valid_q;
  logic          beat_first_q;
  logic [1023:0] tree_q;
  logic          flit_take;
  logic          token_valid_q;
  logic          token_framed_q;

  fc_ingress u_ingress (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .mac_valid      (mac_valid),
    .mac_first      (mac_first),
    .mac_data       (mac_data),
    .beat0_q        (beat0_q),
    .beat1_body     (beat1_body),
    .beat1_tail     (beat1_tail),
    .beat_valid_q   (beat_valid_q),
    .beat_first_q   (beat_first_q),
    .tree_q         (tree_q),
    .flit_take      (flit_take),
    .token_valid_q  (token_valid_q),
    .token_framed_q (token_framed_q)
  );

  // --------------------------------------------------------------------------
  // Syndromes and raw CRC
  // --------------------------------------------------------------------------
  logic [63:0] tree_crc;
  logic [23:0] tree_s0;
  logic [23:0] tree_s1;
  logic [63:0] crc_calc_q;
  logic [63:0] crc_sent_q;
  logic [47:0] dlp_raw_q;
  logic [23:0] s0;
  logic [23:0] s1;

  fc_check_tree u_check_tree (
    .block      (tree_q),
    .crc        (tree_crc),
    .s0         (tree_s0),
    .s1         (tree_s1)
  );

  fc_syndrome u_syndrome (
    .clk          (clk),
    .beat_valid_q (beat_valid_q),
    .beat_first_q (beat_first_q),
    .flit_take    (flit_take),
    .load         (token_framed_q),
    .beat1_tail   (beat1_tail),
    .tree_crc     (tree_crc),
    .tree_s0      (tree_s0),
    .tree_s1      (tree_s1),
    .crc_calc_q   (crc_calc_q),
    .crc_sent_q   (crc_sent_q),
    .dlp_raw_q    (dlp_raw_q),
    .s0           (s0),
    .s1           (s1)
  );

  // --------------------------------------------------------------------------
  // Flit token pipeline
  // --------------------------------------------------------------------------
  logic token3_valid_q;
  logic token3_framed_q;
  logic token4_valid_q;
  logic token4_framed_q;
  logic corrected4_q;
  logic uncorrectable4_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      token3_valid_q  <= 1'b0;
      token3_framed_q <= 1'b0;
      token4_valid_q  <= 1'b0;
      token4_framed_q <= 1'b0;
    end else begin
      token3_valid_q  <= token_valid_q;
      token3_framed_q <= token_framed_q;
      token4_valid_q  <= token3_valid_q;
      token4_framed_q <= token3_framed_q;
    end
  end

  // --------------------------------------------------------------------------
  // FEC decode and correction
  // --------------------------------------------------------------------------
  logic [249:0]  match_q;
  logic [23:0]   value_q;
  logic          corrected_q;
  logic          uncorrectable_q;
  logic [1023:0] fixed_beat0;
  logic [863:0]  fixed_beat1;
  logic          fixed_null;
  logic          crc_match;
  logic [47:0]   dlp_q;

  fc_fec_decode u_fec_decode (
    .clk             (clk),
    .load            (token_framed_q),
    .s0              (s0),
    .s1              (s1),
    .match_q         (match_q),
    .value_q         (value_q),
    .corrected_q     (corrected_q),
    .uncorrectable_q (uncorrectable_q)
  );

  fc_correct u_correct (
    .clk         (clk),
    .test_enable (test_enable),
    .flit_take   (flit_take),
    .beat0_q     (beat0_q),
    .beat1_q     (beat1_body),
    .load        (token3_framed_q),
    .match_q     (match_q),
    .value_q     (value_q),
    .crc_calc_q  (crc_calc_q),
    .crc_sent_q  (crc_sent_q),
    .dlp_raw_q   (dlp_raw_q),
    .fixed_beat0 (fixed_beat0),
    .fixed_beat1 (fixed_beat1),
    .fixed_null  (fixed_null),
    .crc_match   (crc_match),
    .dlp_q       (dlp_q)
  );

  always_ff @(posedge clk) begin
    if (token3_framed_q) begin
      corrected4_q     <= corrected_q;
      uncorrectable4_q <= uncorrectable_q;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence tracker
  // --------------------------------------------------------------------------
  logic       accept;
  logic [5:0] flit_event;

  fc_seq_tracker u_seq_tracker (
    .clk              (clk),
    .reset_n          (reset_n),
    .token_valid      (token4_valid_q),
    .token_framed     (token4_framed_q),
    .crc_match        (crc_match),
    .corrected        (corrected4_q),
    .uncorrectable    (uncorrectable4_q),
    .dlp              (dlp_q),
    .accept           (accept),
    .txl_acknak_valid (txl_acknak_valid),
    .txl_acknak_nak   (txl_acknak_nak),
    .txl_acknak_seq   (txl_acknak_seq),
    .txl_dlp_valid    (txl_dlp_valid),
    .txl_dlp_data     (txl_dlp_data),
    .expected_seq     (status_expected_seq),
    .flit_event       (flit_event)
  );

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  logic          head_valid;
  logic [1023:0] head_data;
  logic          head_beat1;
  logic          head_null;
  logic          head_pop;

  fc_beat_queue u_beat_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .write       (token3_framed_q),
    .write_beat0 (fixed_beat0),
    .write_beat1 (fixed_beat1),
    .write_null  (fixed_null),
    .commit      (accept),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_beat1  (head_beat1),
    .head_null   (head_null),
    .backlog     (beat_take_backlog)
  );

  // --------------------------------------------------------------------------
  // TLP splitter
  // --------------------------------------------------------------------------
  logic          parse_valid_q;
  logic [1023:0] parse_data_q;
  logic          parse_beat1_q;
  logic          parse_null_q;
  logic [31:0]   parse_nop_q;
  logic [10:0]   parse_end_q       [32];
  logic [1:0]    parse_class_q     [32];
  logic [31:0]   parse_malformed_q;
  logic [2:0]    parse_lines_q     [32];
  logic [8:0]    parse_dcred_q     [32];
  logic          prep_take;

  fc_tlp_parse u_tlp_parse (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_beat1  (head_beat1),
    .head_null   (head_null),
    .pop         (head_pop),
    .take        (prep_take),
    .valid_q     (parse_valid_q),
    .data_q      (parse_data_q),
    .beat1_q     (parse_beat1_q),
    .null_q      (parse_null_q),
    .nop_q       (parse_nop_q),
    .end_q       (parse_end_q),
    .class_q     (parse_class_q),
    .malformed_q (parse_malformed_q),
    .lines_q     (parse_lines_q),
    .dcred_q     (parse_dcred_q)
  );

  logic          walk_advance;
  logic          prep_loaded_q;
  logic          prep_valid_q;
  logic [1023:0] prep_data_q;
  logic          prep_beat1_q;
  logic          prep_null_q;
  logic [31:0]   prep_nop_q;
  logic [5:0]    prep_next_q      [32];
  logic [5:0]    prep_next2_q     [32];
  logic [5:0]    prep_exit_q      [32];
  logic [5:0]    prep_exit_next_q [32];
  logic [31:0]   prep_stored_q;
  logic [31:0]   prep_stored_next_q;
  logic [4:0]    prep_last_dw_q   [32];
  logic [31:0]   prep_last_q;
  logic [10:0]   prep_remain_q    [32];
  logic [1:0]    prep_class_q     [32];
  logic [31:0]   prep_malformed_q;
  logic [2:0]    prep_lines_q     [32];
  logic [8:0]    prep_dcred_q     [32];

  fc_walk_prep u_walk_prep (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .in_valid      (parse_valid_q),
    .in_data       (parse_data_q),
    .in_beat1      (parse_beat1_q),
    .in_null       (parse_null_q),
    .in_nop        (parse_nop_q),
    .in_end        (parse_end_q),
    .in_class      (parse_class_q),
    .in_malformed  (parse_malformed_q),
    .in_lines      (parse_lines_q),
    .in_dcred      (parse_dcred_q),
    .advance       (walk_advance),
    .take          (prep_take),
    .loaded_q      (prep_loaded_q),
    .valid_q       (prep_valid_q),
    .data_q        (prep_data_q),
    .beat1_q       (prep_beat1_q),
    .null_q        (prep_null_q),
    .nop_q         (prep_nop_q),
    .next_q        (prep_next_q),
    .next2_q       (prep_next2_q),
    .exit_q        (prep_exit_q),
    .exit_next_q   (prep_exit_next_q),
    .stored_q      (prep_stored_q),
    .stored_next_q (prep_stored_next_q),
    .last_dw_q     (prep_last_dw_q),
    .last_q        (prep_last_q),
    .remain_q      (prep_remain_q),
    .class_q       (prep_class_q),
    .malformed_q   (prep_malformed_q),
    .lines_q       (prep_lines_q),
    .dcred_q       (prep_dcred_q)
  );

  logic          slot_valid_q;
  logic          cont_valid_q;
  logic [4:0]    cont_last_dw_q;
  logic          cont_last_q;
  logic          cont_discard_q;
  logic [3:0]    start_valid_q;
  logic [4:0]    start_dw_q       [4];
  logic [31:0]   start_hot_q      [4];
  logic [1023:0] slot_data_q;
  logic [4:0]    slot_last_dw_q   [32];
  logic [31:0]   slot_last_q;
  logic [1:0]    slot_class_q     [32];
  logic [31:0]   slot_stored_q;
  logic [31:0]   slot_malformed_q;
  logic [2:0]    slot_lines_q     [32];
  logic [8:0]    slot_dcred_q     [32];

  fc_walk u_walk (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .valid            (prep_valid_q),
    .loaded_q         (prep_loaded_q),
    .data             (prep_data_q),
    .beat1            (prep_beat1_q),
    .null_flag        (prep_null_q),
    .nop              (prep_nop_q),
    .next             (prep_next_q),
    .next2            (prep_next2_q),
    .exit             (prep_exit_q),
    .exit_next        (prep_exit_next_q),
    .stored           (prep_stored_q),
    .stored_next      (prep_stored_next_q),
    .last_dw          (prep_last_dw_q),
    .last             (prep_last_q),
    .remain           (prep_remain_q),
    .tlp_class        (prep_class_q),
    .malformed        (prep_malformed_q),
    .lines            (prep_lines_q),
    .dcred            (prep_dcred_q),
    .advance          (walk_advance),
    .slot_valid_q     (slot_valid_q),
    .cont_valid_q     (cont_valid_q),
    .cont_last_dw_q   (cont_last_dw_q),
    .cont_last_q      (cont_last_q),
    .cont_discard_q   (cont_discard_q),
    .start_valid_q    (start_valid_q),
    .start_dw_q       (start_dw_q),
    .start_hot_q      (start_hot_q),
    .slot_data_q      (slot_data_q),
    .slot_last_dw_q   (slot_last_dw_q),
    .slot_last_q      (slot_last_q),
    .slot_class_q     (slot_class_q),
    .slot_stored_q    (slot_stored_q),
    .slot_malformed_q (slot_malformed_q),
    .slot_lines_q     (slot_lines_q),
    .slot_dcred_q     (slot_dcred_q)
  );

  logic malformed_event;
  logic nullified_event;

  fc_slot_build u_slot_build (
    .clk              (clk),
    .reset_n          (reset_n),
    .test_enable      (test_enable),
    .slot_valid       (slot_valid_q),
    .cont_valid       (cont_valid_q),
    .cont_last_dw     (cont_last_dw_q),
    .cont_last        (cont_last_q),
    .cont_discard     (cont_discard_q),
    .start_valid      (start_valid_q),
    .start_dw         (start_dw_q),
    .start_hot        (start_hot_q),
    .data             (slot_data_q),
    .last_dw          (slot_last_dw_q),
    .last             (slot_last_q),
    .tlp_class        (slot_class_q),
    .stored           (slot_stored_q),
    .malformed        (slot_malformed_q),
    .lines            (slot_lines_q),
    .dcred            (slot_dcred_q),
    .beat_w_valid     (beat_w_valid),
    .beat_w_data      (beat_w_data),
    .beat_w_desc      (beat_w_desc),
    .beat_e_valid     (beat_e_valid),
    .beat_e_data      (beat_e_data),
    .beat_e_desc      (beat_e_desc),
    .beat_take_valid  (beat_take_valid),
    .beat_take_class  (beat_take_class),
    .beat_take_stored (beat_take_stored),
    .beat_take_bank   (beat_take_bank),
    .beat_take_lines  (beat_take_lines),
    .beat_take_dcred  (beat_take_dcred),
    .malformed_event  (malformed_event),
    .nullified_event  (nullified_event)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  fc_status u_status (
    .clk          (clk),
    .reset_n      (reset_n),
    .event_in     ({nullified_event, malformed_event, flit_event}),
    .status_clear (status_clear),
    .status_flags (status_flags),
    .status_event (status_event)
  );

endmodule
