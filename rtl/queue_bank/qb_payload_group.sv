// ============================================================================
// qb_payload_group.sv : one line-parity group of payload SRAMs with skid
// ============================================================================
module qb_payload_group
  import rxtl_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  input  logic                 push,
  input  logic [LINE_BITS-1:0] push_data,
  input  logic [5:0]           push_row,

  input  logic                 read,
  input  logic [5:0]           read_row,
  output logic [LINE_BITS-1:0] read_data
);

  // --------------------------------------------------------------------------
  // Write skid depth
  // --------------------------------------------------------------------------
  // Each class reads and writes its own lines in order, and regions of even
  // size keep the parity alternating across a wrap, so per class both streams
  // alternate groups. With three classes, reads can hold one group for three
  // cycles running (one-line P, NP and Cpl heads at even lines), while the
  // lines ending in those slots (at most one line started per slot, up to two
  // ended) also go to that group. A search over all such interleavings, with
  // discard pops and region wraps, gives at most 4 lines held per group at a
  // clock edge and at most 6 cycles from a line entering the skid to its write.
  localparam int SKID_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Skid entries
  // --------------------------------------------------------------------------
  logic [LINE_BITS-1:0]  entry_data [SKID_DEPTH];
  logic [5:0]            entry_row  [SKID_DEPTH];
  logic [1:0]            tail_q;
  logic [SKID_DEPTH-1:0] head_q;
  logic [2:0]            count_q;
  logic                  write;

  assign write = (count_q != 3'd0) & ~read;

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [LINE_BITS-1:0] data_q;
    logic [5:0]           row_q;

    rxtl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (tail_q == 2'(i))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
      row_q  <= push_row;
    end

    assign entry_data[i] = data_q;
    assign entry_row[i]  = row_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_q  <= 2'd0;
      head_q  <= SKID_DEPTH'(1);
      count_q <= 3'd0;
    end else begin
      if (push) begin
        tail_q <= tail_q + 2'd1;
      end
      if (write) begin
        head_q <= {head_q[SKID_DEPTH-2:0], head_q[SKID_DEPTH-1]};
      end
      count_q <= count_q + {2'd0, push} - {2'd0, write};
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port: reads take priority
  // --------------------------------------------------------------------------
  // The oldest entry is picked by a one-hot pointer, to keep a decoder off
  // the wide write-data path
  logic [5:0]           head_row;
  logic [LINE_BITS-1:0] port_wdata;
  logic [5:0]           port_addr;

  always_comb begin
    head_row   = 6'd0;
    port_wdata = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      head_row   = head_row | (entry_row[i] & {6{head_q[i]}});
      port_wdata = port_wdata | (entry_data[i] & {LINE_BITS{head_q[i]}});
    end
  end

  assign port_addr = read ? read_row : head_row;

  for (genvar m = 0; m < 4; m++) begin : g_sram
    rxtl_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (read | write),
      .we    (write),
      .addr  (port_addr),
      .wdata (port_wdata[256*m +: 256]),
      .rdata (read_data[256*m +: 256])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  skid_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    !(push & (count_q == 3'(SKID_DEPTH)) & ~write));

endmodule
