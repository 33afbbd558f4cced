# ==============================================================================
# picture.tcl : layout of one level as a small PNG
# ==============================================================================

set level    $::env(LEVEL)
set results  $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "rxtl"} {
  foreach partition {flit_check queue_bank} {
    read_lef $::env(BUILD_ROOT)/$partition/views/$partition.lef
  }
}
# The placed design by default, or the DEF that PICTURE_DEF names
if {[info exists ::env(PICTURE_DEF)]} {
  read_def $::env(PICTURE_DEF)
} else {
  read_def $results/4_place.def
}

# Cells and macros over a faint grid: the straps are left out.
save_image -resolution 0.25 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V5 false} -display_option {Layers/V8 false} \
  $results/$level.png
