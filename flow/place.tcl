# ==============================================================================
# place.tcl : placement, scan stitching and repair
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
read_db $results/3_pdn.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists placement_wire_scale]} {
  scale_signal_wires $platform $placement_wire_scale
}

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

set routability_args {}
if {[info exists place_max_density]} {
  set routability_args [list -routability_max_density $place_max_density]
}
global_placement -density $place_density -timing_driven -routability_driven {*}$routability_args -incremental

# ------------------------------------------------------------------------------
# Output registers at their pins
# ------------------------------------------------------------------------------
# A register that drives an output port alone, straight or through a chain
# of inverters and buffers, is moved to its pin with that chain: its data
# input has the whole cycle, the port only its budget. The flit check's beat copies had stood
# between the centre and their edge, 290 ps late at global route.
# The scan chain's next flop is not counted as a load.
proc sole_driver {net} {
  set driver ""
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      incr loads
    }
  }
  return [expr {$loads == 1 ? $driver : ""}]
}

if {[info exists place_port_registers] && $place_port_registers} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net  [$bterm getNet]
    set cells {}
    set inst [sole_driver $net]
    while {$inst ne "" && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      lappend cells $inst
      set inst [sole_driver [[$inst findITerm A] getNet]]
    }
    if {$inst eq "" || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend cells $inst
    if {[lsearch -not [lmap cell $cells {$cell getPlacementStatus}] PLACED] >= 0} {
      continue
    }
    set box [$bterm getBBox]
    foreach cell $cells {
      set width  [[$cell getMaster] getWidth]
      set height [[$cell getMaster] getHeight]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
      $cell setLocation $x $y
    }
    incr moved
  }
  puts "place: $moved output registers moved to their pins"

  # The moved registers join the chains at their new places. Left in the
  # chains of the first placement, each drew two scan wires back across
  # the partition, and the horizontal wire of the flit check grew by half.
  source [file join [file dirname [info script]] scan_stitch.tcl]
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# A partition's outputs are driven strongly at their pins, so that its
# abstract shows the top a sharp edge (the top's repair can't reach inside).
# Every port of a partition gets a buffer at its pin. Sign-off drives a
# partition's inputs weakly, and an unbuffered input had driven 37 fF of its
# own wire across the bank, 144 ps late. The buffers go in after the
# timing-driven placement, which had moved them beside their loads, and are
# held where the legalizer puts them. The top's inputs get one too: the mac_
# ports would otherwise meet the flit check's pins straight, and the AHB and
# control inputs its own logic. Its outputs leave from registers.
if {$level eq "rxtl"} {
  buffer_ports -inputs
} else {
  set_max_transition 80 [all_outputs]
  buffer_ports -inputs -outputs
}
estimate_parasitics -placement
repair_design
if {[info exists place_padding_masters]} {
  set_placement_padding -masters [get_lib_cells $place_padding_masters] -left 1 -right 1
}
detailed_placement
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "place: $held port buffers held at their pins"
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
