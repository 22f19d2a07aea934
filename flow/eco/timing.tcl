# ----------------------------------------------------------------------------
# timing.tcl : sizing and hold repair of a routed top at its grade
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl

foreach name {ECO_DIR ECO_BASE_RESULTS ECO_SETUP_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "$name is not set."
  }
}
set eco_dir $::env(ECO_DIR)
set base    $::env(ECO_BASE_RESULTS)

# The base database is read with the grade's partition views, then its
# parasitics, and only then the constraints at the grade's period, because
# their port budgets count from the clock arrival at the built tree.
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $eco_dir
load_design base.odb none.sdc
set ::env(RESULTS_DIR) $results

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base/6_final.spef
}
set ::clock_tree_built 1
read_sdc $eco_dir/grade.sdc
set_propagated_clock [all_clocks]
report_stage eco_before_timing

set block [ord::get_db_block]

proc write_names {path title names} {
  set channel [open $path w]
  puts $channel "# [file tail $path] : $title, written by timing.tcl"
  foreach name $names {
    puts $channel $name
  }
  close $channel
}

# ============================================================================
# Repair
# ============================================================================
# Every placed cell is locked, so that repair can only size cells in place
# and add hold buffers in the gaps that the fill cells leave.
array set master_before {}
array set place_before {}
set locked {}
remove_fillers
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set place_before($name) [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}

# Setup repair takes no buffers and leaves the clock tree alone, which the
# last-gasp step would change.
global_route -start_incremental
repair_timing -setup -sequence size,vt_swap -skip_last_gasp \
  -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Resized cells may need a legal site of their new width.
set resized {}
foreach inst $locked {
  if {[[$inst getMaster] getName] ne $master_before([$inst getName])} {
    $inst setPlacementStatus PLACED
    lappend resized [$inst getName]
  }
}
detailed_placement

set added {}
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    lappend added $name
  } elseif {$place_before($name) ne [$inst getLocation]} {
    lappend moved $name
  } elseif {$name ni $resized} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized and moved cells lose their wires, so that the router
# draws them again.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_after_timing

write_names $eco_dir/cells_added.txt   "cells that repair added"   $added
write_names $eco_dir/cells_resized.txt "cells that repair resized" $resized
write_names $eco_dir/cells_moved.txt   "cells that the legaliser moved" $moved
write_names $eco_dir/nets_touched.txt  "nets routed again"         [dict keys $touched]
puts "eco timing: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
  [dict size $touched] nets to route again"

# ============================================================================
# Routing and fill
# ============================================================================
set report $eco_dir/route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $report -verbose 1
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

write_db $eco_dir/route.odb
if {$violations > 0 || $open_nets > 0} {
  utl::error FLW 991 "The timing ECO left $violations routing violations ($report) and $open_nets nets without wires."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
