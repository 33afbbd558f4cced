// ============================================================================
// qb_realign.sv : segment rotator, line buffer and header capture
// ============================================================================
module qb_realign
  import rxtl_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,

  input  logic [BEAT_BITS-1:0] seg_data,
  input  logic [3:0]           rotate_low,
  input  logic [3:0]           rotate_mid,
  input  logic                 rotate_high,
  input  logic [LINE_DW-1:0]   take_rotated [3],
  input  logic [LINE_DW-1:0]   take_buffer [3],
  input  logic                 payload,
  input  logic [5:0]           hdr_enable,
  input  logic [17:0]          hdr_pick,

  output logic [LINE_BITS-1:0] push_data [2],
  output logic [31:0]          hdr_raw_q [6]
);

  // --------------------------------------------------------------------------
  // Rotator: payload DW k lands at DW position k mod 32
  // --------------------------------------------------------------------------
  logic [31:0] dw_in [LINE_DW];
  logic [31:0] dw_low [LINE_DW];
  logic [31:0] dw_mid [LINE_DW];
  logic [31:0] dw_rot [LINE_DW];

  always_comb begin
    for (int q = 0; q < LINE_DW; q++) begin
      dw_in[q] = seg_data[32*q +: 32];
    end
    for (int q = 0; q < LINE_DW; q++) begin
      dw_low[q] = 32'd0;
      dw_mid[q] = 32'd0;
    end
    for (int q = 0; q < LINE_DW; q++) begin
      for (int k = 0; k < 4; k++) begin
        dw_low[q] = dw_low[q] | (dw_in[(q - k + LINE_DW) % LINE_DW] & {32{rotate_low[k]}});
      end
    end
    for (int q = 0; q < LINE_DW; q++) begin
      for (int k = 0; k < 4; k++) begin
        dw_mid[q] = dw_mid[q] | (dw_low[(q - 4 * k + LINE_DW) % LINE_DW] & {32{rotate_mid[k]}});
      end
    end
    for (int q = 0; q < LINE_DW; q++) begin
      dw_rot[q] = rotate_high ? dw_mid[(q + 16) % LINE_DW] : dw_mid[q];
    end
  end

  // --------------------------------------------------------------------------
  // Line merge into both groups and the line buffer
  // --------------------------------------------------------------------------
  logic [LINE_BITS-1:0] buffer_q;
  logic [LINE_BITS-1:0] merged [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int q = 0; q < LINE_DW; q++) begin
        merged[t][32*q +: 32] = (dw_rot[q] & {32{take_rotated[t][q]}})
                              | (buffer_q[32*q +: 32] & {32{take_buffer[t][q]}});
      end
    end
  end

  logic buffer_clk;

  rxtl_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (payload),
    .test_enable (test_enable),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_q <= merged[2];
  end

  assign push_data[0] = merged[0];
  assign push_data[1] = merged[1];

  // --------------------------------------------------------------------------
  // Header capture: TLP DW d sits at rotated position d - H
  // --------------------------------------------------------------------------
  // The pick merges the header length with the last rotator stage, so the
  // header is taken one mux level earlier than the lines
  logic [31:0] hdr_word [6];

  always_comb begin
    for (int d = 0; d < 6; d++) begin
      hdr_word[d] = 32'd0;
      for (int h = 3; h <= 11; h++) begin
        hdr_word[d] = hdr_word[d]
                    | (dw_mid[(d - h + LINE_DW) % LINE_DW] & {32{hdr_pick[h-3]}})
                    | (dw_mid[(d - h + 16 + LINE_DW) % LINE_DW] & {32{hdr_pick[h+6]}});
      end
    end
  end

  for (genvar d = 0; d < 6; d++) begin : g_hdr
    logic        hdr_clk;
    logic [31:0] word_q;

    rxtl_clock_gate u_hdr_gate (
      .clk         (clk),
      .enable      (hdr_enable[d]),
      .test_enable (test_enable),
      .gclk        (hdr_clk)
    );

    always_ff @(posedge hdr_clk) begin
      word_q <= hdr_word[d];
    end

    assign hdr_raw_q[d] = word_q;
  end

endmodule
