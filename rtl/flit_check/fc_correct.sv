// ============================================================================
// fc_correct.sv : byte correction and CRC compare
// ============================================================================
module fc_correct (
  input  logic          clk,
  input  logic          test_enable,

  input  logic          flit_take,
  input  logic [1023:0] beat0_q,
  input  logic [863:0]  beat1_q,

  input  logic          load,
  input  logic [249:0]  match_q,
  input  logic [23:0]   value_q,
  input  logic [63:0]   crc_calc_q,
  input  logic [63:0]   crc_sent_q,
  input  logic [47:0]   dlp_raw_q,

  output logic [1023:0] fixed_beat0,
  output logic [863:0]  fixed_beat1,
  output logic          fixed_null,
  output logic          crc_match,
  output logic [47:0]   dlp_q
);

  localparam logic [63:0] CRC_POLY = 64'h42F0_E1EB_A9EA_3693;

  // --------------------------------------------------------------------------
  // Code constants
  // --------------------------------------------------------------------------
  function automatic logic [63:0] crc_times_x(logic [63:0] value);
    return value[63] ? ((value << 1) ^ CRC_POLY) : (value << 1);
  endfunction

  // x^(64+t) mod G for the top bits of a 71-bit product
  function automatic logic [63:0] high_weight(int t);
    logic [63:0] power;
    power = CRC_POLY;
    for (int i = 0; i < t; i++) begin
      power = crc_times_x(power);
    end
    return power;
  endfunction

  // Bit o of x^(64 + 8*(241-i)) mod G, the CRC weight of flit byte i
  function automatic logic [249:0] weight_mask(int lane, int out_bit);
    logic [249:0] mask;
    logic [63:0]  power;
    mask  = '0;
    power = CRC_POLY;
    for (int i = 241; i >= 0; i--) begin
      if (i % 3 == lane) begin
        mask[i] = power[out_bit % 64];
      end
      for (int b = 0; b < 8; b++) begin
        power = crc_times_x(power);
      end
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Held flit data
  // --------------------------------------------------------------------------
  logic          hold_gclk;
  logic [1023:0] hold0_q;
  logic [863:0]  hold1_q;

  rxtl_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (flit_take),
    .test_enable (test_enable),
    .gclk        (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold0_q <= beat0_q;
    hold1_q <= beat1_q;
  end

  // --------------------------------------------------------------------------
  // Error bytes
  // --------------------------------------------------------------------------
  logic [7:0] error_byte [250];

  for (genvar i = 0; i < 250; i++) begin : g_error
    assign error_byte[i] = value_q[8 * (i % 3) +: 8] & {8{match_q[i]}};
  end

  for (genvar i = 0; i < 128; i++) begin : g_fix0
    assign fixed_beat0[8 * i +: 8] = hold0_q[8 * i +: 8] ^ error_byte[i];
  end

  for (genvar i = 0; i < 108; i++) begin : g_fix1
    assign fixed_beat1[8 * i +: 8] = hold1_q[8 * i +: 8] ^ error_byte[128 + i];
  end

  logic [63:0] crc_sent_fixed;
  logic [47:0] fixed_dlp;

  for (genvar n = 0; n < 6; n++) begin : g_dlp
    assign fixed_dlp[47 - 8 * n -: 8] = dlp_raw_q[47 - 8 * n -: 8] ^ error_byte[236 + n];
  end

  assign fixed_null = fixed_dlp[42];

  for (genvar n = 0; n < 8; n++) begin : g_sent
    assign crc_sent_fixed[63 - 8 * n -: 8] = crc_sent_q[63 - 8 * n -: 8] ^ error_byte[242 + n];
  end

  // --------------------------------------------------------------------------
  // CRC of the error pattern
  // --------------------------------------------------------------------------
  // The CRC is linear, so the CRC of the corrected flit is the raw CRC plus
  // the CRC of the error pattern. Per lane that is the error value times the
  // weight of its position, picked from the one-hot match. The product is
  // registered before its reduction to keep the compare out of this cycle.
  logic [70:0] product_q [3];
  logic [63:0] base_q;
  logic [63:0] lane_term [3];

  for (genvar k = 0; k < 3; k++) begin : g_lane
    logic [63:0] weight;
    logic [70:0] product;
    logic [63:0] reduced;

    for (genvar o = 0; o < 64; o++) begin : g_weight
      localparam logic [249:0] MASK = weight_mask(k, o);
      assign weight[o] = |(match_q & MASK);
    end

    for (genvar n = 0; n < 71; n++) begin : g_product
      logic [7:0] terms;
      for (genvar b = 0; b < 8; b++) begin : g_term
        if (n - b >= 0 && n - b < 64) begin : g_in
          assign terms[b] = value_q[8 * k + b] & weight[n - b];
        end else begin : g_out
          assign terms[b] = 1'b0;
        end
      end
      assign product[n] = ^terms;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        product_q[k] <= product;
      end
    end

    always_comb begin
      reduced = product_q[k][63:0];
      for (int t = 0; t < 7; t++) begin
        reduced = reduced ^ (high_weight(t) & {64{product_q[k][64 + t]}});
      end
    end

    assign lane_term[k] = reduced;
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (load) begin
      base_q <= crc_calc_q ^ crc_sent_fixed;
      dlp_q  <= fixed_dlp;
    end
  end

  assign crc_match = ((base_q ^ lane_term[0] ^ lane_term[1] ^ lane_term[2]) == 64'd0);

endmodule
