# ----------------------------------------------------------------------------
# grt_post.tcl : figures after global routing
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/stage_report.tcl

report_stage 5_1_grt
