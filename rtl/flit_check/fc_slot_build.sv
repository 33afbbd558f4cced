// ============================================================================
// fc_slot_build.sv : bank descriptors, stamps and beat bus registers
// ============================================================================
module fc_slot_build (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          slot_valid,
  input  logic          cont_valid,
  input  logic [4:0]    cont_last_dw,
  input  logic          cont_last,
  input  logic          cont_discard,
  input  logic [3:0]    start_valid,
  input  logic [4:0]    start_dw     [4],
  input  logic [31:0]   start_hot    [4],

  input  logic [1023:0] data,
  input  logic [4:0]    last_dw      [32],
  input  logic [31:0]   last,
  input  logic [1:0]    tlp_class    [32],
  input  logic [31:0]   stored,
  input  logic [31:0]   malformed,
  input  logic [2:0]    lines        [32],
  input  logic [8:0]    dcred        [32],

  output logic          beat_w_valid,
  output logic [1023:0] beat_w_data,
  output logic [143:0]  beat_w_desc,
  output logic          beat_e_valid,
  output logic [1023:0] beat_e_data,
  output logic [143:0]  beat_e_desc,

  output logic [3:0]    beat_take_valid,
  output logic [7:0]    beat_take_class,
  output logic [3:0]    beat_take_stored,
  output logic [7:0]    beat_take_bank,
  output logic [11:0]   beat_take_lines,
  output logic [35:0]   beat_take_dcred,

  output logic          malformed_event,
  output logic          nullified_event
);

  logic [1:0]  bank_count_q;
  logic [9:0]  class_count_q [3];

  logic [4:0]  start_last_dw [4];
  logic [3:0]  start_last;
  logic [1:0]  start_class   [4];
  logic [3:0]  start_stored;
  logic [3:0]  start_malformed;
  logic [2:0]  start_lines   [4];
  logic [8:0]  start_dcred   [4];
  logic [1:0]  start_bank    [4];
  logic [9:0]  start_seq     [4];
  logic [9:0]  start_stamp   [4];
  logic [1:0]  cont_bank;
  logic [35:0] desc          [4];
  logic [1:0]  stored_total;
  logic [2:0]  class_total   [3];

  // --------------------------------------------------------------------------
  // Start fields
  // --------------------------------------------------------------------------
  // Read by the one-hot copy of each start position
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      start_last_dw[k]   = 5'd0;
      start_class[k]     = 2'd0;
      start_lines[k]     = 3'd0;
      start_dcred[k]     = 9'd0;
      start_last[k]      = |(last & start_hot[k]);
      start_stored[k]    = start_valid[k] & |(stored & start_hot[k]);
      start_malformed[k] = start_valid[k] & |(malformed & start_hot[k]);
      for (int i = 0; i < 32; i++) begin
        start_last_dw[k] = start_last_dw[k] | (last_dw[i] & {5{start_hot[k][i]}});
        start_class[k]   = start_class[k] | (tlp_class[i] & {2{start_hot[k][i]}});
        start_lines[k]   = start_lines[k] | (lines[i] & {3{start_hot[k][i]}});
        start_dcred[k]   = start_dcred[k] | (dcred[i] & {9{start_hot[k][i]}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks and stamps
  // --------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] earlier;
      logic [1:0] same;
      logic [1:0] posted;
      earlier = 2'd0;
      same   = 2'd0;
      posted = 2'd0;
      for (int i = 0; i < k; i++) begin
        earlier = earlier + {1'b0, start_stored[i]};
        same   = same + {1'b0, start_stored[i] & (start_class[i] == start_class[k])};
        posted = posted + {1'b0, start_stored[i] & (start_class[i] == 2'd0)};
      end
      start_bank[k]  = bank_count_q + earlier;
      case (start_class[k])
        2'd1:    start_seq[k] = class_count_q[1] + {8'b0, same};
        2'd2:    start_seq[k] = class_count_q[2] + {8'b0, same};
        default: start_seq[k] = class_count_q[0] + {8'b0, same};
      endcase
      start_stamp[k] = class_count_q[0] + {8'b0, posted};
    end
  end

  assign cont_bank = bank_count_q - 2'd1;

  always_comb begin
    stored_total = 2'd0;
    for (int c = 0; c < 3; c++) begin
      class_total[c] = 3'd0;
    end
    for (int k = 0; k < 4; k++) begin
      stored_total = stored_total + {1'b0, start_stored[k]};
      for (int c = 0; c < 3; c++) begin
        class_total[c] = class_total[c] + {2'b0, start_stored[k] & (start_class[k] == 2'(c))};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_count_q <= 2'd0;
      for (int c = 0; c < 3; c++) begin
        class_count_q[c] <= 10'd0;
      end
    end else if (slot_valid) begin
      bank_count_q <= bank_count_q + stored_total;
      for (int c = 0; c < 3; c++) begin
        class_count_q[c] <= class_count_q[c] + {7'b0, class_total[c]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor per bank
  // --------------------------------------------------------------------------
  // Descriptor fields: stamp, seq, class, discard, last, first, end, start, valid.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      desc[b] = 36'd0;
      if (cont_valid & (cont_bank == 2'(b))) begin
        desc[b] = {10'd0, 10'd0, 2'd0, cont_discard & cont_last, cont_last, 1'b0,
                   cont_last_dw, 5'd0, 1'b1};
      end
      for (int k = 0; k < 4; k++) begin
        if (start_stored[k] & (start_bank[k] == 2'(b))) begin
          desc[b] = {start_stamp[k], start_seq[k], start_class[k], 1'b0, start_last[k], 1'b1,
                     start_last_dw[k], start_dw[k], 1'b1};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  logic data_gclk;

  rxtl_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (slot_valid),
    .test_enable (test_enable),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    beat_w_data <= data;
    beat_e_data <= data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_w_valid     <= 1'b0;
      beat_e_valid     <= 1'b0;
      beat_w_desc      <= '0;
      beat_e_desc      <= '0;
      beat_take_valid  <= 4'd0;
      beat_take_stored <= 4'd0;
      malformed_event  <= 1'b0;
      nullified_event  <= 1'b0;
    end else begin
      beat_w_valid     <= slot_valid;
      beat_e_valid     <= slot_valid;
      beat_w_desc      <= {desc[3], desc[2], desc[1], desc[0]};
      beat_e_desc      <= {desc[3], desc[2], desc[1], desc[0]};
      beat_take_valid  <= start_valid;
      beat_take_stored <= start_stored;
      malformed_event  <= |start_malformed;
      nullified_event  <= cont_valid & cont_discard & cont_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      beat_take_bank[2 * k +: 2]  <= start_stored[k] ? start_bank[k] : 2'd0;
      beat_take_lines[3 * k +: 3] <= start_stored[k] ? start_lines[k] : 3'd0;
    end
  end

  // Class and credits read zero without a start, because the parse fields
  // of an unused position stay unknown until the first beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_take_class <= '0;
      beat_take_dcred <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        beat_take_class[2 * k +: 2] <= start_valid[k] ? start_class[k] : 2'd0;
        beat_take_dcred[9 * k +: 9] <= start_valid[k] ? start_dcred[k] : 9'd0;
      end
    end
  end

endmodule
