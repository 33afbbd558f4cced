# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_db $results/5_3_route.odb
read_tree_constraints
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $clock_routing_layer-$max_routing_layer
file mkdir $results/reports
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing on the extracted routes
# ------------------------------------------------------------------------------
read_spef $results/5_3_route.spef
read_tree_constraints
report_corner_slack routed

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Each cell's master and place and each net's pins are noted first, so that
# only the nets that the repair changed lose their wires and are routed
# again.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation]
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

global_route -start_incremental

# Delay cells off hold paths
# Hold repair also rebuffers for setup and slew, with the delay cells that
# it may take. In run r7 an HB1xp67 drove 21.7 fF of a bank input's wire
# with a 507 ps edge. Every delay cell that hold repair did not name as its
# own becomes a BUFx2 of its flavour.
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^HB[1-4]xp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]
      && ![string match hold* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
    incr swapped
  }
}
puts "eco: $swapped delay cells off hold paths made BUFx2"

repair_timing -setup -setup_margin $eco_setup_margin
# The flit check repairs hold on the tree's estimate only. On its routed
# run r5, hold repair here added 4,131 buffers into full rows, and routing
# their 8,698 nets again took the router from 8,930 to 60,222 violations.
# Here hold takes buffers, not delay cells. New cells land where the locked
# rows leave room, and in run r7 a delay cell placed so drove its wire with
# a 0.51 ns edge.
set eco_repair_hold [dict get {flit_check 0 queue_bank 1 rxtl 1} $level]
if {$eco_repair_hold} {
  repair_timing -hold -hold_margin $hold_margin
}

# Cells that kept their master and place are locked while the new and
# resized ones are legalized around them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
      && [dict get $cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$changed || ![dict exists $cells [$inst getName]]
        || [dict get $cells [$inst getName]] ne [cell_state $inst]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells]}] cells added, $rerouted nets to route again"
global_route -end_incremental
check_placement

# ------------------------------------------------------------------------------
# Detailed route of the changed nets
# ------------------------------------------------------------------------------
detailed_route -output_drc $results/reports/5_4_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $droute_end_iter -droute_time_limit $droute_time_limit -verbose 1
report_route_checks $results/reports/5_4_eco eco

# The database is written before extraction, which drops the router's
# patches.
write_db $results/5_4_eco.odb

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $results/5_4_eco.spef
read_spef $results/5_4_eco.spef
read_tree_constraints
report_stage eco
report_wire_length -summary -detailed_route
