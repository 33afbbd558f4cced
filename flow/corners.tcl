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
# in its most crowded rows. Hold repair alone may take them.
proc repair_hold {} {
  set delay_cells [get_lib_cells $::hold_cells]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $delay_cells
}
