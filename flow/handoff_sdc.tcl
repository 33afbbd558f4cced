# ==============================================================================
# handoff_sdc.tcl : one sign-off mode's constraints, standing alone
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] sdc_messages.tcl]
set mode $::env(MODE)
read_db $results/6_final.odb
read_spef $results/6_final.spef

# ------------------------------------------------------------------------------
# Mode constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which the mode's SDC picks through a helper of the sign-off as it is read,
# so the wires are read first. The file written here names that register's
# clock pin and needs neither the helper nor the pick. The pick is made here,
# at SS on the flow's extraction. The sign-off extracts again and picks at
# each corner in a session of its own, so its register can differ, and with
# it the port paths by a few picoseconds.
set ::clock_tree_built 1
sta::with_output_to_variable read_text [list read_sdc $::env(SDC)]
puts -nonewline $read_text
set_propagated_clock [all_clocks]

file mkdir $results/handoff
write_sdc -no_timestamp $results/handoff/$level.$mode.sdc

# ------------------------------------------------------------------------------
# Figures for the read-back check
# ------------------------------------------------------------------------------
sta::with_output_to_variable setup_text {check_setup}

set figures [list [format "setup_wns %.3f" [sta::worst_slack -max]] \
                 [format "hold_wns %.3f" [sta::worst_slack -min]]]
foreach warning [check_setup_warnings $setup_text] {
  lappend figures "check_setup $warning"
}

# The mode's own warnings: the top's bound from the flit check's spare status
# pin is one.
foreach message [read_sdc_messages $read_text] {
  lappend figures "read_sdc $message"
}

file mkdir $results/reports
set report [open $results/reports/handoff_$mode.rpt w]
puts $report [join $figures "\n"]
close $report
puts "handoff: $level $mode\n[join $figures "\n"]"
