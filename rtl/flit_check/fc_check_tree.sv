// ============================================================================
// fc_check_tree.sv : CRC and syndrome XOR tree of one beat
// ============================================================================
module fc_check_tree
  import rxtl_pkg::*;
(
  input  logic [1023:0] block,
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
  // Partial sums by block slice
  // --------------------------------------------------------------------------
  // Kept sums hold synthesis to slices of 64 bits joined with their
  // neighbours, so that each slice is placed beside its own input bits. In
  // any other order every level of the tree spans the whole partition.
  localparam int SLICES = 16;
  localparam int CHECK_BITS = 112;

  (* keep *) wire  [CHECK_BITS-1:0] level0 [SLICES];
  (* keep *) logic [CHECK_BITS-1:0] level1 [SLICES/2];
  (* keep *) logic [CHECK_BITS-1:0] level2 [SLICES/4];
  (* keep *) logic [CHECK_BITS-1:0] level3 [SLICES/8];
  logic [CHECK_BITS-1:0] total;

  for (genvar o = 0; o < 64; o++) begin : g_crc
    localparam logic [1023:0] MASK = crc_mask(o);
    for (genvar n = 0; n < SLICES; n++) begin : g_slice
      assign level0[n][o] = ^(block[64 * n +: 64] & MASK[64 * n +: 64]);
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_lane
    for (genvar o = 0; o < 8; o++) begin : g_bit
      localparam logic [1023:0] MASK0 = s0_mask(k, o);
      localparam logic [1023:0] MASK1 = s1_mask(k, o);
      for (genvar n = 0; n < SLICES; n++) begin : g_slice
        assign level0[n][64 + 8 * k + o] = ^(block[64 * n +: 64] & MASK0[64 * n +: 64]);
        assign level0[n][88 + 8 * k + o] = ^(block[64 * n +: 64] & MASK1[64 * n +: 64]);
      end
    end
  end

  for (genvar n = 0; n < SLICES / 2; n++) begin : g_join1
    assign level1[n] = level0[2 * n] ^ level0[2 * n + 1];
  end

  for (genvar n = 0; n < SLICES / 4; n++) begin : g_join2
    assign level2[n] = level1[2 * n] ^ level1[2 * n + 1];
  end

  for (genvar n = 0; n < SLICES / 8; n++) begin : g_join3
    assign level3[n] = level2[2 * n] ^ level2[2 * n + 1];
  end

  assign total = level3[0] ^ level3[1];
  assign crc   = total[63:0];
  assign s0    = total[87:64];
  assign s1    = total[111:88];

endmodule
