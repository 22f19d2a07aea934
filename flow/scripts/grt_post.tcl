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

report_stage 5_1_grt
