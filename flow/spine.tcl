# ==============================================================================
# spine.tcl : clock spine to the partition clock pins
# ==============================================================================

# Sourced by cts.tcl at the top, once the register trees stand and the
# partition clock pins are off the root.

set dbu [$block getDbUnitsPerMicron]

# One buffer placed at x y (microns), fed from a net; returns its output net.
proc spine_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# ------------------------------------------------------------------------------
# Spine along the north band
# ------------------------------------------------------------------------------
# The spine taps the clock where the repeaters that the tree builder laid
# from the port end, so that the port's long wire over the flit check keeps
# one load. Its root sits in the band above that point. Each arm runs west
# or east with a repeater every cts_spine_step, and every partition gets a
# driver of its own just north of its clock pin, fed from the arm where the
# arm passes.
set tap_net $clock_net
set tap_box [[$block findBTerm clk] getBBox]
while {1} {
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set inst [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  set tap_net [[$inst findITerm Y] getNet]
  set tap_box [$inst getBBox]
}
set root_x   [expr {([$tap_box xMin] + [$tap_box xMax]) / 2.0 / $dbu}]
set root_net [spine_buffer clkbuf_spine_root $cts_spine_buffer $root_x $cts_spine_y $tap_net]
puts "cts: spine taps [$tap_net getName]"

set west {}
set east {}
foreach iterm $partition_clocks {
  set box [$iterm getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu)}] $iterm]
  if {[lindex $pin 0] < $root_x} {
    lappend west $pin
  } else {
    lappend east $pin
  }
}
set west [lsort -real -decreasing -index 0 $west]
set east [lsort -real -increasing -index 0 $east]

set gap [expr {[lindex $macro_halo 1] + 0.5}]
foreach side {west east} {
  set direction [expr {$side eq "west" ? -1 : 1}]
  set net       $root_net
  set x         $root_x
  set count     0
  foreach pin [set $side] {
    lassign $pin pin_x pin_y iterm
    while {abs($pin_x - $x) > $cts_spine_step} {
      set x   [expr {$x + $direction * $cts_spine_step}]
      set net [spine_buffer clkbuf_spine_${side}_$count $cts_spine_buffer $x $cts_spine_y $net]
      incr count
    }
    set name   [[$iterm getInst] getName]
    set output [spine_buffer clkbuf_$name $cts_partition_buffer $pin_x [expr {$pin_y + $gap}] $net]
    $iterm connect $output
  }
  puts "cts: spine $side arm with $count repeaters"
}

detailed_placement
set balance_estimate -placement
set balance_shed_only 0
source [file join [file dirname [info script]] balance.tcl]
detailed_placement
