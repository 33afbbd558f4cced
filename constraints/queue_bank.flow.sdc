# ============================================================================
# queue_bank.flow.sdc : queue bank partition constraints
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

# SRAM macros
# The kit has typical views only (0.7 V, 25 C) of both macros. Their delays
# are scaled as the kit's own registers scale: clock to QN of DFFHQNx1 is
# 46.9 ps at TT, 68.9 ps at SS (x1.47) and 33.8 ps at FF (x0.72), more than
# its gates (INVx2 x1.42 and x0.75). With the 5% OCV on top, late delays take
# 1.47 x 1.05 and early ones 0.72 x 0.95. One pair serves every session,
# because a flow session holds both corners: it is exact for setup at SS and
# hold at FF, and pessimistic at the other corner. The setup checks scale as
# the delays. The hold checks keep the typical figure, because the kit's
# register needs no more hold at FF than at TT, and at SS the data slows too.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.68 $sram_cells
set_timing_derate -cell_delay -late  1.55 $sram_cells
set_timing_derate -cell_check -early 1.00 $sram_cells
set_timing_derate -cell_check -late  1.55 $sram_cells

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

# The layout holds slews to 200 ps, well inside the kit's 320 ps, because
# the extracted routes load the drivers more than the global routes. On the
# routes of run r9, 536 pins were over 200 ps at SS, 20 of them over the
# kit's limit (a regfile address pin at 576 ps), and the output chain's
# inputs crossed the bank through weak stages (a BUFx3 drove 44 fF to a
# 449 ps edge) and missed setup by 21 ps. Sign-off holds the kit's limit.
if {![info exists test_case]} {
  set_max_transition 200 [current_design]
}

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
#   neighbour   485 ps   both ends registered, 10 um channel: (930 + 40) / 2,
#                        40 ps for the channel and the clock offset between
#                        levels, so each partition keeps 445 ps
#   band        600 ps   outer bank to the top logic: up to 400 um of north
#                        band (about 250 ps buffered at SS) and 60 ps of top
#                        setup and skew, 290 ps spare; 330 ps stay inside
#   tie          50 ps   bank_index, tied off at the top
#   test        400 ps   scan_en and test_mode trees, timed in the flow only
set neighbour_budget 485
set band_budget      600
set test_budget      400

# Beat chain, from the flit check or the inner bank, on to the outer bank
set beat_inputs [get_ports {beat_in_*}]
set_input_delay {*}$clk_edge -max $neighbour_budget $beat_inputs
set_input_delay {*}$clk_edge -min 0                 $beat_inputs
set beat_outputs [get_ports {beat_out_*}]
set_output_delay {*}$clk_edge -max $neighbour_budget $beat_outputs
set_output_delay {*}$clk_edge -min 0                 $beat_outputs

# Output chain, from the outer bank, on to the inner bank or the top
set chain_inputs [get_ports {out_in_*}]
set_input_delay {*}$clk_edge -max $neighbour_budget $chain_inputs
set_input_delay {*}$clk_edge -min 0                 $chain_inputs
set chain_outputs [get_ports {out_hdr_valid out_hdr[*] out_data_valid out_data[*]}]
set_output_delay {*}$clk_edge -max $neighbour_budget $chain_outputs
set_output_delay {*}$clk_edge -min 0                 $chain_outputs

# Head summary to the issue unit
set head_outputs [get_ports {head_*}]
set_output_delay {*}$clk_edge -max $band_budget $head_outputs
set_output_delay {*}$clk_edge -min 0            $head_outputs

# Pops and the distributed reset from the top
set top_inputs [get_ports {pop_* rst_n}]
set_input_delay {*}$clk_edge -max $band_budget $top_inputs
set_input_delay {*}$clk_edge -min 0            $top_inputs

# Bank position, tied off at the top. It never changes, so it is given only
# the tie cell's wire outside.
set_input_delay {*}$clk_edge -max 50 [get_ports bank_index[*]]
set_input_delay {*}$clk_edge -min 0 [get_ports bank_index[*]]

# Scan
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge -max $test_budget $test_inputs
set_input_delay {*}$clk_edge -min 0            $test_inputs
set_input_delay  {*}$clk_edge -max $band_budget [get_ports scan_in[*]]
set_input_delay  {*}$clk_edge -min 0            [get_ports scan_in[*]]
set_output_delay {*}$clk_edge -max $band_budget [get_ports scan_out[*]]
set_output_delay {*}$clk_edge -min 0            [get_ports scan_out[*]]
