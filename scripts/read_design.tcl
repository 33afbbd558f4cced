# ==============================================================================
# read_design.tcl : one level from a database or a DEF
# ==============================================================================
# Sourced with level, platform and db_file set. A DEF needs the kit's LEFs
# and, at the top, the partitions' abstracts.

if {[file extension $db_file] eq ".def"} {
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
  read_def $db_file
} else {
  read_db $db_file
}
