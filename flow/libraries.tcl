# ==============================================================================
# libraries.tcl : standard-cell views of the kit by corner
# ==============================================================================

# All three threshold flavours are listed, and repairs may use any of them.
# The SLVT share is measured after placement against its limit of 32%.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set hold_cells     {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc cell_libraries {platform corner} {
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  set lib_dir    $platform/lib/NLDM
  set libraries  {}
  foreach vt {R L SL} {
    lappend libraries \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner_tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner_tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner_tag}_nldm_211120.lib.gz
  }
  return $libraries
}

# The platform's mean signal wire, scaled by the given factor. Placement
# estimates each net as a Steiner tree, which its global route exceeds.
proc scale_signal_wires {platform scale} {
  set file [open $platform/setRC.tcl]
  set text [read $file]
  close $file
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "no signal wire in $platform/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
}
