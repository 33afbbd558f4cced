// ============================================================================
// qb_header_store.sv : header RAM, class queues and commit delay
// ============================================================================
module qb_header_store
  import rxtl_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,
  input  logic                inner,

  input  logic                tlp_end,
  input  logic [1:0]          tlp_class,
  input  logic [9:0]          tlp_seq,
  input  logic [9:0]          tlp_stamp,
  input  logic                tlp_discard,
  input  logic                tlp_ro,
  input  logic [2:0]          tlp_lines,
  input  logic [31:0]         hdr_raw [6],

  input  logic                pop,
  input  logic [1:0]          pop_class,
  input  logic [9:0]          posted_count,

  output logic [HDR_BITS-1:0] pop_hdr,
  output logic [2:0]          pop_lines,
  output logic                pop_discard,

  output logic [5:0]          head_valid,
  output logic [5:0]          head_ordered,
  output logic [5:0]          head_discard,
  output logic [5:0]          head_ro,
  output logic [59:0]         head_seq,
  output logic [59:0]         head_stamp,
  output logic [17:0]         head_lines
);

  // --------------------------------------------------------------------------
  // TLP end, aligned with the captured header
  // --------------------------------------------------------------------------
  logic       write_q;
  logic [1:0] class_q;
  logic [9:0] seq_q;
  logic [9:0] stamp_q;
  logic       discard_q;
  logic       ro_q;
  logic [2:0] lines_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= tlp_end;
    end
  end

  always_ff @(posedge clk) begin
    class_q   <= tlp_class;
    seq_q     <= tlp_seq;
    stamp_q   <= tlp_stamp;
    discard_q <= tlp_discard;
    ro_q      <= tlp_ro;
    lines_q   <= tlp_lines;
  end

  // --------------------------------------------------------------------------
  // Stored header format
  // --------------------------------------------------------------------------
  logic [31:0]         dw [6];
  logic                base4;
  logic                ohc_a;
  logic                ohc_b;
  logic [31:0]         ohc_a_dw;
  logic [31:0]         ohc_b_dw;
  logic [HDR_BITS-1:0] hdr;

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      dw[d] = {hdr_raw[d][7:0], hdr_raw[d][15:8], hdr_raw[d][23:16], hdr_raw[d][31:24]};
    end
  end

  assign base4    = dw[0][29];
  assign ohc_a    = dw[0][16];
  assign ohc_b    = dw[0][17];
  assign ohc_a_dw = base4 ? dw[4] : dw[3];

  always_comb begin
    case ({base4, ohc_a})
      2'b00:   ohc_b_dw = dw[3];
      2'b11:   ohc_b_dw = dw[5];
      default: ohc_b_dw = dw[4];
    endcase
  end

  // OHC-C and OHC-E are dropped, so DW0 keeps only the OHC-A and OHC-B flags
  assign hdr = {dw[0][31:21], 3'b000, dw[0][17:16], dw[0][15:0],
                dw[1],
                dw[2],
                dw[3] & {32{base4}},
                ohc_a_dw & {32{ohc_a}},
                ohc_b_dw & {32{ohc_b}}};

  // --------------------------------------------------------------------------
  // Commit delay
  // --------------------------------------------------------------------------
  // The last line of a TLP enters the write skid one cycle before its header
  // is written and stays there for at most six cycles, so the entry counts
  // as committed six cycles after the header write (head_valid follows one
  // edge later, ten edges after the last segment reached the beat register).
  // Inner banks wait one cycle more, because their beat arrives one cycle
  // before the outer banks.
  localparam int COMMIT_STAGES = 7;

  logic [COMMIT_STAGES-1:0] commit_valid_q;
  logic [1:0]               commit_class_q [COMMIT_STAGES];
  logic                     commit;
  logic [1:0]               commit_class;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_valid_q <= '0;
    end else begin
      commit_valid_q <= {commit_valid_q[COMMIT_STAGES-2:0], write_q};
    end
  end

  always_ff @(posedge clk) begin
    commit_class_q[0] <= class_q;
    for (int k = 1; k < COMMIT_STAGES; k++) begin
      commit_class_q[k] <= commit_class_q[k-1];
    end
  end

  assign commit       = inner ? commit_valid_q[6] : commit_valid_q[5];
  assign commit_class = inner ? commit_class_q[6] : commit_class_q[5];

  // --------------------------------------------------------------------------
  // Class queues
  // --------------------------------------------------------------------------
  localparam int P_SLOTS   = HDR_REGION_P;
  localparam int NP_SLOTS  = HDR_REGION_NP;
  localparam int CPL_SLOTS = HDR_REGION_CPL;

  logic [HDR_BITS-1:0] refill_data;
  logic [CLASSES-1:0]  refill;
  logic [5:0]          p_write_index;
  logic [4:0]          np_write_index;
  logic [5:0]          cpl_write_index;
  logic [5:0]          p_refill_index;
  logic [4:0]          np_refill_index;
  logic [5:0]          cpl_refill_index;
  logic [HDR_BITS-1:0] class_hdr [CLASSES];
  logic [2:0]          class_lines [CLASSES];
  logic [CLASSES-1:0]  class_discard;
  logic [1:0]          sum_valid [CLASSES];
  logic [1:0]          sum_ordered [CLASSES];
  logic [1:0]          sum_discard [CLASSES];
  logic [1:0]          sum_ro [CLASSES];
  logic [19:0]         sum_seq [CLASSES];
  logic [19:0]         sum_stamp [CLASSES];
  logic [5:0]          sum_lines [CLASSES];
  logic [CLASSES-1:0]  class_write;
  logic [CLASSES-1:0]  class_commit;
  logic [CLASSES-1:0]  class_pop;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class_strobe
    assign class_write[c]  = write_q & (class_q == 2'(c));
    assign class_commit[c] = commit & (commit_class == 2'(c));
    assign class_pop[c]    = pop & (pop_class == 2'(c));
  end

  qb_class_queue #(
    .SLOTS      (P_SLOTS),
    .KEEP_STAMP (1'b0),
    .KEEP_RO    (1'b0),
    .ORDERED    (1'b0)
  ) u_posted (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .write          (class_write[0]),
    .write_hdr      (hdr),
    .write_side     ({lines_q, discard_q, seq_q}),
    .write_index    (p_write_index),
    .commit         (class_commit[0]),
    .pop            (class_pop[0]),
    .posted_count   (posted_count),
    .refill         (refill[0]),
    .refill_index   (p_refill_index),
    .refill_data    (refill_data),
    .head_hdr       (class_hdr[0]),
    .head_lines_q   (class_lines[0]),
    .head_discard_q (class_discard[0]),
    .sum_valid_q    (sum_valid[0]),
    .sum_ordered_q  (sum_ordered[0]),
    .sum_discard_q  (sum_discard[0]),
    .sum_ro_q       (sum_ro[0]),
    .sum_seq_q      (sum_seq[0]),
    .sum_stamp_q    (sum_stamp[0]),
    .sum_lines_q    (sum_lines[0])
  );

  qb_class_queue #(
    .SLOTS      (NP_SLOTS),
    .KEEP_STAMP (1'b1),
    .KEEP_RO    (1'b0),
    .ORDERED    (1'b1)
  ) u_nonposted (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .write          (class_write[1]),
    .write_hdr      (hdr),
    .write_side     ({lines_q, discard_q, stamp_q, seq_q}),
    .write_index    (np_write_index),
    .commit         (class_commit[1]),
    .pop            (class_pop[1]),
    .posted_count   (posted_count),
    .refill         (refill[1]),
    .refill_index   (np_refill_index),
    .refill_data    (refill_data),
    .head_hdr       (class_hdr[1]),
    .head_lines_q   (class_lines[1]),
    .head_discard_q (class_discard[1]),
    .sum_valid_q    (sum_valid[1]),
    .sum_ordered_q  (sum_ordered[1]),
    .sum_discard_q  (sum_discard[1]),
    .sum_ro_q       (sum_ro[1]),
    .sum_seq_q      (sum_seq[1]),
    .sum_stamp_q    (sum_stamp[1]),
    .sum_lines_q    (sum_lines[1])
  );

  qb_class_queue #(
    .SLOTS      (CPL_SLOTS),
    .KEEP_STAMP (1'b1),
    .KEEP_RO    (1'b1),
    .ORDERED    (1'b1)
  ) u_completion (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (test_enable),
    .write          (class_write[2]),
    .write_hdr      (hdr),
    .write_side     ({lines_q, discard_q, ro_q, stamp_q, seq_q}),
    .write_index    (cpl_write_index),
    .commit         (class_commit[2]),
    .pop            (class_pop[2]),
    .posted_count   (posted_count),
    .refill         (refill[2]),
    .refill_index   (cpl_refill_index),
    .refill_data    (refill_data),
    .head_hdr       (class_hdr[2]),
    .head_lines_q   (class_lines[2]),
    .head_discard_q (class_discard[2]),
    .sum_valid_q    (sum_valid[2]),
    .sum_ordered_q  (sum_ordered[2]),
    .sum_discard_q  (sum_discard[2]),
    .sum_ro_q       (sum_ro[2]),
    .sum_seq_q      (sum_seq[2]),
    .sum_stamp_q    (sum_stamp[2]),
    .sum_lines_q    (sum_lines[2])
  );

  // --------------------------------------------------------------------------
  // Header RAM
  // --------------------------------------------------------------------------
  logic [6:0] write_slot;
  logic [6:0] refill_slot;

  localparam logic [6:0] NP_SLOT_BASE  = 7'(P_SLOTS);
  localparam logic [6:0] CPL_SLOT_BASE = 7'(P_SLOTS + NP_SLOTS);

  always_comb begin
    case (class_q)
      2'(CLASS_NP):  write_slot = NP_SLOT_BASE + {2'd0, np_write_index};
      2'(CLASS_CPL): write_slot = CPL_SLOT_BASE + {1'd0, cpl_write_index};
      default:       write_slot = {1'd0, p_write_index};
    endcase
    case (pop_class)
      2'(CLASS_NP):  refill_slot = NP_SLOT_BASE + {2'd0, np_refill_index};
      2'(CLASS_CPL): refill_slot = CPL_SLOT_BASE + {1'd0, cpl_refill_index};
      default:       refill_slot = {1'd0, p_refill_index};
    endcase
  end

  for (genvar r = 0; r < 3; r++) begin : g_regfile
    rxtl_regfile_128x64 u_regfile (
      .wclk  (clk),
      .wen   (write_q),
      .waddr (write_slot),
      .wdata (hdr[64*r +: 64]),
      .rclk  (clk),
      .ren   (|refill),
      .raddr (refill_slot),
      .rdata (refill_data[64*r +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Popped head and summary
  // --------------------------------------------------------------------------
  always_comb begin
    case (pop_class)
      2'(CLASS_NP):  pop_hdr = class_hdr[CLASS_NP];
      2'(CLASS_CPL): pop_hdr = class_hdr[CLASS_CPL];
      default:       pop_hdr = class_hdr[CLASS_P];
    endcase
    case (pop_class)
      2'(CLASS_NP):  pop_lines = class_lines[CLASS_NP];
      2'(CLASS_CPL): pop_lines = class_lines[CLASS_CPL];
      default:       pop_lines = class_lines[CLASS_P];
    endcase
    case (pop_class)
      2'(CLASS_NP):  pop_discard = class_discard[CLASS_NP];
      2'(CLASS_CPL): pop_discard = class_discard[CLASS_CPL];
      default:       pop_discard = class_discard[CLASS_P];
    endcase
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_summary
    assign head_valid[2*c +: 2]   = sum_valid[c];
    assign head_ordered[2*c +: 2] = sum_ordered[c];
    assign head_discard[2*c +: 2] = sum_discard[c];
    assign head_ro[2*c +: 2]      = sum_ro[c];
    assign head_seq[20*c +: 20]   = sum_seq[c];
    assign head_stamp[20*c +: 20] = sum_stamp[c];
    assign head_lines[6*c +: 6]   = sum_lines[c];
  end

endmodule
