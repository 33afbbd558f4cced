# ============================================================================
# flit_check.flow.sdc : flit check partition constraints
# ============================================================================
# Times in ps, loads in fF.

if {![info exists clk_period]} {
  set clk_period 952
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
if {[info exists test_case]} {
  # Only the sign-off modes hold scan_en and test_mode (func 0, shift 1). The
  # flow leaves them free, so that shift hold is repaired behind the clock gates.
  set_case_analysis $test_case [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each budget is the time outside the partition, from the mean clock arrival
# at its registers. A registered path across the edge has 930 ps (952 ps less
# 22 ps of uncertainty).
#
#   budget      outside  derivation
#   mac         380 ps   the top's 340 ps input budget, plus 40 ps from the
#                        mac_ pins straight below to the partition pins
#   neighbour   485 ps   both ends registered, 10 um channel: (930 + 40) / 2,
#                        40 ps for the channel and the clock offset between
#                        levels, so each partition keeps 445 ps
#   band        600 ps   the top logic and its pin registers: up to 400 um of
#                        north band (about 250 ps buffered at SS) and 60 ps of
#                        top setup and skew; 330 ps stay inside
#   test        400 ps   scan_en and test_mode trees, timed in the flow only
set mac_budget       380
set neighbour_budget 485
set band_budget      600
set test_budget      400

# MAC beats
set mac_inputs [get_ports {mac_valid mac_first mac_data[*]}]
set_input_delay {*}$clk_edge -max $mac_budget $mac_inputs
set_input_delay {*}$clk_edge -min 0           $mac_inputs

# Beat copies to the inner banks
set beat_outputs [get_ports {beat_w_* beat_e_*}]
set_output_delay {*}$clk_edge -max $neighbour_budget $beat_outputs
set_output_delay {*}$clk_edge -min 0                 $beat_outputs

# Ack/Nak and DLP bytes to the top's pin register
set txl_outputs [get_ports {txl_*}]
set_output_delay {*}$clk_edge -max $band_budget $txl_outputs
set_output_delay {*}$clk_edge -min 0            $txl_outputs

# Credit accounting and status to the top
set top_outputs [get_ports {beat_take_* status_flags[*] status_event[*] status_expected_seq[*]}]
set_output_delay {*}$clk_edge -max $band_budget $top_outputs
set_output_delay {*}$clk_edge -min 0            $top_outputs

# Status clear and the distributed reset from the top
set top_inputs [get_ports {status_clear[*] rst_n}]
set_input_delay {*}$clk_edge -max $band_budget $top_inputs
set_input_delay {*}$clk_edge -min 0            $top_inputs

# Scan
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -max $test_budget $test_inputs
set_input_delay {*}$clk_edge -min 0            $test_inputs
set_input_delay  {*}$clk_edge -max $band_budget [get_ports scan_in[*]]
set_input_delay  {*}$clk_edge -min 0            [get_ports scan_in[*]]
set_output_delay {*}$clk_edge -max $band_budget [get_ports scan_out[*]]
set_output_delay {*}$clk_edge -min 0            [get_ports scan_out[*]]
