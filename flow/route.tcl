# ==============================================================================
# route.tcl : detailed route and its checks
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_db $results/5_2_grt.odb
read_tree_constraints
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $clock_routing_layer-$max_routing_layer
file mkdir $results/reports

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc $results/reports/5_3_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $droute_end_iter -droute_time_limit $droute_time_limit -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# A signal net is unrouted if it joins two or more pins and has no wire.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
detailed_route -check_only -output_drc $results/reports/5_3_route_check.rpt
set report [open $results/reports/5_3_route_check.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set faults [check_wiring]
set antennas [check_antennas -report_file $results/reports/5_3_antenna.rpt]
puts "route: $violations DRC violations, $unrouted unrouted nets, $faults wiring faults, $antennas antenna violations"

# The database is written before extraction, which drops the router's
# patches.
write_db $results/5_3_route.odb

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
# A route that does not close leaves shorts, which extraction otherwise
# refuses.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
report_stage route
report_wire_length -summary -detailed_route
