// ============================================================================
// rt_fabric_out.sv : fabric TLP channel and completion report
// ============================================================================
module rt_fabric_out
  import rxtl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // issue record, registered with the pop
  input  logic                 issue_valid,
  input  logic [1:0]           issue_class,
  input  logic                 issue_discard,
  input  logic [2:0]           issue_lines,
  input  logic                 issue_east,

  // inner bank output chains
  input  logic                 west_hdr_valid,
  input  logic [HDR_BITS-1:0]  west_hdr,
  input  logic                 west_data_valid,
  input  logic [LINE_BITS-1:0] west_data,
  input  logic                 east_hdr_valid,
  input  logic [HDR_BITS-1:0]  east_hdr,
  input  logic                 east_data_valid,
  input  logic [LINE_BITS-1:0] east_data,

  output logic                 fab_tlp_hdr_valid,
  output logic [HDR_BITS-1:0]  fab_tlp_hdr,
  output logic [1:0]           fab_tlp_class,
  output logic                 fab_tlp_data_valid,
  output logic [LINE_BITS-1:0] fab_tlp_data,
  output logic                 fab_tlp_data_last,

  output logic                 txl_cpl_valid,
  output logic [13:0]          txl_cpl_tag,
  output logic                 txl_cpl_last,
  output logic [5:0]           txl_cpl_dcred,

  output logic [2:0]           sent_class
);

  localparam int DELAY = 4;

  logic             reset_q;

  logic [DELAY-1:0] record_valid_q;
  logic [1:0]       record_class_q   [DELAY];
  logic             record_discard_q [DELAY];
  logic [2:0]       record_lines_q   [DELAY];
  logic             record_east_q    [DELAY];

  logic             line_start;
  logic             line_active;
  logic             line_last;
  logic             line_east;
  logic             line_discard;
  logic [1:0]       line_remain_q;
  logic             line_east_q;
  logic             line_discard_q;

  logic             hdr_gclk;
  logic             data_gclk;
  logic             cpl_pending_q;

  logic             cpl_has_data;
  logic [9:0]       cpl_length;
  logic [2:0]       cpl_status;
  logic [11:0]      cpl_byte_count;
  logic [1:0]       cpl_lower_address;
  logic [12:0]      cpl_byte_end;
  logic [11:0]      cpl_length_bytes;
  logic [5:0]       cpl_length_credits;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Record delay to the chain output
  // ---------------------------------------------------------------------------
  // The inner banks show a pop registered at edge t on out_* after edge t+4,
  // so the record is delayed four times to meet it.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      record_valid_q <= '0;
      for (int i = 0; i < DELAY; i++) begin
        record_class_q[i]   <= '0;
        record_discard_q[i] <= 1'b0;
        record_lines_q[i]   <= '0;
        record_east_q[i]    <= 1'b0;
      end
    end else begin
      record_valid_q[0]   <= issue_valid;
      record_class_q[0]   <= issue_class;
      record_discard_q[0] <= issue_discard;
      record_lines_q[0]   <= issue_valid ? issue_lines : 3'd0;
      record_east_q[0]    <= issue_east;
      for (int i = 1; i < DELAY; i++) begin
        record_valid_q[i]   <= record_valid_q[i-1];
        record_class_q[i]   <= record_class_q[i-1];
        record_discard_q[i] <= record_discard_q[i-1];
        record_lines_q[i]   <= record_lines_q[i-1];
        record_east_q[i]    <= record_east_q[i-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data line schedule
  // ---------------------------------------------------------------------------
  assign line_start   = record_lines_q[DELAY-1] != 3'd0;
  assign line_active  = line_start | (line_remain_q != 2'd0);
  assign line_last    = line_start ? (record_lines_q[DELAY-1] == 3'd1) : (line_remain_q == 2'd1);
  assign line_east    = line_start ? record_east_q[DELAY-1] : line_east_q;
  assign line_discard = line_start ? record_discard_q[DELAY-1] : line_discard_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      line_remain_q  <= '0;
      line_east_q    <= 1'b0;
      line_discard_q <= 1'b0;
    end else begin
      if (line_start) begin
        line_remain_q <= 2'(record_lines_q[DELAY-1] - 3'd1);
      end else if (line_remain_q != 2'd0) begin
        line_remain_q <= line_remain_q - 2'd1;
      end
      line_east_q    <= line_east;
      line_discard_q <= line_discard;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      fab_tlp_hdr_valid  <= 1'b0;
      fab_tlp_class      <= '0;
      fab_tlp_data_valid <= 1'b0;
      fab_tlp_data_last  <= 1'b0;
      cpl_pending_q      <= 1'b0;
    end else begin
      fab_tlp_hdr_valid  <= (west_hdr_valid | east_hdr_valid) & ~record_discard_q[DELAY-1];
      fab_tlp_class      <= record_class_q[DELAY-1];
      fab_tlp_data_valid <= west_data_valid | east_data_valid;
      fab_tlp_data_last  <= line_active & line_last & ~line_discard;
      cpl_pending_q      <= record_valid_q[DELAY-1] & (record_class_q[DELAY-1] == 2'(CLASS_CPL));
    end
  end

  // The header register also loads for discard pops, whose completion is
  // reported to the transmit layer without being sent. Their header comes
  // down the chain like any other and is dropped here.
  rxtl_clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (record_valid_q[DELAY-1]),
    .test_enable (test_enable),
    .gclk        (hdr_gclk)
  );

  always_ff @(posedge hdr_gclk) begin
    fab_tlp_hdr <= record_east_q[DELAY-1] ? east_hdr : west_hdr;
  end

  rxtl_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (line_active),
    .test_enable (test_enable),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    fab_tlp_data <= line_east ? east_data : west_data;
  end

  // ---------------------------------------------------------------------------
  // Completion report
  // ---------------------------------------------------------------------------
  // The lower address bits come from OHC-A, which the bank stores as zero
  // when the completion has none.
  assign cpl_has_data       = fab_tlp_hdr[190];
  assign cpl_length         = fab_tlp_hdr[169:160];
  assign cpl_status         = fab_tlp_hdr[111:109];
  assign cpl_byte_count     = fab_tlp_hdr[107:96];
  assign cpl_lower_address  = fab_tlp_hdr[33:32];
  assign cpl_byte_end       = {1'b0, cpl_byte_count} + {11'd0, cpl_lower_address};
  assign cpl_length_bytes   = {cpl_length, 2'b00};
  assign cpl_length_credits = cpl_length[7:2] + {5'd0, |cpl_length[1:0]};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      txl_cpl_valid <= 1'b0;
      txl_cpl_tag   <= '0;
      txl_cpl_last  <= 1'b0;
      txl_cpl_dcred <= '0;
    end else begin
      txl_cpl_valid <= cpl_pending_q;
      if (cpl_pending_q) begin
        txl_cpl_tag   <= fab_tlp_hdr[141:128];
        txl_cpl_last  <= ~cpl_has_data
                       | (cpl_status != 3'd0)
                       | ((cpl_byte_count != 12'd0) & (cpl_byte_end <= {1'b0, cpl_length_bytes}));
        txl_cpl_dcred <= cpl_has_data ? cpl_length_credits : 6'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sent TLPs per class
  // ---------------------------------------------------------------------------
  assign sent_class[CLASS_P]   = fab_tlp_hdr_valid & (fab_tlp_class == 2'(CLASS_P));
  assign sent_class[CLASS_NP]  = fab_tlp_hdr_valid & (fab_tlp_class == 2'(CLASS_NP));
  assign sent_class[CLASS_CPL] = fab_tlp_hdr_valid & (fab_tlp_class == 2'(CLASS_CPL));

  // ---------------------------------------------------------------------------
  // Chain alignment
  // ---------------------------------------------------------------------------
  // Every pop that is not a discard must bring its header exactly four cycles
  // after the pop register, from one inner bank only.
  hdr_on_schedule: assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    (record_valid_q[DELAY-1] && !record_discard_q[DELAY-1]) |-> (west_hdr_valid || east_hdr_valid));

  hdr_only_for_pop: assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    !record_valid_q[DELAY-1] |-> !(west_hdr_valid || east_hdr_valid));

  hdr_one_side: assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    !(west_hdr_valid && east_hdr_valid));

  data_on_schedule: assert property (@(posedge clk) disable iff (reset_q !== 1'b0)
    (west_data_valid | east_data_valid) == (line_active & ~line_discard));

endmodule
