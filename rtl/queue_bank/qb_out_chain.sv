// ============================================================================
// qb_out_chain.sv : output chain merge of headers and lines
// ============================================================================
module qb_out_chain
  import rxtl_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 inner,

  input  logic                 pop,
  input  logic [HDR_BITS-1:0]  pop_hdr,

  input  logic                 line_valid,
  input  logic                 line_group,
  input  logic [LINE_BITS-1:0] group_data [2],

  input  logic                 out_in_hdr_valid,
  input  logic [HDR_BITS-1:0]  out_in_hdr,
  input  logic                 out_in_data_valid,
  input  logic [LINE_BITS-1:0] out_in_data,
  output logic                 out_hdr_valid,
  output logic [HDR_BITS-1:0]  out_hdr,
  output logic                 out_data_valid,
  output logic [LINE_BITS-1:0] out_data
);

  // --------------------------------------------------------------------------
  // Own header stages (inner banks use the second)
  // --------------------------------------------------------------------------
  logic                hdr_valid_q;
  logic                hdr_late_valid_q;
  logic [HDR_BITS-1:0] hdr_q;
  logic [HDR_BITS-1:0] hdr_late_q;
  logic                hdr_clk;
  logic                hdr_late_clk;

  rxtl_clock_gate u_hdr_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gclk        (hdr_clk)
  );

  rxtl_clock_gate u_hdr_late_gate (
    .clk         (clk),
    .enable      (hdr_valid_q & inner),
    .test_enable (test_enable),
    .gclk        (hdr_late_clk)
  );

  always_ff @(posedge hdr_clk) begin
    hdr_q <= pop_hdr;
  end

  always_ff @(posedge hdr_late_clk) begin
    hdr_late_q <= hdr_q;
  end

  // A discard pop also sends its header, so that the top can report a
  // discarded completion's tag; the top keeps it off the fabric channel
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hdr_valid_q      <= 1'b0;
      hdr_late_valid_q <= 1'b0;
    end else begin
      hdr_valid_q      <= pop;
      hdr_late_valid_q <= hdr_valid_q;
    end
  end

  logic                own_hdr_valid;
  logic [HDR_BITS-1:0] own_hdr;

  assign own_hdr_valid = inner ? hdr_late_valid_q : hdr_valid_q;
  assign own_hdr       = inner ? hdr_late_q : hdr_q;

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  logic out_hdr_clk;
  logic out_data_clk;

  rxtl_clock_gate u_out_hdr_gate (
    .clk         (clk),
    .enable      (own_hdr_valid | out_in_hdr_valid),
    .test_enable (test_enable),
    .gclk        (out_hdr_clk)
  );

  rxtl_clock_gate u_out_data_gate (
    .clk         (clk),
    .enable      (line_valid | out_in_data_valid),
    .test_enable (test_enable),
    .gclk        (out_data_clk)
  );

  always_ff @(posedge out_hdr_clk) begin
    out_hdr <= own_hdr_valid ? own_hdr : out_in_hdr;
  end

  always_ff @(posedge out_data_clk) begin
    out_data <= line_valid ? group_data[line_group] : out_in_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_hdr_valid  <= 1'b0;
      out_data_valid <= 1'b0;
    end else begin
      out_hdr_valid  <= own_hdr_valid | out_in_hdr_valid;
      out_data_valid <= line_valid | out_in_data_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  hdr_collision : assert property (@(posedge clk) disable iff (!reset_n)
    !(own_hdr_valid & out_in_hdr_valid));

  data_collision : assert property (@(posedge clk) disable iff (!reset_n)
    !(line_valid & out_in_data_valid));

endmodule
