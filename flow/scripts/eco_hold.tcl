# ----------------------------------------------------------------------------
# eco_hold.tcl : hold repair as an ECO on the routed level
# ----------------------------------------------------------------------------
# The level's own results stay as they are; the ECO goes to ECO_DIR.

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DIR ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "$name is not set."
  }
}
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

load_design 6_final.odb 6_final.sdc
set parasitics $::env(RESULTS_DIR)/6_final.spef
if {![file exists $parasitics]} {
  utl::error FLW 961 "No extracted parasitics in $parasitics."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $parasitics
}
set_propagated_clock [all_clocks]

proc eco_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco %s: corner %s worst setup %.2f ps, worst hold %.2f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
eco_slack before

# ============================================================================
# Edit
# ============================================================================
set block [ord::get_db_block]
array set place_before {}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [$inst getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement

# Nets of new cells and of cells that the legaliser moved lose their wires,
# so that the router draws them again.
set touched {}
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)]} {
    incr added
  } elseif {$place_before($name) ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco edit: $added cells added, $moved cells moved, [dict size $touched] nets to route again"
global_route -end_incremental

# ============================================================================
# Routing
# ============================================================================
set report $eco_dir/eco_drc.rpt
set start [clock seconds]
# ECO_ROUTE_END_ITER, when given, stops the router early; the self-check of
# this stage uses it to leave violations behind.
set route_args {}
if {[info exists ::env(ECO_ROUTE_END_ITER)] && $::env(ECO_ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITER)
}
detailed_route -output_drc $report -verbose 1 {*}$route_args
set seconds [expr {[clock seconds] - $start}]
filler_placement $::env(FILL_CELLS)
global_connect

set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "eco route: $violations violations left, $open_nets nets without wires, detailed routing took $seconds s"

write_db $eco_dir/6_eco.odb

# The database is kept for a look, but an ECO that the router could not
# finish is no result.
if {$violations > 0 || $open_nets > 0} {
  utl::error FLW 962 "The ECO left $violations violations ($report) and $open_nets nets without wires."
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/6_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/6_eco.spef
}
eco_slack after
