# ----------------------------------------------------------------------------
# eco2_route.tcl : hold repair with spare buffers and ECO 2's routing
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/stage_report.tcl

if {![info exists ::env(ECO_DIR)] || $::env(ECO_DIR) eq ""} {
  utl::error FLW 975 "ECO_DIR is not set."
}
set eco_dir $::env(ECO_DIR)

set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $eco_dir
load_design 1_patch.odb base.sdc
set ::env(RESULTS_DIR) $results
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set touched [dict create]
set channel [open $eco_dir/nets_touched.txt]
foreach line [split [read $channel] \n] {
  if {$line ne "" && ![string match #* $line]} {
    dict set touched $line [$block findNet $line]
  }
}
close $channel

# ============================================================================
# Global routing of the changed nets
# ============================================================================
# Every cell keeps its place, so only the nets whose pins changed lose their
# wires. The register block sits at the west crossbar's mouth, where the
# top's overflow is, so the result is read here before detailed routing.
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco2_global_route

# ============================================================================
# Hold repair with spare buffers
# ============================================================================
# The patched register ends must keep the top's hold margin. A miss is
# mended by a free spare buffer, the nearest to the register, put in front
# of its D pin; no cell is added.
source $::env(PROJECT_ROOT)/flow/eco/spare_query.tcl
set used {}

set margin $::env(HOLD_SLACK_MARGIN)
set ends {}
set channel [open $eco_dir/ends.txt]
foreach line [split [read $channel] \n] {
  if {$line ne "" && ![string match #* $line]} {
    lappend ends $line
  }
}
close $channel

proc end_slack {flop_name kind} {
  set paths [find_timing_paths -path_delay $kind -to [get_pins "$flop_name/D"]]
  if {[llength $paths] == 0} {
    utl::error FLW 976 "No $kind path ends at $flop_name/D."
  }
  return [get_property [lindex $paths 0] slack]
}

set buffers 0
foreach flop_name $ends {
  set flop [$block findInst $flop_name]
  for {set round 0} {$round < 4} {incr round} {
    set slack [end_slack $flop_name min]
    if {$slack >= $margin} {
      break
    }
    set buffer [nearest_spare buf $flop]
    set d_net [[$flop findITerm D] getNet]
    set delayed [odb::dbNet_create $block "eco2_hold_[incr buffers]"]
    join_net $buffer A $d_net
    join_net $buffer Y $delayed
    join_net $flop   D $delayed
    foreach net [list $d_net $delayed] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    estimate_parasitics -placement
  }
  puts [format "eco2 ends: %s setup %.1f ps, hold %.1f ps" $flop_name \
    [end_slack $flop_name max] [end_slack $flop_name min]]
}
puts "eco2 hold: $buffers spare buffers used"

# ============================================================================
# Detailed routing
# ============================================================================
set report $eco_dir/route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $report -verbose 1
set seconds [expr {[clock seconds] - $start}]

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
puts "eco2 route: $violations violations left, $open_nets nets without wires, detailed routing took $seconds s"

set channel [open $eco_dir/nets_routed.txt w]
puts $channel "# nets_routed.txt : nets that ECO 2 routed again, written by eco2_route.tcl"
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

write_db $eco_dir/route.odb
if {$violations > 0 || $open_nets > 0} {
  utl::error FLW 977 "ECO 2 left $violations routing violations ($report) and $open_nets nets without wires."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
