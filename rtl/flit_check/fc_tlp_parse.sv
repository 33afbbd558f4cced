// ============================================================================
// fc_tlp_parse.sv : TLP header decode at every DW of a beat
// ============================================================================
module fc_tlp_parse (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,

  input  logic          head_valid,
  input  logic [1023:0] head_data,
  input  logic          head_beat1,
  input  logic          head_null,
  output logic          pop,

  input  logic          take,
  output logic          valid_q,
  output logic [1023:0] data_q,
  output logic          beat1_q,
  output logic          null_q,
  output logic [31:0]   nop_q,
  output logic [10:0]   end_q   [32],
  output logic [1:0]    class_q [32],
  output logic [31:0]   malformed_q,
  output logic [2:0]    lines_q [32],
  output logic [8:0]    dcred_q [32]
);

  logic        load;
  logic        data_gclk;
  logic [31:0] nop;
  logic [10:0] end_dw [32];
  logic [1:0]  tlp_class [32];
  logic [31:0] malformed;
  logic [2:0]  lines [32];
  logic [8:0]  dcred [32];

  assign load = head_valid & (~valid_q | take);
  assign pop  = load;

  // --------------------------------------------------------------------------
  // Decode of each DW as a TLP start
  // --------------------------------------------------------------------------
  for (genvar j = 0; j < 32; j++) begin : g_dw
    logic [7:0]  tlp_type;
    logic [4:0]  ohc;
    logic [2:0]  ts;
    logic [9:0]  length;
    logic [3:0]  header_dw;
    logic [10:0] payload_dw;
    logic [10:0] total_dw;
    logic        posted;
    logic        non_posted;
    logic        completion;
    logic        data_too_long;

    // DW byte 0 holds bits 31:24
    assign tlp_type = head_data[32 * j +: 8];
    assign ohc      = head_data[32 * j + 8 +: 5];
    assign ts       = head_data[32 * j + 21 +: 3];
    assign length   = {head_data[32 * j + 16 +: 2], head_data[32 * j + 24 +: 8]};

    // Header size
    always_comb begin
      header_dw = 4'd3 + {3'b0, tlp_type[5]} + {3'b0, ohc[0]} + {3'b0, ohc[1]} + {3'b0, ohc[2]};
      case (ohc[4:3])
        2'd1:    header_dw = header_dw + 4'd1;
        2'd2:    header_dw = header_dw + 4'd2;
        2'd3:    header_dw = header_dw + 4'd4;
        default: header_dw = header_dw;
      endcase
    end

    assign payload_dw = tlp_type[6] ? {(length == 10'd0), length} : 11'd0;
    assign total_dw   = {7'b0, header_dw} + payload_dw + {8'b0, ts};

    // Type classes
    assign posted     = (tlp_type == 8'h40) | (tlp_type == 8'h60)
                      | (tlp_type[7:3] == 5'b00110) | (tlp_type[7:3] == 5'b01110);
    assign non_posted = (tlp_type == 8'h03) | (tlp_type == 8'h20)
                      | (tlp_type == 8'h4C) | (tlp_type == 8'h4D) | (tlp_type == 8'h4E)
                      | (tlp_type == 8'h6C) | (tlp_type == 8'h6D) | (tlp_type == 8'h6E);
    assign completion = (tlp_type == 8'h0A) | (tlp_type == 8'h4A);

    assign data_too_long = tlp_type[6] & ((length == 10'd0) | (length > 10'd128));

    assign nop[j]       = (tlp_type == 8'h00);
    assign end_dw[j]    = nop[j] ? 11'(j + 1) : 11'(j) + total_dw;
    assign tlp_class[j] = non_posted ? 2'd1 : (completion ? 2'd2 : 2'd0);
    assign malformed[j] = ~nop[j] & (~(posted | non_posted | completion) | data_too_long | (ts != 3'd0));
    assign lines[j]     = (tlp_type[6] & ~malformed[j]) ? 3'((length + 10'd31) >> 5) : 3'd0;
    assign dcred[j]     = tlp_type[6] ? 9'((payload_dw + 11'd3) >> 2) : 9'd0;
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  rxtl_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_q      <= head_data;
    beat1_q     <= head_beat1;
    null_q      <= head_null;
    nop_q       <= nop;
    end_q       <= end_dw;
    class_q     <= tlp_class;
    malformed_q <= malformed;
    lines_q     <= lines;
    dcred_q     <= dcred;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= 1'b1;
    end else if (take) begin
      valid_q <= 1'b0;
    end
  end

endmodule
