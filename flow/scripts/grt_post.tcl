# ----------------------------------------------------------------------------
# grt_post.tcl : figures after global routing
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/stage_report.tcl
source $::env(FLOW_SCRIPTS)/port_util.tcl

# The repair after global routing may take out a port buffer that the
# clock tree stage put back, and no later stage restores it.
set bare [bare_input_ports [ord::get_db_block]]
if {[llength $bare] > 0} {
  foreach port $bare {
    puts "bare port [$port getName]: [lmap iterm [[$port getNet] getITerms] {[[$iterm getInst] getMaster] getName}]"
  }
  utl::error FLW 990 "Input ports without a buffer after global routing: [lmap port $bare {$port getName}]"
}

# Leakage recovery, where a level's settings ask for it: cells off the
# critical paths move to a higher Vt of the same footprint, so that the
# routes found above still fit.
if {[info exists ::env(RECOVER_POWER_PERCENT)] && $::env(RECOVER_POWER_PERCENT) > 0} {
  global_route -start_incremental
  repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -match_cell_footprint \
    -setup_margin $::env(RECOVER_POWER_MARGIN) -verbose
  global_route -end_incremental
  estimate_parasitics -global_routing
}

report_stage 5_1_grt
