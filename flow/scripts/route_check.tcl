# ----------------------------------------------------------------------------
# route_check.tcl : stop on violations that the router left
# ----------------------------------------------------------------------------

# The router ends with violations left and without an error, so the stage
# would pass. Every violation of the final report stops it here instead.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 985 "No violation report of the router in $report."
}
set channel [open $report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  utl::error FLW 986 "The router left $violations violations, listed in $report."
}
puts "route check: no violation left in $report"
