// ============================================================================
// rt_link_out.sv : Ack/Nak and DLP output registers
// ============================================================================
module rt_link_out
  import rxtl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                acknak_valid,
  input  logic                acknak_nak,
  input  logic [SEQ_BITS-1:0] acknak_seq,
  input  logic                dlp_valid,
  input  logic [47:0]         dlp_data,

  output logic                txl_acknak_valid,
  output logic                txl_acknak_nak,
  output logic [SEQ_BITS-1:0] txl_acknak_seq,
  output logic                txl_dlp_valid,
  output logic [47:0]         txl_dlp_data
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      txl_acknak_valid <= 1'b0;
      txl_dlp_valid    <= 1'b0;
    end else begin
      txl_acknak_valid <= acknak_valid;
      txl_dlp_valid    <= dlp_valid;
    end
  end

  always_ff @(posedge clk) begin
    txl_acknak_nak <= acknak_nak;
    txl_acknak_seq <= acknak_seq;
    txl_dlp_data   <= dlp_data;
  end

endmodule
