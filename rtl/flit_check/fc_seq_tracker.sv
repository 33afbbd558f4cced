// ============================================================================
// fc_seq_tracker.sv : flit sequence numbers and Ack/Nak
// ============================================================================
module fc_seq_tracker (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        token_valid,
  input  logic        token_framed,
  input  logic        crc_match,
  input  logic        corrected,
  input  logic        uncorrectable,
  input  logic [47:0] dlp,

  output logic        accept,
  output logic        txl_acknak_valid,
  output logic        txl_acknak_nak,
  output logic [9:0]  txl_acknak_seq,
  output logic        txl_dlp_valid,
  output logic [47:0] txl_dlp_data,
  output logic [9:0]  expected_seq,
  output logic [5:0]  flit_event
);

  // --------------------------------------------------------------------------
  // Receiver state
  // --------------------------------------------------------------------------
  // The last good number L is only used as next(L), so next(L) is held in its
  // place. Its reset value 1 is next(0), "no payload flit yet".
  logic [9:0] expected_q;
  logic [9:0] last_next_q;
  logic       nak_scheduled_q;
  logic [1:0] bad_q;

  function automatic logic [9:0] next_number(logic [9:0] number);
    return (number == 10'd1023) ? 10'd1 : number + 10'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Flit fields
  // --------------------------------------------------------------------------
  logic       good;
  logic       payload;
  logic       prior_payload;
  logic       implicit;
  logic [9:0] number;
  logic [9:0] expected_next;
  logic [9:0] distance_high;
  logic [9:0] distance_low;
  logic       number_below;
  logic [9:0] distance;
  logic       in_order;
  logic       duplicate;

  assign good          = token_valid & token_framed & ~uncorrectable & crc_match;
  assign payload       = (dlp[47:46] == 2'b10);
  assign prior_payload = dlp[45];
  assign implicit      = (dlp[44:43] == 2'b01) | (dlp[44:43] == 2'b10);
  assign number        = implicit ? last_next_q : dlp[41:32];
  assign expected_next = next_number(expected_q);

  // Distance (E - N) mod 1023 on the ring 1..1023. When N is above E the
  // 10-bit difference wraps by 1024, one more than the ring, so it is taken
  // one lower.
  assign distance_high = expected_q - number;
  assign distance_low  = expected_q - number - 10'd1;
  assign number_below  = (number <= expected_q);
  assign distance      = number_below ? distance_high : distance_low;
  assign in_order      = (number == expected_q);
  assign duplicate     = (number != 10'd0) & (distance != 10'd0) & ~distance[9];

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic send_ack;
  logic send_nak;
  logic take_number;
  logic to_nak_scheduled;
  logic normal_go;
  logic seen_duplicate;

  always_comb begin
    accept           = 1'b0;
    send_ack         = 1'b0;
    send_nak         = 1'b0;
    take_number      = 1'b0;
    to_nak_scheduled = 1'b0;
    seen_duplicate   = 1'b0;
    normal_go        = (bad_q == 2'd0) | ((bad_q == 2'd1) & ~prior_payload);
    if (good) begin
      if (nak_scheduled_q) begin
        if (payload & ~implicit & in_order) begin
          accept      = 1'b1;
          send_ack    = 1'b1;
          take_number = 1'b1;
        end else if (payload & ~implicit & duplicate) begin
          send_nak       = 1'b1;
          seen_duplicate = 1'b1;
        end
      end else if (!normal_go) begin
        send_nak         = 1'b1;
        to_nak_scheduled = 1'b1;
      end else if (payload) begin
        if (in_order) begin
          accept      = 1'b1;
          send_ack    = 1'b1;
          take_number = 1'b1;
        end else if (duplicate) begin
          send_ack       = 1'b1;
          take_number    = 1'b1;
          seen_duplicate = 1'b1;
        end else begin
          send_nak         = 1'b1;
          to_nak_scheduled = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expected_q      <= 10'd1;
      last_next_q     <= 10'd1;
      nak_scheduled_q <= 1'b0;
      bad_q           <= 2'd0;
    end else if (token_valid) begin
      if (accept) begin
        expected_q <= expected_next;
      end
      if (take_number) begin
        last_next_q <= next_number(number);
      end
      if (accept) begin
        nak_scheduled_q <= 1'b0;
      end else if (to_nak_scheduled) begin
        nak_scheduled_q <= 1'b1;
      end
      if (!good) begin
        if (!nak_scheduled_q && bad_q != 2'd2) begin
          bad_q <= bad_q + 2'd1;
        end
      end else if (!nak_scheduled_q) begin
        bad_q <= 2'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      txl_acknak_valid <= 1'b0;
      txl_acknak_nak   <= 1'b0;
      txl_acknak_seq   <= 10'd1;
      txl_dlp_valid    <= 1'b0;
      flit_event       <= 6'd0;
    end else begin
      txl_acknak_valid <= send_ack | send_nak;
      if (send_ack | send_nak) begin
        txl_acknak_nak <= send_nak;
        txl_acknak_seq <= accept ? expected_next : expected_q;
      end
      txl_dlp_valid <= good;
      flit_event[0] <= token_valid & token_framed & corrected;
      flit_event[1] <= token_valid & token_framed & uncorrectable;
      flit_event[2] <= token_valid & ~good;
      flit_event[3] <= send_nak;
      flit_event[4] <= accept;
      flit_event[5] <= seen_duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (good) begin
      txl_dlp_data <= dlp;
    end
  end

  assign expected_seq = expected_q;

endmodule
