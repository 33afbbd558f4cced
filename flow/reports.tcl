# ==============================================================================
# reports.tcl : slack by corner and the stage's summary
# ==============================================================================

# One line a corner: worst and total slack, setup and hold, in ps.
proc report_corner_slack {stage} {
  puts [format "%-6s %-6s %10s %12s %10s %12s" $stage corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $stage [$scene name] {*}$figures]
  }
}

proc report_stage {stage} {
  report_corner_slack $stage
  report_clock_skew
  report_clock_skew -hold
  report_clock_latency
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
}
