# ==============================================================================
# check_handoff_sdc.tcl : hand-off constraints read back alone
# ==============================================================================
# Run in an OpenROAD session: LEVEL, MODE, HANDOFF_SDC, RESULTS_DIR,
# PLATFORM_DIR, BUILD_ROOT and THREADS from the environment. Exits 1 on any
# failure, and on anything it cannot read.

set level   $::env(LEVEL)
set mode    $::env(MODE)
set sdc     $::env(HANDOFF_SDC)
set results $::env(RESULTS_DIR)
set figures_file $results/reports/handoff_$mode.rpt
set slack_tolerance 0.01

set failures 0
proc report {ok name detail} {
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc give_up {message} {
  puts [format "%-4s %-16s %s" FAIL handoff_sdc "$::level $::mode: cannot run, $message"]
  exit 1
}

# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------
# A sourced file would read without a message here, where the sign-off's
# helper is installed, and be missing wherever the block is integrated.
if {![file readable $sdc]} {
  give_up "missing $sdc"
}
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set sourced {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {(^|[;\[\{])\s*source\s} $line]} {
    lappend sourced $number
  }
}
report [expr {[llength $sourced] == 0}] handoff_source \
  [expr {[llength $sourced] ? "$sdc sources a file on line [join $sourced {, }]" : "$sdc sources no file"}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach needed [list $results/6_final.odb $results/6_final.spef $figures_file] {
  if {![file readable $needed]} {
    give_up "missing $needed"
  }
}
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow sdc_messages.tcl]
read_db $results/6_final.odb

# ------------------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------------------
# Nothing else is set, so the file must bring its clocks' propagation too.
if {[catch {sta::with_output_to_variable read_text [list read_sdc $sdc]} message]} {
  report 0 handoff_read "$sdc: $message"
} else {
  set read_messages [read_sdc_messages $read_text]
}
read_spef $results/6_final.spef

# ------------------------------------------------------------------------------
# Against the session that wrote it
# ------------------------------------------------------------------------------
set expected {}
set file [open $figures_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(setup_wns|hold_wns) (\S+)$} $line -> name value]} {
    dict set expected $name $value
  } elseif {[regexp {^check_setup (.+)$} $line -> warning]} {
    dict lappend expected check_setup $warning
  } elseif {[regexp {^read_sdc (.+)$} $line -> message]} {
    dict lappend expected read_sdc $message
  } elseif {$line ne ""} {
    give_up "$figures_file: line not understood: $line"
  }
}
close $file
if {![dict exists $expected setup_wns] || ![dict exists $expected hold_wns]} {
  give_up "$figures_file holds no setup and hold slack"
}

# Lines of a kind that the writing session did not have
proc unexpected {kind lines} {
  set added {}
  foreach line $lines {
    if {![dict exists $::expected $kind] || $line ni [dict get $::expected $kind]} {
      lappend added $line
    }
  }
  return $added
}

# Only a message that reading the mode's SDC did not give counts, compared
# without its file and line.
if {[info exists read_messages]} {
  set added [unexpected read_sdc $read_messages]
  report [expr {[llength $added] == 0}] handoff_read \
    [expr {[llength $added] ? "[llength $added] new messages, first: [lindex $added 0]" : "read without a message that the mode's SDC did not give"}]
}

sta::with_output_to_variable setup_text {check_setup}
set added [unexpected check_setup [check_setup_warnings $setup_text]]
report [expr {[llength $added] == 0}] handoff_setup \
  [expr {[llength $added] ? "check_setup adds: [join $added {; }]" : "check_setup no worse than with the mode's SDC"}]

foreach {name side} {setup_wns max hold_wns min} {
  set slack [sta::worst_slack -$side]
  puts [format "FIGURE handoff_%s_%s_ps %.3f" $name $mode $slack]
  set difference [expr {abs($slack - [dict get $expected $name])}]
  report [expr {$difference <= $slack_tolerance}] handoff_slack \
    [format "%s %.3f ps, %.3f ps in the writing session" $name $slack [dict get $expected $name]]
}

if {$failures > 0} {
  exit 1
}
exit 0
