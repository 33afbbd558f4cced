# ==============================================================================
# spares.tcl : spare cell clusters on a grid over the core
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------------
# One cell of each type in one row, 64 sites (3.456 um) and 0.933 um2. The
# tie cell sits next to the flop and holds every gate input and the flop's D
# low. Instance names are spare_<type>_<column>_<row> of the grid below.
set spare_cells {
  inv    INVx1_ASAP7_75t_R
  nand2  NAND2x1_ASAP7_75t_R
  nor2   NOR2x1_ASAP7_75t_R
  and2   AND2x2_ASAP7_75t_R
  tie    TIELOx1_ASAP7_75t_R
  flop   SDFHx1_ASAP7_75t_R
  or2    OR2x2_ASAP7_75t_R
  ao22   AO22x1_ASAP7_75t_R
}

set cluster_width 0
set cluster_um2   0.0
foreach {type master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  dict set spare_masters $type $master
  incr cluster_width [$master getWidth]
  set cluster_um2 [expr {$cluster_um2 + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# Cell area and cluster count
# ------------------------------------------------------------------------------
# The share counts standard cells only (no macros, partitions, taps or fill).
# Placement repair, the clock tree and hold buffers add area after this
# point, so the clusters are sized for 2.75% here to stay above 2% at the
# end.
set cell_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set cell_um2 [expr {$cell_um2 + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_share 0.0275
set clusters_wanted [expr {$spare_share * $cell_um2 / ((1.0 - $spare_share) * $cluster_um2)}]

# ------------------------------------------------------------------------------
# Rows and fixed cells
# ------------------------------------------------------------------------------
# Rows are kept by the y of their centre line, each with its segments. Taps
# and other fixed cells are the only obstacles, because the movable cells
# are legalized round the spares later. The spares are FIRM, so placement
# and legalization leave them in place and the spare map holds.
set row_lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend row_lines $centre [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set line_ys [lsort -integer [dict keys $row_lines]]
if {[llength $line_ys] == 0} {
  error "spares: no rows"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend occupied [expr {$y + $row_height / 2}] [list [$box xMin] [$box xMax]]
  }
}

# Index of the first row line at or above y.
proc line_index {y} {
  set low 0
  set high [llength $::line_ys]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $::line_ys $middle] < $y} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

# Distance from a point to the nearest row centre line.
proc row_distance {x y} {
  set best 1e30
  set start [line_index $y]
  foreach step {-1 1} {
    for {set index [expr {$step < 0 ? $start - 1 : $start}]} {$index >= 0 && $index < [llength $::line_ys]} \
        {incr index $step} {
      set line_y [lindex $::line_ys $index]
      set dy [expr {abs($line_y - $y)}]
      if {$dy >= $best} {
        break
      }
      foreach segment [dict get $::row_lines $line_y] {
        lassign $segment x0 x1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set best [expr {min($best, hypot($dx, $dy))}]
      }
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
# Cluster centres sit at the middles of an even grid of cells over the core,
# so a site is at most half a cell diagonal from the nearest grid point. A
# grid point further than half a pitch from every row (over a macro or a
# partition) is dropped. Of the grids with a pitch of at most 28 um and
# cells between 2:3 and 3:2, the one whose count of kept points comes
# nearest the wanted count is taken.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_dx [$core dx]
set core_dy [$core dy]
set pitch_max [expr {28 * $dbu}]

proc grid_points {columns rows} {
  set step_x [expr {double($::core_dx) / $columns}]
  set step_y [expr {double($::core_dy) / $rows}]
  set reach  [expr {max($step_x, $step_y) / 2}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$::core_y0 + ($row + 0.5) * $step_y}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$::core_x0 + ($column + 0.5) * $step_x}]
      if {[row_distance $x $y] <= $reach} {
        lappend points [list $column $row $x $y]
      }
    }
  }
  return $points
}

set best_grid {}
set best_error 1e30
set points {}
set columns_min [expr {int(ceil(double($core_dx) / $pitch_max))}]
set rows_min    [expr {int(ceil(double($core_dy) / $pitch_max))}]
for {set columns $columns_min} {double($core_dx) / $columns >= $dbu} {incr columns} {
  set step_x [expr {double($core_dx) / $columns}]
  for {set rows $rows_min} {double($core_dy) / $rows >= $dbu} {incr rows} {
    set step_y [expr {double($core_dy) / $rows}]
    if {$step_y > 1.5 * $step_x} {
      continue
    }
    if {$step_y < $step_x / 1.5} {
      break
    }
    set points [grid_points $columns $rows]
    set error [expr {abs([llength $points] - $clusters_wanted)}]
    if {$error < $best_error} {
      set best_error $error
      set best_grid [list $columns $rows $points]
    }
  }
  if {[llength $points] > 2 * $clusters_wanted} {
    break
  }
}
lassign $best_grid columns rows points
puts [format "spares: grid %d x %d, pitch %.2f x %.2f um, %d clusters for %.1f wanted" \
  $columns $rows [expr {double($core_dx) / $columns / $dbu}] [expr {double($core_dy) / $rows / $dbu}] \
  [llength $points] $clusters_wanted]

# ------------------------------------------------------------------------------
# Legal spot for each cluster
# ------------------------------------------------------------------------------
# Left edge, on the site grid, of the free run nearest the wanted left edge
# in one row segment, or empty when no run is wide enough.
proc free_spot {line_y x0 x1 site want width} {
  set taken {}
  if {[dict exists $::occupied $line_y]} {
    set taken [lsort -integer -index 0 [dict get $::occupied $line_y]]
  }
  set best ""
  set gap_start $x0
  foreach interval [concat $taken [list [list $x1 $x1]]] {
    lassign $interval start end
    set gap_end [expr {min($start, $x1)}]
    set low  [expr {$x0 + (($gap_start - $x0 + $site - 1) / $site) * $site}]
    set high [expr {$x0 + (($gap_end - $width - $x0) / $site) * $site}]
    if {$gap_end - $gap_start >= $width && $high >= $low} {
      set left [expr {$x0 + round(double($want - $x0) / $site) * $site}]
      set left [expr {max($low, min($high, $left))}]
      if {$best eq "" || abs($left - $want) < abs($best - $want)} {
        set best $left
      }
    }
    set gap_start [expr {max($gap_start, $end)}]
    if {$gap_start >= $x1} {
      break
    }
  }
  return $best
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no clk net"
}
set clock_net [$clock_port getNet]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "spares: no scan_en net"
}

set placed 0
set dropped 0
foreach point $points {
  lassign $point column row x y
  set want [expr {round($x - $cluster_width / 2.0)}]
  set best ""
  set best_distance 1e30
  set start [line_index $y]
  foreach step {-1 1} {
    for {set index [expr {$step < 0 ? $start - 1 : $start}]} {$index >= 0 && $index < [llength $line_ys]} \
        {incr index $step} {
      set line_y [lindex $line_ys $index]
      if {abs($line_y - $y) >= $best_distance} {
        break
      }
      foreach segment [dict get $row_lines $line_y] {
        lassign $segment x0 x1 row_y orient site
        set left [free_spot $line_y $x0 $x1 $site $want $cluster_width]
        if {$left eq ""} {
          continue
        }
        set distance [expr {hypot($left - $want, $line_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $left $line_y $row_y $orient]
        }
      }
    }
  }
  if {$best eq ""} {
    incr dropped
    continue
  }
  lassign $best left line_y row_y orient
  dict lappend occupied $line_y [list $left [expr {$left + $cluster_width}]]

  # Cells, tie net and connections
  set tie_net [odb::dbNet_create $block "spare_low_${column}_${row}"]
  set x_cell $left
  foreach {type master_name} $spare_cells {
    set master [dict get $spare_masters $type]
    set inst [odb::dbInst_create $block $master "spare_${type}_${column}_${row}"]
    $inst setOrient $orient
    $inst setLocation $x_cell $row_y
    $inst setPlacementStatus FIRM
    incr x_cell [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      set iterm [$inst findITerm $pin]
      if {$type eq "tie"} {
        $iterm connect $tie_net
      } elseif {$type eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$type eq "flop" && $pin eq "SE"} {
        $iterm connect $scan_enable
      } elseif {$type eq "flop" && $pin eq "SI"} {
        continue
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  incr placed
}

# ------------------------------------------------------------------------------
# Keep the gates
# ------------------------------------------------------------------------------
# Gates and ties are dont_touch, so repair neither removes the unloaded
# gates nor splits the tie nets. The flops stay free: a dont_touch sink
# stops the clock tree builder.
set_dont_touch [get_cells -quiet {spare_inv_* spare_nand2_* spare_nor2_* spare_and2_* spare_tie_* \
  spare_or2_* spare_ao22_*}]
set_dont_touch [get_nets -quiet spare_low_*]

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set spare_um2 [expr {$placed * $cluster_um2}]
puts [format "spares: %d clusters placed, %d without room, %.1f um2, %.2f%% of %.0f um2 of cells" \
  $placed $dropped $spare_um2 [expr {100.0 * $spare_um2 / ($cell_um2 + $spare_um2)}] $cell_um2]
