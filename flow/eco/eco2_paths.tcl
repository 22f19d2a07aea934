# ----------------------------------------------------------------------------
# eco2_paths.tcl : ECO 2's changed register ends before detailed routing
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

if {![info exists ::env(ECO_DIR)] || $::env(ECO_DIR) eq ""} {
  utl::error FLW 978 "ECO_DIR is not set."
}
set eco_dir $::env(ECO_DIR)
set out_dir $eco_dir
if {[info exists ::env(ECO_PATHS_DIR)] && $::env(ECO_PATHS_DIR) ne ""} {
  set out_dir $::env(ECO_PATHS_DIR)
}
file mkdir $out_dir

set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $eco_dir
load_design 1_patch.odb base.sdc
set ::env(RESULTS_DIR) $results
set_propagated_clock [all_clocks]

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

set block [ord::get_db_block]
set touched [read_names $eco_dir/nets_touched.txt]
set ends    [read_names $eco_dir/ends.txt]

# ============================================================================
# Global routing of the changed nets
# ============================================================================
global_route -start_incremental
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing

# ============================================================================
# Parasitics
# ============================================================================
# The global-route estimate prices every net, the clock tree and the
# untouched detailed wires included, by the layer RC alone, and that made the
# changed ends read about 77 ps worse than sign-off. Only the changed nets
# keep the estimate: every other net is extracted from its wires. The
# extraction writes the unrouted nets with no capacitance, so they are
# dropped from its SPEF before it is read.
set extracted $out_dir/eco2_paths_extracted.spef
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $extracted

set ids {}
set channel [open $extracted]
set kept [open $out_dir/eco2_paths_routed.spef w]
set skip 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name] && $name in $touched} {
    lappend ids *$id
  } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
    set skip [expr {$id in $ids}]
  }
  if {!$skip} {
    puts $kept $line
  }
  if {$skip && $line eq "*END"} {
    set skip 0
  }
}
close $channel
close $kept
puts "eco2 paths: [llength $touched] changed nets keep the global-route estimate, [llength $ids] of them taken off the extraction"
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out_dir/eco2_paths_routed.spef
}

# ============================================================================
# Reports
# ============================================================================
proc end_path {flop_name corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -to [get_pins "$flop_name/D"]]
  if {[llength $paths] == 0} {
    utl::error FLW 980 "No $side path ends at $flop_name/D."
  }
  return [lindex $paths 0]
}

set report $out_dir/eco2_paths.rpt
set channel [open $report w]
puts $channel "# eco2_paths.rpt : ECO 2's changed ends on the global routes, written by eco2_paths.tcl"
foreach corner $::env(CORNERS) {
  foreach flop_name $ends {
    set setup [end_path $flop_name $corner max]
    set hold  [end_path $flop_name $corner min]
    set line [format "%-8s %-40s setup %8.2f ps from %-40s hold %8.2f ps" $corner \
      [string map {\\ {}} $flop_name] [get_property $setup slack] \
      [get_full_name [get_property $setup startpoint]] [get_property $hold slack]]
    puts $channel $line
    puts "eco2 paths: $line"
  }
}
close $channel

set pins [concat {*}[lmap flop_name $ends {get_pins "$flop_name/D"}]]
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -to $pins -group_path_count 3 \
  -format full_clock -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -to $pins -group_path_count 3 \
  -format full_clock -fields {fanout capacitance slew} >> $report
puts "eco2 paths: $report"
