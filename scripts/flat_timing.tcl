# ==============================================================================
# flat_timing.tcl : one mode and corner of the flat hierarchy
# ==============================================================================
# Run in sta with its settings in the environment, as scripts/checks.mk gives
# them. Exits 1 on a negative slack and on anything it cannot read.

set top      $::env(FLAT_TOP)
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set session  "$mode $corner"
set platform $::env(PLATFORM_DIR)

proc give_up {message} {
  puts "FAIL flat $::session: cannot run, $message"
  exit 1
}

proc path_line {kind check end} {
  set start [[[$end path] start_path] pin]
  puts [format "%-5s %-5s %-5s %-4s %8.1f  %s -> %s" $kind $check $::mode $::corner \
    [sta::time_sta_ui [$end slack]] [get_full_name $start] [get_full_name [$end pin]]]
}

proc figure {name value} {
  puts [format "FIGURE flat_%s_%s_%s_ps %.1f" $name $::mode $::corner $value]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set netlists $::env(FLAT_NETLISTS)
set spefs    $::env(FLAT_SPEFS)
set sdc      $::env(FLAT_SDC)
if {[dict size $netlists] == 0 || ![dict exists $netlists $top]} {
  give_up "no netlist of $top is given"
}
foreach file [concat [dict values $netlists] [dict values $spefs] [list $sdc]] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}
if {[dict size $spefs] == 0} {
  puts "NOTE flat $session: figures without parasitics and on ideal clocks, not sign-off figures"
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
if {![dict exists {slow SS fast FF} $corner]} {
  give_up "unknown corner $corner"
}
source [file join [file dirname [info script]] .. flow libraries.tcl]
set lib_dir $platform/lib/NLDM
foreach lib [cell_libraries $platform $corner] {
  if {[catch {read_liberty $lib} message]} {
    give_up $message
  }
}

# The SRAM macros have a typical view only, read at both corners.
set macros {fakeram7_64x256 fakeregfile_128x64}
foreach macro $macros {
  if {[catch {read_liberty $lib_dir/$macro.lib} message]} {
    give_up $message
  }
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  give_up "the libraries' time unit is not ps"
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
dict for {level file} $netlists {
  if {[catch {read_verilog $file} message]} {
    give_up $message
  }
}
if {[catch {sta::with_output_to_variable link_log [list link_design $top]} message]} {
  give_up $message
}

# Tap, fill and decap cells have no timing view and may stay black boxes.
set missing {}
foreach line [split $link_log "\n"] {
  if {[regexp {module (\S+) not found} $line -> module]
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $module] && $module ni $missing} {
    lappend missing $module
  }
}
if {[llength $missing] > 0} {
  give_up "no netlist or Liberty for [join $missing {, }]"
}

set partitions [get_cells -filter "is_hierarchical == 1" *]
if {[llength $partitions] == 0} {
  give_up "$top holds no partition instance"
}
set boundary [get_pins -of_objects $partitions]

# A SPEF of another netlist shows as warnings about names it cannot find.
proc read_parasitics {path file} {
  set command [expr {$path eq "" ? [list read_spef $file] : [list read_spef -path $path $file]}]
  if {[catch {sta::with_output_to_variable spef_log $command} message]} {
    give_up $message
  }
  foreach line [split $spef_log "\n"] {
    if {[string match Warning* $line]} {
      give_up $line
    }
  }
}

if {[dict size $spefs] > 0} {
  if {![dict exists $spefs $top]} {
    give_up "no SPEF of $top is given"
  }
  read_parasitics {} [dict get $spefs $top]
  foreach instance $partitions {
    set name  [get_full_name $instance]
    set level [get_property $instance ref_name]
    if {![dict exists $spefs $level]} {
      give_up "no SPEF of $level for $name"
    }
    read_parasitics $name [dict get $spefs $level]
  }
  sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    give_up "parasitic annotation report not understood"
  }

  # An output that drives nothing (a spare cell, an unused carry) has no
  # wire, so no SPEF names it. Only drivers with loads count.
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [$pin net]
      if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
      }
    }
    incr unannotated
  }
  if {$unannotated > 0} {
    give_up "$unannotated drivers with loads but without parasitics"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# With parasitics the clocks run through the built trees, and the SDC's port
# delays count from the mean arrival over every level's registers.
set ::clock_tree_built [expr {[dict size $spefs] > 0}]
if {[catch {read_sdc $sdc} message]} {
  give_up $message
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The top's SDC has no SRAM of its own, so the macros take the bank's derates
# here: the kit's register scaling from its typical views, 1.47 at SS and
# 0.72 at FF, with 5% OCV (the bank's constraints give the derivation).
set macro_cells [get_lib_cells -quiet [lmap macro $macros { string cat */ $macro }]]
if {[llength $macro_cells] == 0} {
  give_up "no SRAM macro cell is loaded"
}
set_timing_derate -cell_delay -early 0.68 $macro_cells
set_timing_derate -cell_delay -late  1.55 $macro_cells
set_timing_derate -cell_check -early 1.00 $macro_cells
set_timing_derate -cell_check -late  1.55 $macro_cells

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# Setup is judged at the slow corner, hold at both.
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set path_count $::env(FLAT_PATHS)
set failures {}

foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack -$side]
  if {abs($worst) > 1e20} {
    give_up "no $check path is timed"
  }
  figure ${check}_wns $worst
  if {$check eq "setup"} {
    figure setup_tns [sta::total_negative_slack -max]
  }
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    if {abs([sta::time_sta_ui [$end slack]] - $worst) < 0.05} {
      path_line WORST $check $end
      break
    }
  }

  # Worst paths through a partition's pins
  set ends [find_timing_paths -through $boundary -path_delay $side -sort_by_slack \
              -group_path_count $path_count -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    give_up "no $check path crosses a partition boundary"
  }
  set ends [lrange [lsort -command {apply {{a b} {
    expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack]}
  }}} $ends] 0 [expr {$path_count - 1}]]
  figure boundary_${check}_wns [sta::time_sta_ui [[lindex $ends 0] slack]]
  foreach end $ends {
    path_line PATH $check $end
  }

  if {$worst < 0.0} {
    lappend failures [format "%s %.1f ps" $check $worst]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures] > 0} {
  puts "FAIL flat $session: [join $failures {, }]"
  exit 1
}
puts "PASS flat $session: [join $checks { and }] met"
exit 0
