// ============================================================================
// qb_read_seq.sv : payload line read pointers and read sequencer
// ============================================================================
module qb_read_seq
  import rxtl_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       inner,

  input  logic       pop,
  input  logic [1:0] pop_class,
  input  logic [2:0] pop_lines,
  input  logic       pop_discard,

  output logic [1:0] read,
  output logic [5:0] read_row,
  output logic       line_valid_q,
  output logic       line_group_q
);

  // --------------------------------------------------------------------------
  // Line regions
  // --------------------------------------------------------------------------
  localparam logic [6:0] NP_LINE_BASE  = 7'(LINE_REGION_P);
  localparam logic [6:0] CPL_LINE_BASE = 7'(LINE_REGION_P + LINE_REGION_NP);
  localparam logic [6:0] P_LINE_LAST   = NP_LINE_BASE - 7'd1;
  localparam logic [6:0] NP_LINE_LAST  = CPL_LINE_BASE - 7'd1;
  localparam logic [6:0] CPL_LINE_LAST = 7'(LINE_REGION_P + LINE_REGION_NP + LINE_REGION_CPL - 1);

  // --------------------------------------------------------------------------
  // Region steps
  // --------------------------------------------------------------------------
  function automatic logic [6:0] line_next(input logic [6:0] line, input logic [1:0] cls);
    logic [6:0] last;
    logic [6:0] base;
    case (cls)
      2'(CLASS_NP):  begin base = NP_LINE_BASE;  last = NP_LINE_LAST;  end
      2'(CLASS_CPL): begin base = CPL_LINE_BASE; last = CPL_LINE_LAST; end
      default:       begin base = 7'd0;          last = P_LINE_LAST;   end
    endcase
    line_next = (line == last) ? base : line + 7'd1;
  endfunction

  function automatic logic [6:0] line_add(input logic [6:0] line, input logic [2:0] lines,
                                          input logic [1:0] cls);
    logic [7:0] sum;
    sum = {1'b0, line} + {5'd0, lines};
    case (cls)
      2'(CLASS_NP):  line_add = (sum > {1'b0, NP_LINE_LAST})  ? 7'(sum - 8'(LINE_REGION_NP))  : sum[6:0];
      2'(CLASS_CPL): line_add = (sum > {1'b0, CPL_LINE_LAST}) ? 7'(sum - 8'(LINE_REGION_CPL)) : sum[6:0];
      default:       line_add = (sum > {1'b0, P_LINE_LAST})   ? 7'(sum - 8'(LINE_REGION_P))   : sum[6:0];
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Per-class read pointers
  // --------------------------------------------------------------------------
  logic [6:0] head_line_q [CLASSES];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_line_q[0] <= 7'd0;
      head_line_q[1] <= NP_LINE_BASE;
      head_line_q[2] <= CPL_LINE_BASE;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (pop & (pop_class == 2'(c))) begin
          head_line_q[c] <= line_add(head_line_q[c], pop_lines, pop_class);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Launch: outer banks read at once, inner banks one cycle later
  // --------------------------------------------------------------------------
  // Inner banks owe their own data one cycle later than outer banks. The
  // reads are launched a cycle later instead of holding a read line in a
  // register, which keeps the line read pattern unchanged.
  logic       launch_now;
  logic [6:0] launch_line_now;
  logic       launch_q;
  logic [6:0] launch_line_q;
  logic [2:0] launch_lines_q;
  logic [1:0] launch_class_q;
  logic       launch_discard_q;

  assign launch_now = pop & (pop_lines != 3'd0);

  always_comb begin
    case (pop_class)
      2'(CLASS_NP):  launch_line_now = head_line_q[CLASS_NP];
      2'(CLASS_CPL): launch_line_now = head_line_q[CLASS_CPL];
      default:       launch_line_now = head_line_q[CLASS_P];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_q <= 1'b0;
    end else begin
      launch_q <= launch_now;
    end
  end

  always_ff @(posedge clk) begin
    launch_line_q    <= launch_line_now;
    launch_lines_q   <= pop_lines;
    launch_class_q   <= pop_class;
    launch_discard_q <= pop_discard;
  end

  logic       launch;
  logic [6:0] launch_line;
  logic [2:0] launch_lines;
  logic [1:0] launch_class;
  logic       launch_discard;

  assign launch         = inner ? launch_q : launch_now;
  assign launch_line    = inner ? launch_line_q : launch_line_now;
  assign launch_lines   = inner ? launch_lines_q : pop_lines;
  assign launch_class   = inner ? launch_class_q : pop_class;
  assign launch_discard = inner ? launch_discard_q : pop_discard;

  // --------------------------------------------------------------------------
  // Following lines
  // --------------------------------------------------------------------------
  logic [1:0] left_q;
  logic [6:0] line_q;
  logic [1:0] class_q;
  logic       discard_q;
  logic [6:0] read_line;
  logic       read_discard;
  logic       reading;

  assign reading      = launch | (left_q != 2'd0);
  assign read_line    = launch ? launch_line : line_q;
  assign read_discard = launch ? launch_discard : discard_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      left_q <= 2'd0;
    end else if (launch) begin
      left_q <= 2'(launch_lines - 3'd1);
    end else if (left_q != 2'd0) begin
      left_q <= left_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      class_q   <= launch_class;
      discard_q <= launch_discard;
    end
    if (reading) begin
      line_q <= line_next(read_line, launch ? launch_class : class_q);
    end
  end

  assign read[0]  = reading & ~read_line[0];
  assign read[1]  = reading & read_line[0];
  assign read_row = read_line[6:1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_valid_q <= 1'b0;
    end else begin
      line_valid_q <= reading & ~read_discard;
    end
  end

  always_ff @(posedge clk) begin
    line_group_q <= read_line[0];
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  launch_overlap : assert property (@(posedge clk) disable iff (!reset_n)
    launch |-> (left_q == 2'd0));

endmodule
