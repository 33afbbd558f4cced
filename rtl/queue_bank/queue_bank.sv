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

endmodule
