# ----------------------------------------------------------------------------
# paths.tcl : worst paths through the ECO's cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

if {![info exists ::env(ECO_DIR)] || $::env(ECO_DIR) eq ""} {
  utl::error FLW 970 "ECO_DIR is not set."
}
set eco_dir $::env(ECO_DIR)
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set pins {}
set channel [open $eco_dir/cells_added.txt]
foreach name [split [read $channel] \n] {
  set name [string trim $name]
  if {$name eq "" || [string match #* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 989 "No ECO cell $name in the final top."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
}
close $channel

# One report a corner and side: the worst paths through any output of a new
# cell, registers included
set report $eco_dir/paths.rpt
set out [open $report w]
puts $out "# paths.rpt : worst paths through the ECO's cells, written by paths.tcl"
close $out
foreach corner $::env(CORNERS) side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  set paths [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 1]
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  puts [format "eco paths: %s %s worst through new cells %.2f ps, worst of the top %.2f ps" $corner $check $slack $worst]
  set out [open $report a]
  puts $out [format "# %s %s: worst through new cells %.2f ps, worst of the top %.2f ps" $corner $check $slack $worst]
  close $out
  report_checks -through $pins -path_delay $side -scenes $corner -group_path_count 3 \
    -format full_clock -fields {fanout capacitance slew} >> $report
}
