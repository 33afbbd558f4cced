# ============================================================================
# synth.tcl : gatesyn synthesis of one RXTL level
# ============================================================================
# Run from the repository root:
#   gatesyn tools/synth.tcl LEVEL OUT_DIR FILE_LIST SDC [BOX_LIB ...]
# FILE_LIST holds the RTL files in compile order. At the top, each BOX_LIB
# is the slow Liberty view of a partition; without them the partitions are
# black boxes with guessed timing.

lassign $argv level out_dir file_list sdc_file
set box_libs [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set partitions {flit_check queue_bank}
set macros     {fakeram7_64x256 fakeregfile_128x64}

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is read first: it sets the units and gives the flops and clock buffers.
# RVT and SLVT follow for the logic, then the typical-only macro views.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach box_lib $box_libs {
  read_liberty $box_lib
}

# Platform bars plus flops without a scan twin (DFFHQx4, DFFLQx4, the
# asynchronous set/reset flop), latches, scan flops and clock gates. Scan
# flops are swapped in by the layout flow, and only the clock gates that
# the RTL instantiates are wanted. Flops stay LVT, the clock tree's Vt.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL*
  DFFHQx4* DFFLQx4* DFFASRH*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef -library $lef_dir/$macro.lef
}
foreach box_lib $box_libs {
  set box_lef [file join [file dirname $box_lib] [regsub {_slow\.lib$} [file tail $box_lib] .lef]]
  if {[file exists $box_lef]} {
    read_lef -library $box_lef
  }
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Registers and kept cells
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set channel [open $file_list r]
set rtl_files [split [string trim [read $channel]] "\n"]
close $channel

set boxes {}
if {$level ni $partitions} {
  set boxes $partitions
}
set read_options [list -top $level -include rtl/common]
foreach box $boxes {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, which
# the constraints can name only once the tree is built. A zero latency puts
# the ports on the registers' edge here too, instead of on the clock source.
set_clock_latency 0 [all_clocks]

# Clock gates and the respin cells stay even where they look redundant.
foreach pattern {*u_icg *u_ao21 *u_tie} {
  set kept [get_cells -quiet $pattern]
  if {[llength $kept]} {
    set_dont_touch $kept
  }
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file mkdir $out_dir
synthesize -effort high -stages $out_dir/1_synth_stages

write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth.registers.tsv
report_results > $out_dir/1_synth.results.rpt
report_cell_usage > $out_dir/1_synth.cells.rpt
report_checks -path_count 20 > $out_dir/1_synth.paths.rpt
report_estimate -path_count 4 > $out_dir/1_synth.estimate.rpt
report_check_types > $out_dir/1_synth.electrical.rpt
