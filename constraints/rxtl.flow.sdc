# ============================================================================
# rxtl.flow.sdc : top level constraints
# ============================================================================
# Times in ps, loads in fF.

if {![info exists clk_period]} {
  set clk_period  952
  set hclk_period 2500
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  60 [get_clocks hclk]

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
set clk_edge  [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# Core interfaces on clk
# ----------------------------------------------------------------------------
# MAC beats
set mac_inputs [get_ports {mac_valid mac_first mac_data[*]}]
set_input_delay {*}$clk_edge -max 340 $mac_inputs
set_input_delay {*}$clk_edge -min 0   $mac_inputs

# Transmit layer: Ack/Nak, DLP bytes, flow-control credits, completions
set txl_outputs [get_ports {txl_*}]
set_output_delay {*}$clk_edge -max 340 $txl_outputs
set_output_delay {*}$clk_edge -min 0   $txl_outputs

# Fabric TLP channel and credit return
set fabric_outputs [get_ports {fab_tlp_*}]
set_output_delay {*}$clk_edge -max 370 $fabric_outputs
set_output_delay {*}$clk_edge -min 0   $fabric_outputs
set fabric_inputs [get_ports {fab_crd_*}]
set_input_delay {*}$clk_edge -max 400 $fabric_inputs
set_input_delay {*}$clk_edge -min 0   $fabric_inputs

# ----------------------------------------------------------------------------
# AHB-Lite slave on hclk
# ----------------------------------------------------------------------------
# hresetn is released synchronously to hclk, so it is timed as an AHB input.
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] hresetn}]
set_input_delay {*}$hclk_edge -max 1100 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0    $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_output_delay {*}$hclk_edge -max 1100 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0    $ahb_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# 200 ps outside leaves a scan path from the east pins to the far bank inside
# the partitions' 600 ps band budget. Chain 88 shifts on hclk.
set scan_clk_inputs  {scan_en test_mode}
set scan_clk_outputs {}
for {set chain 0} {$chain < 88} {incr chain} {
  lappend scan_clk_inputs  "scan_in\[$chain\]"
  lappend scan_clk_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$clk_edge  -max 200 [get_ports $scan_clk_inputs]
set_input_delay  {*}$clk_edge  -min 0   [get_ports $scan_clk_inputs]
set_output_delay {*}$clk_edge  -max 200 [get_ports $scan_clk_outputs]
set_output_delay {*}$clk_edge  -min 0   [get_ports $scan_clk_outputs]
set_input_delay  {*}$hclk_edge -max 200 [get_ports {scan_in[88]}]
set_input_delay  {*}$hclk_edge -min 0   [get_ports {scan_in[88]}]
set_output_delay {*}$hclk_edge -max 200 [get_ports {scan_out[88]}]
set_output_delay {*}$hclk_edge -min 0   [get_ports {scan_out[88]}]

if {[info exists test_case] && $test_case == 0} {
  # Functional mode holds scan_en at 0, so every scan flop takes D and none
  # its SI. The equivalence check of the routed netlist, run with scan_en
  # held at 0, proves that no register or output depends on scan_in, which
  # the RTL leaves unread. scan_out carries a chain's last flop, defined
  # only in shift mode (the RTL ties it low). Setup is therefore not checked
  # on these ports in functional mode; hold stays.
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to   [get_ports {scan_out[*]}]
}

if {![info exists test_case]} {
  # The flow leaves scan_en and test_mode free and times them on clk. The hclk
  # clock gates and chain 88 read them too, but only while both are held still,
  # so the flow does not time them against hclk. The sign-off modes hold them.
  set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]

  # scan_en and test_mode are tied low in functional use, and the scan ports
  # carry data only while scan_en is high, in test, where both clocks run at
  # the shift period of 10 ns (ten clk periods and more). The flow gives these
  # paths ten clk periods for setup and keeps their hold at the launch edge;
  # the sign-off shift mode times them at the real period.
  set_multicycle_path -setup 10 -from [get_ports $scan_clk_inputs]
  set_multicycle_path -hold  9  -from [get_ports $scan_clk_inputs]
  set_multicycle_path -setup 10 -to   [get_ports $scan_clk_outputs]
  set_multicycle_path -hold  9  -to   [get_ports $scan_clk_outputs]
}

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous and reaches only the first stage of its synchronizer.
# Its delay there is bounded to one clk period; hold has no meaning on it.
set reset_sync [get_pins {u_reset.u_sync.stage1_q*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync
set_false_path -hold -from [get_ports rst_n] -to $reset_sync

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------
# Each crossing enters the first stage of a two-flop synchronizer. Its delay
# is bounded to the faster period so that the synchronizer keeps its full
# resolution time, and hold is not checked across the asynchronous clocks.
set first_stages [get_pins {*stage1_q*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to $first_stages
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $first_stages
set_false_path -hold -from [get_clocks {clk hclk}] -to $first_stages

# Status bit 15 is the spare of the flit check, tied low inside it in the base
# revision. Its view has no arc to that pin, so the path starts there and gets
# the same bound as the other flags.
set spare_flag [get_pins {u_flit_check/status_flags[15]}]
set_max_delay $clk_period -ignore_clock_latency -from $spare_flag -to $first_stages
set_false_path -hold -from $spare_flag -to $first_stages

# Held data crosses beside a handshake: the counter snapshot and the expected
# sequence number into the hclk shadow registers, and the clear-on-snapshot
# choice into the clk counters. Each word is loaded only at the edge at which
# its own handshake captures it, never by either reset, and stays stable until
# the handshake's synchronizer lets it be sampled, so it gets the same bound
# and no hold check.
set hclk_shadows [get_pins {*shadow_q*/D}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $hclk_shadows
set_false_path -hold -from [get_clocks clk] -to $hclk_shadows
set clear_choice [get_cells {*snapshot_clear*}]
set_max_delay $clk_period -ignore_clock_latency -from $clear_choice -to [get_clocks clk]
set_false_path -hold -from $clear_choice -to [get_clocks clk]
