# ==============================================================================
# check_spares.tcl : spare cell share, reach and ties
# ==============================================================================
# Run in an OpenROAD session: LEVEL, CHECK_DB (.odb or .def), PLATFORM_DIR and
# BUILD_ROOT from the environment. Exits 1 on any failure, and on anything
# it cannot read.

set level    $::env(LEVEL)
set db_file  $::env(CHECK_DB)
set platform $::env(PLATFORM_DIR)

set share_low     2.0
set share_high    3.0
set reach_limit   25.0
set types_needed  {flop inv nand2 nor2 and2 or2 ao22}

set failures 0
proc report {ok name detail} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] read_design.tcl]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Spares by type, and the share of cell area
# ------------------------------------------------------------------------------
# Standard cells count, without macros, partitions, taps and fill. A spare
# is any instance named spare_<type>_<column>_<row>, its tie cell included.
set cell_um2  0.0
set spare_um2 0.0
set spares {}
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_um2 [expr {$cell_um2 + $area}]
  if {![regexp {^spare_([a-z0-9]+)_[0-9]+_[0-9]+$} [$inst getName] -> type]} {
    continue
  }
  set spare_um2 [expr {$spare_um2 + $area}]
  incr spare_count
  set box [$inst getBBox]
  dict lappend spares $type [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
set share [expr {$cell_um2 > 0 ? 100.0 * $spare_um2 / $cell_um2 : 0.0}]
puts [format "FIGURE spare_area_pct %.2f" $share]
report [expr {$share >= $share_low && $share <= $share_high}] spare_area \
  [format "%.2f%% (%d spares, %.1f of %.1f um2), target %.0f to %.0f%%" \
    $share $spare_count $spare_um2 $cell_um2 $share_low $share_high]

# ------------------------------------------------------------------------------
# Reach: largest distance from a row site to the nearest spare of each type
# ------------------------------------------------------------------------------
# Each row is taken along its centre line, from its first to its last site
# centre. Along one line the squared distance to the nearest spare is the
# lower envelope of one parabola per spare, so its largest value on a row
# lies at a row end or where two parabolas meet. The figure is therefore
# exact for sites on that line, and rows are 0.27 um apart. Spares further
# than 100 um from a line are left out, which can only raise a figure that
# is already over the limit.
set lines {}
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [expr {[[$row getSite] getWidth] / 2.0}]
  dict lappend lines [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [list [expr {([$box xMin] + $site) / $dbu}] [expr {([$box xMax] - $site) / $dbu}]]
}
report [expr {[dict size $lines] > 0}] rows "[dict size $lines] row lines"

proc envelope_peak {points segments} {
  # Lower envelope: parabolas (x - px)^2 + weight, left to right.
  set count 0
  foreach {x weight} $points {
    if {$count > 0 && $x == $::envelope_x([expr {$count - 1}])} {
      if {$weight >= $::envelope_w([expr {$count - 1}])} {
        continue
      }
      incr count -1
    }
    set start -1e30
    while {$count > 0} {
      set last [expr {$count - 1}]
      set px $::envelope_x($last)
      set pw $::envelope_w($last)
      set start [expr {(($weight + $x * $x) - ($pw + $px * $px)) / (2.0 * ($x - $px))}]
      if {$start > $::envelope_z($last)} {
        break
      }
      incr count -1
      set start -1e30
    }
    set ::envelope_x($count) $x
    set ::envelope_w($count) $weight
    set ::envelope_z($count) $start
    incr count
  }
  if {$count == 0} {
    return [list 1e30 0]
  }

  # Peak over the row segments, which come sorted by x.
  set peak -1.0
  set peak_x 0
  set index 0
  foreach segment $segments {
    lassign $segment low high
    while {$index + 1 < $count && $::envelope_z([expr {$index + 1}]) <= $low} {
      incr index
    }
    set probes [list $low $index]
    for {set next [expr {$index + 1}]} {$next < $count && $::envelope_z($next) < $high} {incr next} {
      lappend probes $::envelope_z($next) $next
    }
    while {$index + 1 < $count && $::envelope_z([expr {$index + 1}]) <= $high} {
      incr index
    }
    lappend probes $high $index
    foreach {x which} $probes {
      set value [expr {($x - $::envelope_x($which)) ** 2 + $::envelope_w($which)}]
      if {$value > $peak} {
        set peak $value
        set peak_x $x
      }
    }
  }
  return [list $peak $peak_x]
}

set types [lsort -unique [concat $types_needed [dict keys $spares]]]
foreach type $types {
  if {$type eq "tie"} {
    continue
  }
  if {![dict exists $spares $type]} {
    report 0 spare_reach "$type: none placed"
    continue
  }
  set points [lsort -real -index 0 [dict get $spares $type]]
  set worst -1.0
  set worst_at {}
  dict for {y segments} $lines {
    set near {}
    foreach point $points {
      lassign $point px py
      set dy [expr {$py - $y}]
      if {abs($dy) <= 100.0} {
        lappend near $px [expr {$dy * $dy}]
      }
    }
    lassign [envelope_peak $near [lsort -real -index 0 $segments]] peak peak_x
    if {$peak > $worst} {
      set worst $peak
      set worst_at [list $peak_x $y]
    }
  }
  set distance [expr {sqrt($worst)}]
  puts [format "FIGURE spare_max_distance_um %.2f %s" $distance $type]
  report [expr {$distance <= $reach_limit}] spare_reach \
    [format "%-6s %4d placed, %.2f um at most, from the site at (%.2f, %.2f), limit %.0f um" \
      $type [llength $points] $distance {*}$worst_at $reach_limit]
}

# ------------------------------------------------------------------------------
# Ties, clock and scan of every spare
# ------------------------------------------------------------------------------
# Gate inputs and the flop's D must be driven by a tie cell. Tie nets that
# are routed must not use M1, so a respin can reach every one through V1
# and above. A flop's CLK must reach the clk port through buffers and
# inverters only (no clock gate), its SE the scan_en port, and its SI a
# driver (the chain).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [[[$driver getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}]
}

proc port_through_buffers {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set m1 [[ord::get_db_tech] findLayer M1]
set untied {}
set clock_faults {}
set scan_faults {}
set m1_nets 0
set routed_nets 0
set checked_nets {}
dict for {type entries} $spares {
  foreach entry $entries {
    set inst [lindex $entry 2]
    set name [$inst getName]
    if {$type eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$type eq "flop" && $pin eq "CLK"} {
        if {[port_through_buffers $iterm] ne "clk"} {
          lappend clock_faults $name
        }
      } elseif {$type eq "flop" && $pin eq "SE"} {
        if {[port_through_buffers $iterm] ne "scan_en"} {
          lappend scan_faults "$name/SE"
        }
      } elseif {$type eq "flop" && $pin eq "SI"} {
        if {$net eq "NULL" || ([driver_of $net] eq "" && [llength [$net getBTerms]] == 0)} {
          lappend scan_faults "$name/SI"
        }
      } elseif {![tie_driven $net]} {
        lappend untied "$name/$pin"
      } elseif {![dict exists $checked_nets [$net getName]]} {
        dict set checked_nets [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          incr routed_nets
          foreach shape [$wire getShapes] {
            if {![$shape isVia] && [$shape getTechLayer] eq $m1} {
              incr m1_nets
              break
            }
          }
        }
      }
    }
  }
}

proc listing {items} {
  set text [join [lrange $items 0 4] {, }]
  if {[llength $items] > 5} {
    append text " and [expr {[llength $items] - 5}] more"
  }
  return $text
}
report [expr {[llength $untied] == 0 && $spare_count > 0}] spare_ties \
  "[llength $untied] inputs not tied [listing $untied]"
report [expr {$m1_nets == 0}] spare_tie_layers \
  "$m1_nets of $routed_nets routed tie nets on M1, [expr {[dict size $checked_nets] - $routed_nets}] not routed yet"
report [expr {[llength $clock_faults] == 0}] spare_clock \
  "[llength $clock_faults] flops off the ungated clk [listing $clock_faults]"
report [expr {[llength $scan_faults] == 0}] spare_scan \
  "[llength $scan_faults] scan pins off scan_en or a chain [listing $scan_faults]"

puts "check_spares: $level, $failures failed"
if {$failures > 0} {
  exit 1
}
