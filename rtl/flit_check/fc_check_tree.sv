// ============================================================================
// fc_check_tree.sv : CRC and syndrome XOR tree of one beat
// ============================================================================
module fc_check_tree
  import rxtl_pkg::*;
(
  input  logic [1023:0] block,
  input  logic [1023:0] block_copy,
  output logic [63:0]   crc,
  output logic [23:0]   s0,
  output logic [23:0]   s1
);

  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;

  // --------------------------------------------------------------------------
  // Code constants
  // --------------------------------------------------------------------------
  // Block byte j, bit b adds x^(64 + 8*(127-j) + b) mod G to the CRC.
  function automatic logic [1023:0] crc_mask(int out_bit);
    logic [63:0]   power;
    logic [1023:0] mask;
    power = CRC_POLY;
    mask  = '0;
    for (int t = 0; t < 1024; t++) begin
      mask[8 * (127 - t / 8) + t % 8] = power[out_bit % 64];
      power = power[63] ? ((power << 1) ^ CRC_POLY) : (power << 1);
    end
    return mask;
  endfunction

  function automatic logic [1023:0] s0_mask(int lane, int out_bit);
    logic [1023:0] mask;
    mask = '0;
    for (int j = lane; j < 128; j += 3) begin
      mask[8 * j + out_bit] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [1023:0] s1_mask(int lane, int out_bit);
    logic [1023:0] mask;
    logic [7:0]    weight;
    logic [7:0]    column;
    mask   = '0;
    weight = 8'h01;
    for (int j = lane; j < 128; j += 3) begin
      for (int b = 0; b < 8; b++) begin
        column = gf_mul(weight, 8'(1 << b));
        mask[8 * j + b] = column[out_bit % 8];
      end
      weight = gf_times_alpha(weight);
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // XOR trees
  // --------------------------------------------------------------------------
  // The lower CRC half reads the block, the upper half and the syndromes
  // read its copy.
  for (genvar o = 0; o < 64; o++) begin : g_crc
    localparam logic [1023:0] MASK = crc_mask(o);
    if (o < 32) begin : g_low
      assign crc[o] = ^(block & MASK);
    end else begin : g_high
      assign crc[o] = ^(block_copy & MASK);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_lane
    for (genvar o = 0; o < 8; o++) begin : g_bit
      localparam logic [1023:0] MASK0 = s0_mask(k, o);
      localparam logic [1023:0] MASK1 = s1_mask(k, o);
      assign s0[8 * k + o] = ^(block_copy & MASK0);
      assign s1[8 * k + o] = ^(block_copy & MASK1);
    end
  end

endmodule
