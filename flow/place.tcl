# ==============================================================================
# place.tcl : placement, scan stitching and repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_db $results/3_pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_dont_use $dont_use_cells
if {[info exists place_area_per_period]} {
  set_opt_config -area_per_period $place_area_per_period
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $clock_routing_layer-$max_routing_layer

# Clock wires are estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um mean, which overstates the tree the later stage builds.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# First placement, spares and scan chains
# ------------------------------------------------------------------------------
# Spares go in before the chains are stitched, so that their flops join the
# chains and the clock leaves.
global_placement -skip_io -density $place_density
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Timing- and routability-driven placement
# ------------------------------------------------------------------------------
# The ports are placed by now. With -skip_io the placer would also drop its
# timing and routability aims, and the bank's SRAM pin columns and the flit
# check's south half overflowed at global route.
# scan_en fans out to every flop; a fanout limit gives it a buffer tree.
set_max_fanout 32 [current_design]

# A partition's outputs are driven strongly at their pins, so that its
# abstract shows the top a sharp edge (the top's repair can't reach inside).
# Every port of a partition gets a buffer at its pin. Sign-off drives a
# partition's inputs weakly, and an unbuffered input had driven 37 fF of its
# own wire across the bank, 144 ps late.
if {$level ne "rxtl"} {
  set_max_transition 80 [all_outputs]
  buffer_ports -inputs -outputs
}
global_placement -density $place_density -timing_driven -routability_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area

write_db  $results/4_place.odb
write_def $results/4_place.def
write_verilog $results/4_place.v
