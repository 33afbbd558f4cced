# ==============================================================================
# libraries.tcl : standard-cell views of the kit by corner
# ==============================================================================

# All three threshold flavours are listed, because synthesis may use any of
# them. Repairs get LVT and RVT only, to keep SLVT under its share.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_SL DFFHQx4*}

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
