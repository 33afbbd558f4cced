# ==============================================================================
# corners.tcl : kit views at the slow and fast corners
# ==============================================================================

set level    $::env(LEVEL)
set results  $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

source [file join [file dirname [info script]] settings $level.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both, so the stages after
# placement load the two together. Each corner reads all three threshold
# flavours, as setup.tcl does, and the macros' typical views.
define_corners slow fast
source [file join [file dirname [info script]] libraries.tcl]

set lib_dir $platform/lib/NLDM
foreach corner {slow fast} {
  foreach lib [cell_libraries $platform $corner] {
    read_liberty -corner $corner $lib
  }
  foreach macro {fakeram7_64x256 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {$level eq "rxtl"} {
    foreach partition {flit_check queue_bank} {
      read_liberty -corner $corner $::env(BUILD_ROOT)/$partition/views/${partition}_$corner.lib
    }
  }
}

# ------------------------------------------------------------------------------
# Constraints on a built tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which the SDC names only
# once the tree is built. The placement limits are set again with it. The SDC
# picks the register nearest the mean as it is read, so each stage reads it
# again once its wires are known: picked without wires, the top's reference
# stood 140 ps after the mean on the global routes (run t3).
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_max_fanout 32 [current_design]
  if {$::level ne "rxtl"} {
    set_max_transition 80 [all_outputs]
  }
}

# ------------------------------------------------------------------------------
# Hold repair with the kit's delay cells
# ------------------------------------------------------------------------------
# The bar on fractional drives also bars the HB delay cells. At FF an
# HB4xp67 delays 34 ps on 0.102 um2 and a BUFx2 13 ps on 0.073 um2, and the
# flit check of run r5 held 10,752 BUFx2 and BUFx4 for hold, each a net more
# in its most crowded rows. Hold repair alone may take them, and it keeps
# the setup margin of hold_setup_margin: in run t5 a hold buffer left a top
# input 0.25 ps short at sign-off.
proc repair_hold {} {
  set delay_cells [get_lib_cells $::hold_cells]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin
  set_dont_use $delay_cells

  # Hold repair also rebuffers for setup and slew, with the delay cells that
  # it may take. In run r7 an HB1xp67 drove 21.7 fF of a bank input's wire
  # with a 507 ps edge. Every delay cell that hold repair did not name as its
  # own becomes a BUFx2 of its flavour.
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^HB[1-4]xp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]
        && ![string match hold* [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$flavour]
      incr swapped
    }
  }
  puts "hold: $swapped delay cells off hold paths made BUFx2"
  place_hold_cells
}

# Hold cells at their loads
# Hold repair puts a delay cell beside the driver. In the bank of run r7,
# HB1xp67 cells so placed drove 35 to 45 um of wire to the SRAMs' write data
# pins with edges up to 0.42 ns at SS. Each hold cell further than
# hold_cell_reach from its loads goes to their centre, and the driver, sized
# for that wire before, drives it again. The next legalization finds the
# site. Cells named in the dictionary kept stay where they are.
proc place_hold_cells {{kept {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || [dict exists $kept [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {$loads == 0} {
      continue
    }
    set box [$inst getBBox]
    set centre_x [expr {$sum_x / $loads}]
    set centre_y [expr {$sum_y / $loads}]
    set distance [expr {abs($centre_x - ([$box xMin] + [$box xMax]) / 2)
                        + abs($centre_y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance > $::hold_cell_reach * $dbu} {
      $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "hold: $moved hold cells moved to their loads"
}
