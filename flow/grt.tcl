# ==============================================================================
# grt.tcl : global route, repair on routes, antenna check
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_db $results/5_1_cts.odb
read_tree_constraints
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_layer_adjustment
file mkdir $results/reports

# ------------------------------------------------------------------------------
# Partition ties
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] ties.tcl]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Congestion is allowed so that a route with overflow is still saved, with
# its report, and judged.
# The report starts empty, so a route without congestion leaves an empty
# file rather than none.
close [open $results/reports/5_2_congestion.rpt w]
global_route -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $results/reports/5_2_congestion.rpt \
  -allow_congestion -verbose

estimate_parasitics -global_routing
read_tree_constraints
report_corner_slack routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------
global_route -start_incremental
if {[[ord::get_db_block] findInst clkbuf_spine_root] ne "NULL"} {
  set balance_estimate -global_routing
  set balance_shed_only 0
  source [file join [file dirname [info script]] balance.tcl]
}
repair_design -slew_margin $grt_slew_margin
if {$grt_repair_setup} {
  repair_timing -setup -setup_margin $grt_setup_margin
}
if {$grt_repair_hold} {
  repair_hold
}
detailed_placement
global_route -end_incremental
check_placement

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's LEF carries no antenna rules and no diode cell, so the check is
# expected to find nothing, and a finding stops the stage.
set antennas [check_antennas -report_file $results/reports/5_2_antenna.rpt]
puts "grt: $antennas antenna violations"
if {$antennas > 0} {
  error "grt: $antennas antenna violations and no diode cell in the kit"
}

# ------------------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage grt
report_wire_length -summary -global_route

write_guides $results/5_2_grt.guide
write_db $results/5_2_grt.odb
