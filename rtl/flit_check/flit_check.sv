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

  output logic [15:0]               status_flags,
  input  logic [15:0]               status_clear,
  output logic [7:0]                status_event,
  output logic [SEQ_BITS-1:0]       status_expected_seq
);

endmodule
