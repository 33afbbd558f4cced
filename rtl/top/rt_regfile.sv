// ============================================================================
// rt_regfile.sv : AHB-Lite register file on hclk
// ============================================================================
module rt_regfile
  import rxtl_pkg::*;
(
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                test_enable,

  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_irq,

  // sticky status on clk
  input  logic [15:0]         status_async,
  output logic [15:0]         clear_req,
  input  logic [15:0]         clear_ack,

  // counter snapshot on clk
  output logic                snapshot_req,
  input  logic                snapshot_ack,
  output logic                snapshot_clear,
  input  logic [31:0]         snapshot_async [8],

  // expected sequence number on clk
  output logic                seq_req,
  input  logic                seq_ack,
  input  logic [SEQ_BITS-1:0] seq_async,

  // clk side in reset
  input  logic                core_reset_async
);

  localparam logic [15:0] STATUS_USED = 16'h807F;
  localparam logic [31:0] ID_VALUE    = 32'h52584C31;

  localparam logic [9:0]  ADDR_ID         = 10'h000;
  localparam logic [9:0]  ADDR_CTRL       = 10'h001;
  localparam logic [9:0]  ADDR_STATUS     = 10'h002;
  localparam logic [9:0]  ADDR_IRQ_ENABLE = 10'h003;
  localparam logic [9:0]  ADDR_SNAPSHOT   = 10'h004;
  localparam logic [9:0]  ADDR_COUNT      = 10'h008;
  localparam logic [9:0]  ADDR_SEQ        = 10'h010;

  logic                reset;
  logic                access;
  logic                size_ok;
  logic                read_q;
  logic                write_q;
  logic [9:0]          addr_q;
  logic                error_first_q;
  logic                error_start;
  logic                unused_bus;
  logic                write_now;

  logic                ctrl_clear_q;
  logic [7:0]          irq_enable_low_q;
  logic                irq_enable_spare_q;
  logic [15:0]         irq_enable;
  logic [15:0]         status;

  logic                snapshot_start;
  logic                snapshot_launch;
  logic                snapshot_done;
  logic                snapshot_busy;
  logic                snapshot_acked;
  logic                snapshot_acked_q;
  logic                snapshot_copy;
  logic                core_reset;
  logic                shadow_gclk;
  logic [31:0]         shadow_q [8];

  logic                unused_seq_launch;
  logic                seq_done;
  logic                unused_seq_busy;
  logic                unused_seq_acked;
  logic [SEQ_BITS-1:0] seq_shadow_q;

  logic [31:0]         read_data;

  // hresetn is released synchronously to hclk, so it is used as it comes.
  assign reset = ~hresetn;

  // ---------------------------------------------------------------------------
  // Address and data phase
  // ---------------------------------------------------------------------------
  assign access      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok     = ahb_hsize == 3'b010;
  assign error_start = ~error_first_q & access & ~size_ok;
  assign unused_bus  = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:16], ahb_hwdata[14:8]};

  always_ff @(posedge hclk) begin
    if (reset) begin
      read_q         <= 1'b0;
      write_q        <= 1'b0;
      addr_q         <= '0;
      error_first_q  <= 1'b0;
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b0;
    end else begin
      if (ahb_hready) begin
        read_q  <= access & ~ahb_hwrite & size_ok;
        write_q <= access & ahb_hwrite & size_ok;
        if (access) begin
          addr_q <= ahb_haddr[11:2];
        end
      end
      // two-cycle ERROR response
      error_first_q  <= error_start;
      ahb_hreadyout  <= ~error_start;
      ahb_hresp      <= error_start | error_first_q;
    end
  end

  assign write_now = write_q & ahb_hready;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (reset) begin
      ctrl_clear_q <= 1'b0;
      irq_enable_low_q   <= '0;
      irq_enable_spare_q <= 1'b0;
    end else if (write_now) begin
      if (addr_q == ADDR_CTRL) begin
        ctrl_clear_q <= ahb_hwdata[0];
      end
      if (addr_q == ADDR_IRQ_ENABLE) begin
        irq_enable_low_q   <= ahb_hwdata[7:0];
        irq_enable_spare_q <= ahb_hwdata[15];
      end
    end
  end

  // Bit 7 of the enable stays writable beside the reserved status bit.
  assign irq_enable = {irq_enable_spare_q, 7'd0, irq_enable_low_q};

  // ---------------------------------------------------------------------------
  // Sticky status and clears
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < 16; i++) begin : g_status
    if (STATUS_USED[i]) begin : g_used
      logic clear_start;
      logic unused_launch;
      logic unused_done;
      logic unused_busy;
      logic unused_acked;

      assign clear_start = write_now & (addr_q == ADDR_STATUS) & ahb_hwdata[i];

      rxtl_sync2 u_flag_sync (
        .clk (hclk),
        .d   (status_async[i]),
        .q   (status[i])
      );

      rt_handshake_src u_clear (
        .clk     (hclk),
        .reset   (reset),
        .start   (clear_start),
        .ack_in  (clear_ack[i]),
        .req_out (clear_req[i]),
        .launch  (unused_launch),
        .done    (unused_done),
        .busy    (unused_busy),
        .acked   (unused_acked)
      );
    end else begin : g_reserved
      logic unused_inputs;

      assign unused_inputs = status_async[i] ^ clear_ack[i];
      assign status[i]     = 1'b0;
      assign clear_req[i]  = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |(status & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Counter snapshot
  // ---------------------------------------------------------------------------
  // A request written while one is pending is ignored.
  assign snapshot_start = write_now & (addr_q == ADDR_SNAPSHOT) & ahb_hwdata[0] & ~snapshot_busy;

  rt_handshake_src u_snapshot (
    .clk     (hclk),
    .reset   (reset),
    .start   (snapshot_start),
    .ack_in  (snapshot_ack),
    .req_out (snapshot_req),
    .launch  (snapshot_launch),
    .done    (snapshot_done),
    .busy    (snapshot_busy),
    .acked   (snapshot_acked)
  );

  // The clear choice is held with the request, so the core samples it stable.
  // The reset leaves it alone, since the core may be taking it just then.
  always_ff @(posedge hclk) begin
    if (snapshot_launch) begin
      snapshot_clear <= ctrl_clear_q;
    end
  end

  // The counter registers follow the core's reset, not this one. Each rising
  // acknowledge is copied, also during and after a reset of this side alone,
  // so a snapshot that the core has taken is never lost. The core's snapshot
  // registers change only when it captures, a round trip away from any copy.
  // While the core is in reset the copy reads zero.
  rxtl_sync2 u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset_async),
    .q   (core_reset)
  );

  always_ff @(posedge hclk) begin
    snapshot_acked_q <= snapshot_acked;
  end

  assign snapshot_copy = snapshot_acked & ~snapshot_acked_q;

  rxtl_clock_gate u_shadow_gate (
    .clk         (hclk),
    .enable      (snapshot_copy | core_reset),
    .test_enable (test_enable),
    .gclk        (shadow_gclk)
  );

  always_ff @(posedge shadow_gclk) begin
    for (int i = 0; i < 8; i++) begin
      shadow_q[i] <= core_reset ? 32'd0 : snapshot_async[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Expected sequence number
  // ---------------------------------------------------------------------------
  // A request is always pending, so the copy refreshes every round trip.
  rt_handshake_src u_seq (
    .clk     (hclk),
    .reset   (reset),
    .start   (1'b1),
    .ack_in  (seq_ack),
    .req_out (seq_req),
    .launch  (unused_seq_launch),
    .done    (seq_done),
    .busy    (unused_seq_busy),
    .acked   (unused_seq_acked)
  );

  always_ff @(posedge hclk) begin
    if (reset) begin
      seq_shadow_q <= '0;
    end else if (seq_done) begin
      seq_shadow_q <= seq_async;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    read_data = 32'd0;
    case (addr_q)
      ADDR_ID:         read_data = ID_VALUE;
      ADDR_CTRL:       read_data = {31'd0, ctrl_clear_q};
      ADDR_STATUS:     read_data = {16'd0, status};
      ADDR_IRQ_ENABLE: read_data = {16'd0, irq_enable};
      ADDR_SNAPSHOT:   read_data = {30'd0, snapshot_busy, 1'b0};
      ADDR_SEQ:        read_data = {22'd0, seq_shadow_q};
      default: begin
        if (addr_q[9:3] == ADDR_COUNT[9:3]) begin
          read_data = shadow_q[addr_q[2:0]];
        end
      end
    endcase
  end

  assign ahb_hrdata = read_q ? read_data : 32'd0;

endmodule
