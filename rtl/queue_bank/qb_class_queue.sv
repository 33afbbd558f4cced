// ============================================================================
// qb_class_queue.sv : per-class header queue, head registers and summary
// ============================================================================
module qb_class_queue
  import rxtl_pkg::*;
#(
  parameter int SLOTS      = 48,
  parameter bit KEEP_STAMP = 1'b0,
  parameter bit KEEP_RO    = 1'b0,
  parameter bit ORDERED    = 1'b0,
  parameter int INDEX_BITS = $clog2(SLOTS),
  parameter int SIDE_BITS  = 14 + (KEEP_STAMP ? 10 : 0) + (KEEP_RO ? 1 : 0)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic                  write,
  input  logic [HDR_BITS-1:0]   write_hdr,
  input  logic [SIDE_BITS-1:0]  write_side,
  output logic [INDEX_BITS-1:0] write_index,
  input  logic                  commit,

  input  logic                  pop,
  input  logic [9:0]            posted_count,
  output logic                  refill,
  output logic [INDEX_BITS-1:0] refill_index,
  input  logic [HDR_BITS-1:0]   refill_data,

  output logic [HDR_BITS-1:0]   head_hdr,
  output logic [2:0]            head_lines_q,
  output logic                  head_discard_q,

  output logic [1:0]            sum_valid_q,
  output logic [1:0]            sum_ordered_q,
  output logic [1:0]            sum_discard_q,
  output logic [1:0]            sum_ro_q,
  output logic [19:0]           sum_seq_q,
  output logic [19:0]           sum_stamp_q,
  output logic [5:0]            sum_lines_q
);

  // --------------------------------------------------------------------------
  // Sideband field positions
  // --------------------------------------------------------------------------
  localparam int COUNT_BITS  = $clog2(SLOTS + 1);
  localparam int RO_BIT      = KEEP_STAMP ? 20 : 10;
  localparam int DISCARD_BIT = RO_BIT + (KEEP_RO ? 1 : 0);
  localparam int LINES_LSB   = DISCARD_BIT + 1;

  function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] index);
    step = (index == INDEX_BITS'(SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] head_index_q;
  logic [INDEX_BITS-1:0] next_index_q;
  logic [INDEX_BITS-1:0] third_index_q;
  logic [INDEX_BITS-1:0] tail_index_q;
  logic [COUNT_BITS-1:0] written_q;
  logic [COUNT_BITS-1:0] committed_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_index_q  <= INDEX_BITS'(0);
      next_index_q  <= INDEX_BITS'(1);
      third_index_q <= INDEX_BITS'(2);
      tail_index_q  <= INDEX_BITS'(0);
      written_q     <= '0;
      committed_q   <= '0;
    end else begin
      if (pop) begin
        head_index_q  <= next_index_q;
        next_index_q  <= third_index_q;
        third_index_q <= step(third_index_q);
      end
      if (write) begin
        tail_index_q <= step(tail_index_q);
      end
      written_q   <= written_q + COUNT_BITS'(write) - COUNT_BITS'(pop);
      committed_q <= committed_q + COUNT_BITS'(commit) - COUNT_BITS'(pop);
    end
  end

  assign write_index  = tail_index_q;
  assign refill_index = third_index_q;

  // --------------------------------------------------------------------------
  // Per-slot sideband
  // --------------------------------------------------------------------------
  // Unused index values read zero, so every read stays inside the array
  logic [SIDE_BITS-1:0] side [2**INDEX_BITS];

  for (genvar i = SLOTS; i < 2**INDEX_BITS; i++) begin : g_no_slot
    assign side[i] = '0;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                 slot_clk;
    logic [SIDE_BITS-1:0] slot_q;

    rxtl_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write & (tail_index_q == INDEX_BITS'(i))),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= write_side;
    end

    assign side[i] = slot_q;
  end

  logic [SIDE_BITS-1:0] head_side;
  logic [SIDE_BITS-1:0] next_side;

  assign head_side = side[head_index_q];
  assign next_side = side[next_index_q];

  // --------------------------------------------------------------------------
  // Head and successor headers
  // --------------------------------------------------------------------------
  // The successor is refilled from the header RAM one cycle after a pop. A
  // header written in the pop cycle is taken from the write data instead,
  // because the RAM would return the old contents of that slot.
  logic [HDR_BITS-1:0] head_q;
  logic [HDR_BITS-1:0] next_q;
  logic                pending_q;
  logic                head_load;
  logic                next_load;
  logic [HDR_BITS-1:0] head_d;
  logic [HDR_BITS-1:0] next_d;

  always_comb begin
    head_load = 1'b0;
    head_d    = write_hdr;
    if (pop) begin
      if (pending_q) begin
        head_load = 1'b1;
        head_d    = refill_data;
      end else if (written_q >= COUNT_BITS'(2)) begin
        head_load = 1'b1;
        head_d    = next_q;
      end else if (write & (written_q == COUNT_BITS'(1))) begin
        head_load = 1'b1;
      end
    end else if (write & (written_q == '0)) begin
      head_load = 1'b1;
    end
  end

  assign next_load = (pending_q & ~pop)
                   | (write & pop & (written_q == COUNT_BITS'(2)))
                   | (write & ~pop & (written_q == COUNT_BITS'(1)));
  assign next_d    = (pending_q & ~pop) ? refill_data : write_hdr;
  assign refill    = pop & (written_q >= COUNT_BITS'(3));

  logic head_clk;
  logic next_clk;

  rxtl_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  rxtl_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (test_enable),
    .gclk        (next_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_d;
  end

  always_ff @(posedge next_clk) begin
    next_q <= next_d;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= refill;
    end
  end

  assign head_hdr = head_q;

  // Line count and discard of the head in the next cycle, for the read launch
  always_ff @(posedge clk) begin
    head_lines_q   <= pop ? next_side[LINES_LSB +: 3] : head_side[LINES_LSB +: 3];
    head_discard_q <= pop ? next_side[DISCARD_BIT] : head_side[DISCARD_BIT];
  end

  // --------------------------------------------------------------------------
  // Ordered pointer
  // --------------------------------------------------------------------------
  // The stamp at the pointer is held in a register, refreshed every cycle
  // from the slot, to keep the slot mux out of the pointer loop. A slot
  // written at the last edge is not looked at yet, because its stamp
  // register still holds the old contents.
  if (ORDERED) begin : g_ordered
    logic [INDEX_BITS-1:0] order_index_q;
    logic [INDEX_BITS-1:0] order_next_q;
    logic [COUNT_BITS-1:0] order_count_q;
    logic [9:0]            order_stamp_q;
    logic                  wrote_q;
    logic [COUNT_BITS-1:0] settled;
    logic                  advance;
    logic                  pop_unordered;
    logic                  order_step;

    assign settled       = written_q - COUNT_BITS'(wrote_q);
    assign advance       = (order_count_q < settled) & ((posted_count - order_stamp_q) < 10'd512);
    assign pop_unordered = pop & (order_count_q == '0);
    assign order_step    = advance | pop_unordered;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        order_index_q <= INDEX_BITS'(0);
        order_next_q  <= INDEX_BITS'(1);
        order_count_q <= '0;
        wrote_q       <= 1'b0;
      end else begin
        if (order_step) begin
          order_index_q <= order_next_q;
          order_next_q  <= step(order_next_q);
        end
        order_count_q <= order_count_q + COUNT_BITS'(advance & !pop_unordered)
                       - COUNT_BITS'(pop & !pop_unordered);
        wrote_q       <= write;
      end
    end

    always_ff @(posedge clk) begin
      order_stamp_q <= order_step ? side[order_next_q][19:10] : side[order_index_q][19:10];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sum_ordered_q <= 2'b00;
      end else begin
        sum_ordered_q <= {order_count_q >= COUNT_BITS'(2), order_count_q != '0};
      end
    end
  end else begin : g_unordered
    logic [9:0] unused_count;

    assign unused_count  = posted_count;
    assign sum_ordered_q = 2'b00;
  end

  // --------------------------------------------------------------------------
  // Summary of head and successor
  // --------------------------------------------------------------------------
  // The fields of an entry that is not valid read zero, because its slot may
  // not have been written since reset.
  logic [1:0]           entry_valid;
  logic [SIDE_BITS-1:0] head_view;
  logic [SIDE_BITS-1:0] next_view;
  logic [9:0]           head_stamp;
  logic [9:0]           next_stamp;

  assign entry_valid = {committed_q >= COUNT_BITS'(2), committed_q != '0};
  assign head_view   = head_side & {SIDE_BITS{entry_valid[0]}};
  assign next_view   = next_side & {SIDE_BITS{entry_valid[1]}};

  if (KEEP_STAMP) begin : g_stamp
    assign head_stamp = head_view[19:10];
    assign next_stamp = next_view[19:10];
  end else begin : g_seq_stamp
    assign head_stamp = head_view[9:0];
    assign next_stamp = next_view[9:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid_q <= 2'b00;
    end else begin
      sum_valid_q <= entry_valid;
    end
  end

  if (KEEP_RO) begin : g_sum_ro
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sum_ro_q <= 2'b00;
      end else begin
        sum_ro_q <= {next_view[RO_BIT], head_view[RO_BIT]};
      end
    end
  end else begin : g_sum_no_ro
    assign sum_ro_q = 2'b00;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_discard_q <= '0;
      sum_seq_q     <= '0;
      sum_stamp_q   <= '0;
      sum_lines_q   <= '0;
    end else begin
      sum_discard_q <= {next_view[DISCARD_BIT], head_view[DISCARD_BIT]};
      sum_seq_q     <= {next_view[9:0], head_view[9:0]};
      sum_stamp_q   <= {next_stamp, head_stamp};
      sum_lines_q   <= {next_view[LINES_LSB +: 3], head_view[LINES_LSB +: 3]};
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  pop_committed : assert property (@(posedge clk) disable iff (!reset_n)
    pop |-> (committed_q != '0));

  queue_overflow : assert property (@(posedge clk) disable iff (!reset_n)
    write |-> (written_q != COUNT_BITS'(SLOTS)) | pop);

endmodule
