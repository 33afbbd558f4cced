# ==============================================================================
# picture.tcl : layout of one level as a small PNG
# ==============================================================================

set level    $::env(LEVEL)
set results  $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)

# The placed design by default, or the DEF that PICTURE_DEF names
set db_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$results/4_place.def"}]
source [file join [file dirname [info script]] .. scripts read_design.tcl]

# Cells and macros over a faint grid: the straps are left out.
save_image -resolution 0.25 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V5 false} -display_option {Layers/V8 false} \
  $results/$level.png
