// ============================================================================
// qb_seg_ctrl.sv : segment decode, TLP state and realign control
// ============================================================================
module qb_seg_ctrl
  import rxtl_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic [DESC_BITS-1:0] desc,

  output logic [BEAT_BITS-1:0] seg_data_q,
  output logic [3:0]           rotate_low_q,
  output logic [3:0]           rotate_mid_q,
  output logic                 rotate_high_q,
  output logic [LINE_DW-1:0]   take_rotated_q [3],
  output logic [LINE_DW-1:0]   take_buffer_q [3],
  output logic                 payload_q,
  output logic [1:0]           push_q,
  output logic [5:0]           push_row_q [2],
  output logic [5:0]           hdr_enable_q,
  output logic [17:0]          hdr_pick_q,
  output logic                 tlp_end_q,
  output logic [1:0]           tlp_class_q,
  output logic [9:0]           tlp_seq_q,
  output logic [9:0]           tlp_stamp_q,
  output logic                 tlp_discard_q,
  output logic                 tlp_ro_q,
  output logic [2:0]           tlp_lines_q
);

  // --------------------------------------------------------------------------
  // Line regions
  // --------------------------------------------------------------------------
  localparam logic [6:0] NP_LINE_BASE  = 7'(LINE_REGION_P);
  localparam logic [6:0] CPL_LINE_BASE = 7'(LINE_REGION_P + LINE_REGION_NP);
  localparam logic [6:0] P_LINE_LAST   = NP_LINE_BASE - 7'd1;
  localparam logic [6:0] NP_LINE_LAST  = CPL_LINE_BASE - 7'd1;
  localparam logic [6:0] CPL_LINE_LAST = 7'(LINE_REGION_P + LINE_REGION_NP + LINE_REGION_CPL - 1);

  // --------------------------------------------------------------------------
  // Line address step inside a class region
  // --------------------------------------------------------------------------
  function automatic logic [6:0] line_next(input logic [6:0] line, input logic [1:0] cls);
    logic [6:0] last;
    logic [6:0] base;
    case (cls)
      2'(CLASS_NP):  begin base = NP_LINE_BASE;  last = NP_LINE_LAST;  end
      2'(CLASS_CPL): begin base = CPL_LINE_BASE; last = CPL_LINE_LAST; end
      default:       begin base = 7'd0;          last = P_LINE_LAST;   end
    endcase
    line_next = (line == last) ? base : line + 7'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------
  logic       seg;
  logic [4:0] start_dw;
  logic [4:0] end_dw;
  logic       first;
  logic       last;
  logic [1:0] desc_class;
  logic [4:0] span;

  assign seg        = beat_valid & desc[0];
  assign start_dw   = desc[5:1];
  assign end_dw     = desc[10:6];
  assign first      = desc[11];
  assign last       = desc[12];
  assign desc_class = desc[15:14];
  assign span       = end_dw - start_dw;

  // --------------------------------------------------------------------------
  // DW0 decode at every DW position, then picked by the start position
  // --------------------------------------------------------------------------
  // The header length is formed before the start mux, to keep the adder off
  // the path from the descriptor to the line masks. Beat bytes are in wire
  // order, so Type is byte 0 of the DW, OHC byte 1 and the Length low byte 3.
  // A Length above 128 DW never reaches a bank, so its low byte is enough.
  logic [3:0] hlen_at [LINE_DW];
  logic [2:0] lines_at [LINE_DW];
  logic       ro_at [LINE_DW];

  always_comb begin
    for (int p = 0; p < LINE_DW; p++) begin
      logic       base4;
      logic       has_data;
      logic [4:0] ohc;
      logic [7:0] length;
      logic [2:0] ohc_e_dw;
      base4    = beat_data[32*p + 5];
      has_data = beat_data[32*p + 6];
      ohc      = beat_data[32*p + 8 +: 5];
      length   = beat_data[32*p + 24 +: 8];
      case (ohc[4:3])
        2'd1:    ohc_e_dw = 3'd1;
        2'd2:    ohc_e_dw = 3'd2;
        2'd3:    ohc_e_dw = 3'd4;
        default: ohc_e_dw = 3'd0;
      endcase
      hlen_at[p]  = 4'd3 + {3'd0, base4} + {3'd0, ohc[0]} + {3'd0, ohc[1]} + {3'd0, ohc[2]}
                  + {1'b0, ohc_e_dw};
      lines_at[p] = has_data ? (length[7:5] + {2'd0, |length[4:0]}) : 3'd0;
      ro_at[p]    = beat_data[32*p + 19];
    end
  end

  logic [3:0] hlen_new;
  logic [2:0] lines_new;
  logic       ro_new;

  assign hlen_new  = hlen_at[start_dw];
  assign lines_new = lines_at[start_dw];
  assign ro_new    = ro_at[start_dw];

  // --------------------------------------------------------------------------
  // TLP state
  // --------------------------------------------------------------------------
  // pay_q is the line position of the next DW counted from the first payload
  // DW (negative while inside the header), hdr_left_q the header DWs still due.
  logic [4:0] pay_q;
  logic [3:0] hdr_left_q;
  logic [2:0] offset_q;
  logic [3:0] hlen_q;
  logic [1:0] class_q;
  logic [9:0] seq_q;
  logic [9:0] stamp_q;
  logic       ro_q;
  logic [2:0] lines_q;
  logic [6:0] line_q;
  logic [6:0] line_tail_q [CLASSES];

  logic [4:0] pay_cur;
  logic [3:0] hdr_left_cur;
  logic [2:0] offset_cur;
  logic [3:0] hlen_cur;
  logic [1:0] class_cur;
  logic [6:0] line_tail;
  logic [6:0] line_cur;

  always_comb begin
    case (desc_class)
      2'(CLASS_NP):  line_tail = line_tail_q[CLASS_NP];
      2'(CLASS_CPL): line_tail = line_tail_q[CLASS_CPL];
      default:       line_tail = line_tail_q[CLASS_P];
    endcase
  end

  assign pay_cur      = first ? 5'd0 - {1'b0, hlen_new} : pay_q;
  assign hdr_left_cur = first ? hlen_new : hdr_left_q;
  assign offset_cur   = first ? 3'd0 : offset_q;
  assign hlen_cur     = first ? hlen_new : hlen_q;
  assign class_cur    = first ? desc_class : class_q;
  assign line_cur     = first ? line_tail : line_q;

  // --------------------------------------------------------------------------
  // Payload span of the segment in line positions
  // --------------------------------------------------------------------------
  logic [4:0] q_first;
  logic [4:0] q_last;
  logic       has_payload;
  logic       wrap;

  assign q_first     = (hdr_left_cur != 4'd0) ? 5'd0 : pay_cur;
  assign q_last      = pay_cur + span;
  assign has_payload = seg & (span >= {1'b0, hdr_left_cur});
  assign wrap        = q_last < q_first;

  logic [LINE_DW-1:0] mask_a;
  logic [LINE_DW-1:0] mask_b;

  always_comb begin
    for (int q = 0; q < LINE_DW; q++) begin
      mask_a[q] = has_payload & (5'(q) >= q_first) & (wrap | (5'(q) <= q_last));
      mask_b[q] = has_payload & wrap & (5'(q) <= q_last);
    end
  end

  // --------------------------------------------------------------------------
  // Line completion and addresses
  // --------------------------------------------------------------------------
  logic       complete_a;
  logic       complete_b;
  logic [6:0] line_b;
  logic [6:0] line_after;

  assign complete_a = has_payload & (wrap | (q_last == 5'd31) | last);
  assign complete_b = has_payload & wrap & last;
  assign line_b     = line_next(line_cur, class_cur);
  assign line_after = complete_b ? line_next(line_b, class_cur)
                    : complete_a ? line_b
                    : line_cur;

  // --------------------------------------------------------------------------
  // Merge selects per destination (group 0, group 1, line buffer)
  // --------------------------------------------------------------------------
  // Line A merges the rotated segment into the open line, line B holds the
  // spill-over into the next line. Both lines differ in parity, so each
  // group takes exactly one of them. The selects are set here to leave only
  // the rotator and one AND-OR level in the next cycle.
  logic               parity_a;
  logic [LINE_DW-1:0] keep_a;
  logic [LINE_DW-1:0] take_rotated [3];
  logic [LINE_DW-1:0] take_buffer [3];
  logic [1:0]         push;
  logic [5:0]         push_row [2];

  assign parity_a = line_cur[0];
  assign keep_a   = ~mask_a & {LINE_DW{q_first != 5'd0}};

  assign take_rotated[0] = parity_a ? mask_b : mask_a;
  assign take_buffer[0]  = parity_a ? '0 : keep_a;
  assign take_rotated[1] = parity_a ? mask_a : mask_b;
  assign take_buffer[1]  = parity_a ? keep_a : '0;
  assign take_rotated[2] = complete_a ? mask_b : mask_a;
  assign take_buffer[2]  = complete_a ? '0 : keep_a;

  assign push[0]     = parity_a ? complete_b : complete_a;
  assign push[1]     = parity_a ? complete_a : complete_b;
  assign push_row[0] = parity_a ? line_b[6:1] : line_cur[6:1];
  assign push_row[1] = parity_a ? line_cur[6:1] : line_b[6:1];

  // --------------------------------------------------------------------------
  // Rotation and header capture selects
  // --------------------------------------------------------------------------
  logic [4:0] rotate;
  logic [5:0] hdr_enable;
  logic [17:0] hdr_pick;
  logic [3:0] offset_end;

  assign rotate     = pay_cur - start_dw;
  assign offset_end = {1'b0, offset_cur} + {1'b0, span[2:0]};

  // Only TLP DWs 0 to 5 are kept, so a short offset counter is enough
  always_comb begin
    for (int d = 0; d < 6; d++) begin
      hdr_enable[d] = seg & (offset_cur <= 3'(d))
                    & ((span > 5'd5) | (offset_end >= 4'(d)));
    end
    for (int h = 0; h < 9; h++) begin
      hdr_pick[h]     = (hlen_cur == 4'(h + 3)) & ~rotate[4];
      hdr_pick[h + 9] = (hlen_cur == 4'(h + 3)) & rotate[4];
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------
  logic [5:0] seg_dw;
  logic       offset_full;

  assign seg_dw      = {1'b0, span} + 6'd1;
  assign offset_full = (offset_cur > 3'd5) | (span > 5'd5) | (offset_end > 4'd5);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_tail_q[0] <= 7'd0;
      line_tail_q[1] <= NP_LINE_BASE;
      line_tail_q[2] <= CPL_LINE_BASE;
    end else if (seg & last) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (class_cur == 2'(c)) begin
          line_tail_q[c] <= line_after;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg) begin
      pay_q      <= pay_cur + seg_dw[4:0];
      hdr_left_q <= ({2'd0, hdr_left_cur} > seg_dw) ? hdr_left_cur - seg_dw[3:0] : 4'd0;
      offset_q   <= offset_full ? 3'd6 : offset_end[2:0] + 3'd1;
      hlen_q     <= hlen_cur;
      line_q     <= line_after;
    end
    if (seg & first) begin
      class_q <= desc_class;
      seq_q   <= desc[25:16];
      stamp_q <= desc[35:26];
      ro_q    <= ro_new;
      lines_q <= lines_new;
    end
  end

  // --------------------------------------------------------------------------
  // Stage register towards the rotator
  // --------------------------------------------------------------------------
  logic seg_clk;

  rxtl_clock_gate u_seg_gate (
    .clk         (clk),
    .enable      (seg),
    .test_enable (test_enable),
    .gclk        (seg_clk)
  );

  always_ff @(posedge seg_clk) begin
    seg_data_q <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      payload_q    <= 1'b0;
      push_q       <= 2'b00;
      tlp_end_q    <= 1'b0;
      hdr_enable_q <= 6'd0;
    end else begin
      payload_q    <= has_payload;
      push_q       <= push;
      tlp_end_q    <= seg & last;
      hdr_enable_q <= hdr_enable;
    end
  end

  always_ff @(posedge clk) begin
    rotate_low_q   <= 4'b0001 << rotate[1:0];
    rotate_mid_q   <= 4'b0001 << rotate[3:2];
    rotate_high_q  <= rotate[4];
    take_rotated_q <= take_rotated;
    take_buffer_q  <= take_buffer;
    push_row_q     <= push_row;
    hdr_pick_q     <= hdr_pick;
    tlp_class_q    <= class_cur;
    tlp_seq_q      <= first ? desc[25:16] : seq_q;
    tlp_stamp_q    <= first ? desc[35:26] : stamp_q;
    tlp_discard_q  <= desc[13];
    tlp_ro_q       <= first ? ro_new : ro_q;
    tlp_lines_q    <= first ? lines_new : lines_q;
  end

endmodule
