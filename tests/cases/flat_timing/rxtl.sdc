# ============================================================================
# rxtl.sdc : clock and ports of the flat timing bad case
# ============================================================================
# Times in ps, loads in fF.

create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports data_in]
set_input_delay  -clock clk -max 340 [get_ports data_in]
set_input_delay  -clock clk -min 30  [get_ports data_in]
set_output_delay -clock clk -max 340 [get_ports data_out]
set_output_delay -clock clk -min 0   [get_ports data_out]
set_load 5 [get_ports data_out]
