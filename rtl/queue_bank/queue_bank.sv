// ============================================================================
// queue_bank.sv : header and payload queue partition
// ============================================================================
module queue_bank
  import rxtl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [BANK_CHAINS-1:0]    scan_in,
  output logic [BANK_CHAINS-1:0]    scan_out,
  input  logic [1:0]                bank_index,

  input  logic                      beat_in_valid,
  input  logic [BEAT_BITS-1:0]      beat_in_data,
  input  logic [BEAT_DESC_BITS-1:0] beat_in_desc,
  output logic                      beat_out_valid,
  output logic [BEAT_BITS-1:0]      beat_out_data,
  output logic [BEAT_DESC_BITS-1:0] beat_out_desc,

  output logic [5:0]                head_valid,
  output logic [5:0]                head_ordered,
  output logic [5:0]                head_discard,
  output logic [5:0]                head_ro,
  output logic [59:0]               head_seq,
  output logic [59:0]               head_stamp,
  output logic [17:0]               head_lines,

  input  logic                      pop_valid,
  input  logic [1:0]                pop_class,
  input  logic [STAMP_BITS-1:0]     pop_posted_count,

  input  logic                      out_in_hdr_valid,
  input  logic [HDR_BITS-1:0]       out_in_hdr,
  input  logic                      out_in_data_valid,
  input  logic [LINE_BITS-1:0]      out_in_data,
  output logic                      out_hdr_valid,
  output logic [HDR_BITS-1:0]       out_hdr,
  output logic                      out_data_valid,
  output logic [LINE_BITS-1:0]      out_data
);

  // --------------------------------------------------------------------------
  // Reset, test and position
  // --------------------------------------------------------------------------
  logic       reset_q;
  logic [1:0] bank_q;
  logic       test_enable;
  logic       inner;

  // The bank index is a tie-off; its register keeps it off the timed paths
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
    bank_q  <= bank_index;
  end

  assign test_enable = scan_en | test_mode;
  assign inner       = bank_q[0] ^ bank_q[1];
  assign scan_out    = '0;

  // Chains are stitched in the layout
  logic [BANK_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;

  // --------------------------------------------------------------------------
  // Beat chain
  // --------------------------------------------------------------------------
  logic beat_clk;

  rxtl_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_in_valid),
    .test_enable (test_enable),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_out_data <= beat_in_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      beat_out_valid <= 1'b0;
    end else begin
      beat_out_valid <= beat_in_valid;
    end
  end

  // The own descriptor is picked before its register, off the decode path
  logic [DESC_BITS-1:0] own_desc_q;

  always_ff @(posedge clk) begin
    beat_out_desc <= beat_in_desc;
    case (bank_q)
      2'd1:    own_desc_q <= beat_in_desc[DESC_BITS*1 +: DESC_BITS];
      2'd2:    own_desc_q <= beat_in_desc[DESC_BITS*2 +: DESC_BITS];
      2'd3:    own_desc_q <= beat_in_desc[DESC_BITS*3 +: DESC_BITS];
      default: own_desc_q <= beat_in_desc[DESC_BITS*0 +: DESC_BITS];
    endcase
  end

  // --------------------------------------------------------------------------
  // Segment control
  // --------------------------------------------------------------------------
  logic [BEAT_BITS-1:0] seg_data;
  logic [3:0]           rotate_low;
  logic [3:0]           rotate_mid;
  logic                 rotate_high;
  logic [LINE_DW-1:0]   take_rotated [3];
  logic [LINE_DW-1:0]   take_buffer [3];
  logic                 payload;
  logic [1:0]           push;
  logic [5:0]           push_row [2];
  logic [5:0]           hdr_enable;
  logic [17:0]          hdr_pick;
  logic                 tlp_end;
  logic [1:0]           tlp_class;
  logic [9:0]           tlp_seq;
  logic [9:0]           tlp_stamp;
  logic                 tlp_discard;
  logic                 tlp_ro;
  logic [2:0]           tlp_lines;

  qb_seg_ctrl u_seg_ctrl (
    .clk           (clk),
    .reset_n       (reset_q),
    .test_enable   (test_enable),
    .beat_valid    (beat_out_valid),
    .beat_data     (beat_out_data),
    .desc          (own_desc_q),
    .seg_data_q    (seg_data),
    .rotate_low_q  (rotate_low),
    .rotate_mid_q  (rotate_mid),
    .rotate_high_q (rotate_high),
    .take_rotated_q (take_rotated),
    .take_buffer_q  (take_buffer),
    .payload_q     (payload),
    .push_q        (push),
    .push_row_q    (push_row),
    .hdr_enable_q  (hdr_enable),
    .hdr_pick_q    (hdr_pick),
    .tlp_end_q     (tlp_end),
    .tlp_class_q   (tlp_class),
    .tlp_seq_q     (tlp_seq),
    .tlp_stamp_q   (tlp_stamp),
    .tlp_discard_q (tlp_discard),
    .tlp_ro_q      (tlp_ro),
    .tlp_lines_q   (tlp_lines)
  );

  // --------------------------------------------------------------------------
  // Realigner and line buffer
  // --------------------------------------------------------------------------
  logic [LINE_BITS-1:0] push_data [2];
  logic [31:0]          hdr_raw [6];

  qb_realign u_realign (
    .clk         (clk),
    .test_enable (test_enable),
    .seg_data    (seg_data),
    .rotate_low  (rotate_low),
    .rotate_mid  (rotate_mid),
    .rotate_high (rotate_high),
    .take_rotated (take_rotated),
    .take_buffer  (take_buffer),
    .payload     (payload),
    .hdr_enable  (hdr_enable),
    .hdr_pick    (hdr_pick),
    .push_data   (push_data),
    .hdr_raw_q   (hdr_raw)
  );

  // --------------------------------------------------------------------------
  // Pop input register
  // --------------------------------------------------------------------------
  logic                  pop_q;
  logic [1:0]            pop_class_q;
  logic [STAMP_BITS-1:0] posted_count_q;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    pop_class_q    <= pop_class;
    posted_count_q <= pop_posted_count;
  end

  // --------------------------------------------------------------------------
  // Header store
  // --------------------------------------------------------------------------
  logic [HDR_BITS-1:0] pop_hdr;
  logic [2:0]          pop_lines;
  logic                pop_discard;

  qb_header_store u_header_store (
    .clk          (clk),
    .reset_n      (reset_q),
    .test_enable  (test_enable),
    .inner        (inner),
    .tlp_end      (tlp_end),
    .tlp_class    (tlp_class),
    .tlp_seq      (tlp_seq),
    .tlp_stamp    (tlp_stamp),
    .tlp_discard  (tlp_discard),
    .tlp_ro       (tlp_ro),
    .tlp_lines    (tlp_lines),
    .hdr_raw      (hdr_raw),
    .pop          (pop_q),
    .pop_class    (pop_class_q),
    .posted_count (posted_count_q),
    .pop_hdr      (pop_hdr),
    .pop_lines    (pop_lines),
    .pop_discard  (pop_discard),
    .head_valid   (head_valid),
    .head_ordered (head_ordered),
    .head_discard (head_discard),
    .head_ro      (head_ro),
    .head_seq     (head_seq),
    .head_stamp   (head_stamp),
    .head_lines   (head_lines)
  );

  // --------------------------------------------------------------------------
  // Line reads
  // --------------------------------------------------------------------------
  logic [1:0] read;
  logic [5:0] read_row;
  logic       line_valid;
  logic       line_group;

  qb_read_seq u_read_seq (
    .clk          (clk),
    .reset_n      (reset_q),
    .inner        (inner),
    .pop          (pop_q),
    .pop_class    (pop_class_q),
    .pop_lines    (pop_lines),
    .pop_discard  (pop_discard),
    .read         (read),
    .read_row     (read_row),
    .line_valid_q (line_valid),
    .line_group_q (line_group)
  );

  // --------------------------------------------------------------------------
  // Payload store
  // --------------------------------------------------------------------------
  logic [LINE_BITS-1:0] group_data [2];

  for (genvar g = 0; g < 2; g++) begin : g_group
    qb_payload_group u_group (
      .clk         (clk),
      .reset_n     (reset_q),
      .test_enable (test_enable),
      .push        (push[g]),
      .push_data   (push_data[g]),
      .push_row    (push_row[g]),
      .read        (read[g]),
      .read_row    (read_row),
      .read_data   (group_data[g])
    );
  end

  // --------------------------------------------------------------------------
  // Output chain
  // --------------------------------------------------------------------------
  qb_out_chain u_out_chain (
    .clk               (clk),
    .reset_n           (reset_q),
    .test_enable       (test_enable),
    .inner             (inner),
    .pop               (pop_q),
    .pop_hdr           (pop_hdr),
    .line_valid        (line_valid),
    .line_group        (line_group),
    .group_data        (group_data),
    .out_in_hdr_valid  (out_in_hdr_valid),
    .out_in_hdr        (out_in_hdr),
    .out_in_data_valid (out_in_data_valid),
    .out_in_data       (out_in_data),
    .out_hdr_valid     (out_hdr_valid),
    .out_hdr           (out_hdr),
    .out_data_valid    (out_data_valid),
    .out_data          (out_data)
  );

  // --------------------------------------------------------------------------
  // Checks: fixed pop-to-output latency
  // --------------------------------------------------------------------------
  logic own_hdr_pop;
  logic own_data_pop;

  assign own_hdr_pop  = pop_q & ~pop_discard;
  assign own_data_pop = own_hdr_pop & (pop_lines != 3'd0);

  outer_hdr_latency : assert property (@(posedge clk) disable iff (!reset_q)
    $past(own_hdr_pop & ~inner, 2) |-> out_hdr_valid);

  outer_data_latency : assert property (@(posedge clk) disable iff (!reset_q)
    $past(own_data_pop & ~inner, 2) |-> out_data_valid);

  inner_hdr_latency : assert property (@(posedge clk) disable iff (!reset_q)
    $past(own_hdr_pop & inner, 3) |-> out_hdr_valid);

  inner_data_latency : assert property (@(posedge clk) disable iff (!reset_q)
    $past(own_data_pop & inner, 3) |-> out_data_valid);

endmodule
