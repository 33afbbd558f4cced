# ==============================================================================
# floorplan.tcl : outline, rows, tracks, macros, pins and taps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------------------------
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros, pins and taps
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Rows under a macro's halo are cut; both halo values are in um.
set halo_x [lindex $macro_halo 0]
set halo_y [lindex $macro_halo end]
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_um2  0.0
set macro_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
  }
}
puts [format "floorplan: core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_um2 $cell_um2 $macro_um2 [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]

write_db $results/2_1_floorplan.odb
