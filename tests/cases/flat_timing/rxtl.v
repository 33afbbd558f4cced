// ============================================================================
// rxtl.v : small top for the flat timing bad case
// ============================================================================
module rxtl (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire check_q;
  wire bank0_d;
  wire bank0_q;
  wire bank1_q;
  wire bank2_q;

  flit_check u_flit_check (.clk(clk), .d(data_in), .q(check_q));
  BUFx2_ASAP7_75t_R u_band_buffer (.A(check_q), .Y(bank0_d));
  queue_bank u_bank0 (.clk(clk), .d(bank0_d), .q(bank0_q));
  queue_bank u_bank1 (.clk(clk), .d(bank0_q), .q(bank1_q));
  queue_bank u_bank2 (.clk(clk), .d(bank1_q), .q(bank2_q));
  queue_bank u_bank3 (.clk(clk), .d(bank2_q), .q(data_out));
endmodule
