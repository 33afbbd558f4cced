// ============================================================================
// fc_syndrome.sv : flit syndromes and raw CRC from two beats
// ============================================================================
module fc_syndrome
  import rxtl_pkg::*;
(
  input  logic          clk,

  input  logic          beat_valid_q,
  input  logic          beat_first_q,
  input  logic          flit_take,
  input  logic          load,
  input  logic [159:0]  beat1_tail,
  input  logic [63:0]   tree_crc,
  input  logic [23:0]   tree_s0,
  input  logic [23:0]   tree_s1,

  output logic [63:0]   crc_calc_q,
  output logic [63:0]   crc_sent_q,
  output logic [47:0]   dlp_raw_q,
  output logic [23:0]   s0,
  output logic [23:0]   s1
);

  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;
  localparam int          TAIL_FIRST = 242;

  // --------------------------------------------------------------------------
  // Code constants
  // --------------------------------------------------------------------------
  function automatic logic [63:0] crc_times_x(logic [63:0] value);
    return value[63] ? ((value << 1) ^ CRC_POLY) : (value << 1);
  endfunction

  // All-ones start value carried over 242 bytes.
  function automatic logic [63:0] crc_start();
    logic [63:0] value;
    value = '1;
    for (int i = 0; i < 242 * 8; i++) begin
      value = crc_times_x(value);
    end
    return value;
  endfunction

  // Multiplication by x^912 mod G: beat 0 is followed by 114 more bytes.
  function automatic logic [63:0] fold_mask(int out_bit);
    logic [63:0] power;
    logic [63:0] mask;
    power = 64'd1;
    for (int i = 0; i < 114 * 8; i++) begin
      power = crc_times_x(power);
    end
    for (int c = 0; c < 64; c++) begin
      mask[c] = power[out_bit % 64];
      power   = crc_times_x(power);
    end
    return mask;
  endfunction

  function automatic logic [7:0] scale_mask(int power, int out_bit);
    logic [7:0] mask;
    logic [7:0] weight;
    logic [7:0] column;
    weight = gf_pow(power);
    for (int b = 0; b < 8; b++) begin
      column  = gf_mul(weight, 8'(1 << b));
      mask[b] = column[out_bit % 8];
    end
    return mask;
  endfunction

  function automatic logic [111:0] tail_s0_mask(int lane, int out_bit);
    logic [111:0] mask;
    mask = '0;
    for (int i = TAIL_FIRST; i < 256; i++) begin
      if (i % 3 == lane) begin
        mask[8 * (i - TAIL_FIRST) + out_bit] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [111:0] tail_s1_mask(int lane, int out_bit);
    logic [111:0] mask;
    logic [7:0]   column;
    mask = '0;
    for (int i = TAIL_FIRST; i < 256; i++) begin
      if (i % 3 == lane) begin
        for (int b = 0; b < 8; b++) begin
          column = gf_mul(gf_pow(i / 3), 8'(1 << b));
          mask[8 * (i - TAIL_FIRST) + b] = column[out_bit % 8];
        end
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] CRC_START = crc_start();

  logic [63:0]  part_crc_q;
  logic [23:0]  part_s0_q;
  logic [23:0]  part_s1_q;
  logic [63:0]  beat1_crc_q;
  logic [23:0]  beat1_s0_q;
  logic [23:0]  beat1_s1_q;
  logic [23:0]  tail_s1_q;
  logic [63:0]  folded;
  logic [111:0] tail;
  logic [23:0]  tail_s0;
  logic [23:0]  tail_s1;
  logic [23:0]  shifted_s1;
  logic [63:0]  crc_sent;
  logic [47:0]  dlp_raw;

  // --------------------------------------------------------------------------
  // Beat 0 partial results
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (beat_valid_q & beat_first_q) begin
      part_crc_q <= tree_crc;
      part_s0_q  <= tree_s0;
      part_s1_q  <= tree_s1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat 1 terms
  // --------------------------------------------------------------------------
  assign tail = beat1_tail[159:48];

  for (genvar k = 0; k < 3; k++) begin : g_tail
    for (genvar o = 0; o < 8; o++) begin : g_bit
      localparam logic [111:0] MASK0 = tail_s0_mask(k, o);
      localparam logic [111:0] MASK1 = tail_s1_mask(k, o);
      assign tail_s0[8 * k + o] = ^(tail & MASK0);
      assign tail_s1[8 * k + o] = ^(tail & MASK1);
    end
  end

  // CRC bytes 242..249 and DLP bytes 236..241, first byte most significant
  for (genvar n = 0; n < 8; n++) begin : g_sent
    assign crc_sent[63 - 8 * n -: 8] = beat1_tail[8 * (6 + n) +: 8];
  end

  for (genvar n = 0; n < 6; n++) begin : g_dlp
    assign dlp_raw[47 - 8 * n -: 8] = beat1_tail[8 * n +: 8];
  end

  // The beat 1 tree results are registered as they are. Combining them with
  // beat 0 moves to the next cycle, ahead of the error location.
  always_ff @(posedge clk) begin
    if (flit_take) begin
      beat1_crc_q <= tree_crc;
      beat1_s0_q  <= tree_s0 ^ tail_s0;
      beat1_s1_q  <= tree_s1;
      tail_s1_q   <= tail_s1;
      crc_sent_q  <= crc_sent;
      dlp_raw_q   <= dlp_raw;
    end
  end

  // --------------------------------------------------------------------------
  // Flit results
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < 3; k++) begin : g_lane
    for (genvar o = 0; o < 8; o++) begin : g_bit
      localparam logic [7:0] SCALE = scale_mask(38, o);
      assign shifted_s1[8 * k + o] = ^(beat1_s1_q[8 * k +: 8] & SCALE);
    end
  end

  assign s0 = part_s0_q ^ beat1_s0_q;
  assign s1 = part_s1_q ^ shifted_s1 ^ tail_s1_q;

  for (genvar o = 0; o < 64; o++) begin : g_fold
    localparam logic [63:0] MASK = fold_mask(o);
    assign folded[o] = ^(part_crc_q & MASK);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      crc_calc_q <= CRC_START ^ folded ^ beat1_crc_q;
    end
  end

endmodule
