# ==============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ==============================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] reports.tcl]
read_db $results/4_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists placement_wire_scale]} {
  scale_signal_wires $platform $placement_wire_scale
}

set_max_fanout 32 [current_design]
if {$level ne "rxtl"} {
  set_max_transition 80 [all_outputs]
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Macro and partition clock pins off the root
# ------------------------------------------------------------------------------
# Left on the root, the SRAMs get a macro tree of their own that is balanced
# against neither the registers nor the other macros. They are cut off here
# and hung on the register tree's leaves once it is built. The top's
# partitions carry a tree of their own behind the pin, so they are cut off
# too and fed from the spine instead.
set partition_masters [lsort -unique [lmap {name master x y orientation} $strip_partitions {set master}]]
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
set partition_clocks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] in $partition_masters} {
    lappend partition_clocks $iterm
  } elseif {[$master isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm [concat $macro_clocks $partition_clocks] {
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro and [llength $partition_clocks] partition clock pins taken off [$clock_net getName]"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -max_slew $cts_max_slew \
  -max_skew $cts_max_skew

# ------------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------------------
# Leaf nets are those that drive register clock pins from the port through
# buffers and an even count of inverters, never through a clock gate. Each
# macro takes the leaf whose driver stands nearest, and gets a buffer of its
# own beside its clock pins, fed from the tree net that lies cts_macro_lead
# levels ahead of that leaf. A macro clock pin loads 25 fF, and four of them
# on a leaf net had put one macro 170 ps behind the registers.
proc clock_leaves {net} {
  set leaves {}
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier entry]
    lassign $entry net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend frontier [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set leaves {}
foreach net [clock_leaves $clock_net] {
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set source $net
  for {set level 0} {$level < $cts_macro_lead} {incr level} {
    set ahead [net_driver $source]
    if {$ahead eq "" || [[$ahead getInst] findITerm A] eq "NULL"} {
      break
    }
    set source [[[$ahead getInst] findITerm A] getNet]
  }
  lappend leaves [list $source $x $y]
}

set macro_pins {}
foreach iterm $macro_clocks {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set macro_buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
set macro_count 0
dict for {name iterms} $macro_pins {
  set inst [$block findInst $name]
  set box  [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf for $name"
  }

  # Beside the pin edge, outside the halo; detailed placement legalizes it.
  set macro_box [$inst getBBox]
  set gap [expr {round(([lindex $macro_halo 0] + 0.5) * $dbu)}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $gap - [$macro_buffer_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master "clkbuf_macro_$macro_count"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_count"]
  $net setSigType CLOCK
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  incr macro_count
  puts [format "cts: %s on %s through %s, leaf driver %.1f um away" $name [$best getName] \
    [$buffer getName] [expr {double($best_distance) / $dbu}]]
}
detailed_placement

# ------------------------------------------------------------------------------
# Partition clock spine
# ------------------------------------------------------------------------------
if {[llength $partition_clocks] > 0} {
  source [file join [file dirname [info script]] spine.tcl]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
set_propagated_clock [all_clocks]
read_tree_constraints
estimate_parasitics -placement
read_tree_constraints

report_corner_slack tree
report_clock_skew
report_clock_skew -hold

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# A net that joins a port straight to a partition pin beside it stays as it
# is. No row lies near the mac_ pins, and hold buffers on them went to the
# rows above the flit check, 100 um away, which overflowed the global route
# and cost 200 ps of setup.
set direct 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set beside 1
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    if {[[[$iterm getInst] getMaster] getName] ni $partition_masters
        || abs([$pin xMin] - [$box xMin]) + abs([$pin yMin] - [$box yMin]) > $cts_direct_reach * $dbu} {
      set beside 0
    }
  }
  if {$beside && [llength [$net getITerms]] > 0} {
    $net setDoNotTouch 1
    incr direct
  }
}
puts "cts: $direct nets from ports straight to partition pins kept as they are"

repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports and results
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_cts
report_stage cts

write_db $results/5_1_cts.odb
