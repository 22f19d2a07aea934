# ----------------------------------------------------------------------------
# write_views.tcl : partition LEF and timing view of one corner
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# One corner a run: with both loaded, the fast view would take the slow
# corner's clock-to-output times and hide hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 980 "Timing views are written one corner a run, not for $::env(CORNERS)."
}
if {![info exists ::env(TIMING_VIEW)]} {
  utl::error FLW 981 "TIMING_VIEW is not set, so the constraints would keep their input drivers."
}
set stem  $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)
file mkdir $views

# ============================================================================
# Design and parasitics
# ============================================================================
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
source $::env(SET_RC_TCL)

set routed [expr {$stem eq "6_final"}]
if {$routed} {
  set parasitics $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $parasitics]} {
    utl::error FLW 982 "No extracted parasitics in $parasitics."
  }
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Constraints
# ============================================================================
# Read after the parasitics, so that the port budgets count from the mean
# clock arrival of the routed tree.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC_FILE)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# The model would otherwise add the clock's source latency to every arc.
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================
# The flow's Liberty script unsets a variable named corner, so the name is
# taken from the settings here.
set view_corner $::env(CORNERS)
write_timing_model -scene $view_corner $views/$::env(DESIGN_NAME)_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
