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

endmodule
