# ----------------------------------------------------------------------------
# final_post.tcl : extracted slack of each corner
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/stage_report.tcl

# The final report reads the extracted parasitics once for all corners,
# which leaves fast-corner hold a few ps off. Each corner reads them again
# on its own.
set parasitics $::env(RESULTS_DIR)/6_final.spef
if {![file exists $parasitics]} {
  utl::error FLW 975 "No extracted parasitics in $parasitics."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}

report_stage 6_final
