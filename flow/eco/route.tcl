# ----------------------------------------------------------------------------
# route.tcl : incremental routing and fill of the patch
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

if {![info exists ::env(ECO_DIR)] || $::env(ECO_DIR) eq ""} {
  utl::error FLW 970 "ECO_DIR is not set."
}
set eco_dir $::env(ECO_DIR)
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $eco_dir
load_design 3_repair.odb base.sdc
set ::env(RESULTS_DIR) $results

set block [ord::get_db_block]

proc read_names {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] &&
                [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}

# ============================================================================
# Global routing
# ============================================================================
# A net counts as changed once a pin leaves and joins it again in the
# incremental session, so every changed net is touched that way.
set changed [dict create]
foreach name [read_names $eco_dir/nets_touched.txt] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[signal_net $net] && [$net getWire] eq "NULL"} {
    dict set changed [$net getName] $net
  }
}

global_route -start_incremental
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
global_route -end_incremental
puts "eco route: [dict size $changed] nets to route"

# ============================================================================
# Detailed routing and fill
# ============================================================================
set report $eco_dir/route_drc.rpt
set start [clock seconds]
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
  if {[signal_net $net] && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "eco route: $violations violations left, $open_nets nets without wires, detailed routing took $seconds s"

write_db $eco_dir/4_route.odb
if {$violations > 0 || $open_nets > 0} {
  utl::error FLW 987 "The patch left $violations routing violations ($report) and $open_nets nets without wires."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
