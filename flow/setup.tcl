# ==============================================================================
# setup.tcl : kit, views and settings of one level
# ==============================================================================

set level       $::env(LEVEL)
set results     $::env(RESULTS_DIR)
set platform    $::env(PLATFORM_DIR)
set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

source [file join [file dirname [info script]] settings $level.tcl]
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] libraries.tcl]
set lib_dir $platform/lib/NLDM

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lib [cell_libraries $platform $corner] {
  read_liberty $lib
}

# SRAM macros have a typical view only.
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  lappend lef_files $platform/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}

# Partitions at the top, from their own views of this corner
if {$level eq "rxtl"} {
  foreach partition {flit_check queue_bank} {
    set views $::env(BUILD_ROOT)/$partition/views
    lappend lef_files $views/$partition.lef
    read_liberty $views/${partition}_$corner.lib
  }
}

