# ==============================================================================
# pins.tcl : port placement by interface and edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [ord::get_db_tech]

# Ports of a name list in slot order: a bus name gives its bits from 0 up,
# a name ending in _ gives every port that starts with it.
proc ports_named {block names} {
  set ports {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} {
      } else {
        set base $port
        set bit 0
      }
      if {$base eq $name || ([string index $name end] eq "_" && [string first $name $port] == 0)} {
        lappend found [list $base $bit $port]
      }
    }
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $found]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

# Track positions in um of a layer across its preferred direction, within a
# range, every step-th track.
proc track_slots {block layer_name low high step} {
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set slots {}
  set count 0
  foreach position $positions {
    set um [expr {double($position) / $dbu}]
    if {$um < $low || $um > $high} {
      continue
    }
    if {$count % $step == 0} {
      lappend slots [list $um $layer_name]
    }
    incr count
  }
  return $slots
}

proc check_budget {what ports slots} {
  puts [format "pin budget: %-34s %5d pins %5d slots" $what [llength $ports] [llength $slots]]
  if {[llength $ports] > [llength $slots]} {
    error "pins: $what needs [llength $ports] slots and has [llength $slots]"
  }
}

set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Side-edge segments
# ------------------------------------------------------------------------------
if {[info exists side_pins]} {
  foreach {edge segment names} $side_pins {
    lassign [set segment_$segment] low high
    set slots {}
    foreach layer $segment_layers {
      lappend slots {*}[track_slots $block $layer $low $high $segment_track_step]
    }
    set slots [lsort -real -index 0 $slots]
    set ports [ports_named $block $names]
    check_budget "$edge $segment $low-$high" $ports $slots
    set x [expr {$edge eq "left" ? 0.0 : $die_width}]
    foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
      lassign $slot y layer
      place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    }
  }
}

# ------------------------------------------------------------------------------
# South edge: MAC beat
# ------------------------------------------------------------------------------
# The flit check centres its mac_ pins in its core. The top repeats the same
# slots under the placed flit check.
if {[info exists south_pins]} {
  if {$level eq "rxtl"} {
    set partition [$block findInst u_flit_check]
    set offset [expr {double([[$partition getBBox] xMin]) / $dbu}]
  } else {
    set offset 0.0
  }
  lassign $flit_check_core low - high
  set slots [track_slots $block $south_layer [expr {$offset + $low}] [expr {$offset + $high}] $south_track_step]
  set ports [ports_named $block $south_pins]
  check_budget "bottom mac_" $ports $slots
  set first [expr {([llength $slots] - [llength $ports]) / 2}]
  foreach port $ports slot [lrange $slots $first [expr {$first + [llength $ports] - 1}]] {
    place_pin -pin_name $port -layer $south_layer -location [list [lindex $slot 0] 0.0] -force_to_die_boundary
  }
}

if {[info exists south_centre_pins]} {
  set centre [expr {$die_width / 2.0}]
  set slots [track_slots $block $south_centre_layer [expr {$centre - 2.0}] [expr {$centre + 2.0}] 4]
  set ports [ports_named $block $south_centre_pins]
  check_budget "bottom centre" $ports $slots
  foreach port $ports slot $slots {
    if {$port eq ""} {
      break
    }
    place_pin -pin_name $port -layer $south_centre_layer -location [list [lindex $slot 0] 0.0] -force_to_die_boundary
  }
}

# ------------------------------------------------------------------------------
# Scan ports of a partition
# ------------------------------------------------------------------------------
# Pair k (scan_in, scan_out) sits above the k-th of the equal stripes that
# its chain fills, two M5 tracks apart.
if {$level ne "rxtl"} {
  lassign $core_area core_low - core_high
  set step [expr {($core_high - $core_low) / $scan_chains}]
  set slots [track_slots $block M5 $core_low $core_high 1]
  check_budget "top scan" [ports_named $block {scan_in scan_out}] $slots
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set centre [expr {$core_low + ($chain + 0.5) * $step}]
    set index [expr {int(($centre - [lindex $slots 0 0]) / 0.048)}]
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset {-2 2} {
      set x [lindex $slots [expr {$index + $offset}] 0]
      place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
    }
  }
}

# ------------------------------------------------------------------------------
# Remaining interfaces by region
# ------------------------------------------------------------------------------
set hor_layers {M4 M6}
set ver_layers {M5}
if {[info exists north_pins]} {
  set ports [ports_named $block $north_pins]
  set slots [track_slots $block [lindex $north_layers 0] 0.0 $die_width 2]
  check_budget "top" $ports $slots
  set_io_pin_constraint -pin_names $ports -region top:*
  set ver_layers $north_layers
}
if {[info exists region_pins]} {
  foreach {edge span layers names} $region_pins {
    lassign $span low high
    set slots {}
    foreach layer $layers {
      lappend slots {*}[track_slots $block $layer $low $high 2]
      if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
        lappend ver_layers $layer
      }
    }
    set ports [ports_named $block $names]
    check_budget "$edge $low-$high" $ports $slots
    set_io_pin_constraint -pin_names $ports -region $edge:$low-$high
  }
  set ver_layers [lsort -unique $ver_layers]
}
place_pins -hor_layers $hor_layers -ver_layers $ver_layers -min_distance 2 -min_distance_in_tracks

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports unplaced"
}
