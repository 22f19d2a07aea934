# ----------------------------------------------------------------------------
# stage_report.tcl : slack, skew and area after a stage
# ----------------------------------------------------------------------------

# The stock metrics are off (SKIP_REPORT_METRICS), so each stage from the
# clock tree on writes this short report instead: worst and total slack of
# every corner on both sides, the worst paths and the clock skew.
proc report_stage {stage} {
  set path $::env(REPORTS_DIR)/${stage}_timing.rpt
  set channel [open $path w]
  puts $channel "# ${stage}_timing.rpt : slack in ps of each corner, written by stage_report.tcl"
  puts $channel [format "%-8s %-6s %10s %12s" corner check worst total]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      set line [format "%-8s %-6s %10.2f %12.2f" $corner $check $worst $total]
      puts $channel $line
      puts "stage report $stage: $line"
    }
  }
  close $channel

  report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] \
    -group_path_count 5 -format full_clock -fields {fanout capacitance slew} >> $path
  report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] \
    -group_path_count 5 -format full_clock -fields {fanout capacitance slew} >> $path
  report_clock_skew >> $path
  report_design_area
  puts "stage report $stage: $path"
}
