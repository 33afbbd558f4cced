// ============================================================================
// rxtl_pkg.sv : shared sizes and codes of RXTL
// ============================================================================
package rxtl_pkg;

  // ---------------------------------------------------------------------------
  // Sizing parameter
  // ---------------------------------------------------------------------------
  localparam int LINE_BYTES      = 128;
  localparam int LINE_DW         = LINE_BYTES / 4;
  localparam int LINE_BITS       = LINE_BYTES * 8;

  // ---------------------------------------------------------------------------
  // Flit and beat
  // ---------------------------------------------------------------------------
  localparam int BEAT_BITS       = 1024;
  localparam int BEAT_DW         = 32;
  localparam int FLIT_TLP_DW     = 59;
  localparam int BEAT1_TLP_DW    = FLIT_TLP_DW - BEAT_DW;
  localparam int SEQ_BITS        = 10;

  // ---------------------------------------------------------------------------
  // Banks, classes and stores
  // ---------------------------------------------------------------------------
  localparam int BANKS           = 4;
  localparam int CLASSES         = 3;
  localparam int CLASS_P         = 0;
  localparam int CLASS_NP        = 1;
  localparam int CLASS_CPL       = 2;
  localparam int HDR_BITS        = 192;
  localparam int HDR_SLOTS       = 128;
  localparam int LINES           = 128;
  localparam int STAMP_BITS      = 10;
  localparam int MAX_TLP_LINES   = 4;

  localparam int HDR_REGION_P    = 48;
  localparam int HDR_REGION_NP   = 32;
  localparam int HDR_REGION_CPL  = 48;
  localparam int LINE_REGION_P   = 64;
  localparam int LINE_REGION_NP  = 16;
  localparam int LINE_REGION_CPL = 48;

  // ---------------------------------------------------------------------------
  // Beat descriptor, one per bank
  // ---------------------------------------------------------------------------
  localparam int DESC_BITS       = 36;
  localparam int BEAT_DESC_BITS  = DESC_BITS * BANKS;

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  localparam int FC_CHAINS       = 32;
  localparam int BANK_CHAINS     = 12;
  localparam int TOP_CLK_CHAINS  = 8;
  localparam int CHAINS          = FC_CHAINS + BANKS * BANK_CHAINS + TOP_CLK_CHAINS + 1;

  // ---------------------------------------------------------------------------
  // FEC field GF(2^8), polynomial 0x11D, for constant functions
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] gf_times_alpha(logic [7:0] value);
    return value[7] ? ((value << 1) ^ 8'h1D) : (value << 1);
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term    = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = gf_times_alpha(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_pow(int power);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < power; i++) begin
      value = gf_times_alpha(value);
    end
    return value;
  endfunction

endpackage
