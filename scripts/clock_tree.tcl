# ----------------------------------------------------------------------------
# clock_tree.tcl : insertion delay and skew of a routed level
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

foreach name {LEVEL LIBS NETLISTS SPEFS SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# Libraries, netlists and parasitics; at the top, the partitions' netlists
# come first and each partition's SPEF is read at its instances.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  if {![file isfile $netlist]} {
    fail "$netlist does not exist"
  }
  read_verilog $netlist
}
link_design $::env(LEVEL)
foreach entry $::env(SPEFS) {
  lassign [split $entry =] path spef
  if {![file isfile $spef]} {
    fail "$spef does not exist"
  }
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

# Latency and skew of every clock over all its sinks, register files and
# partition registers included
set found 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $name
  set report [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*\n\s*([0-9.]+)\s+skew} $report -> minimum maximum skew]} {
    fail "no latency report for clock $name"
  }
  puts [format "clock_tree %s %s: insertion %.1f to %.1f ps, skew %.1f ps" \
    $::env(LEVEL) $name $minimum $maximum $skew]
  incr found
}
if {$found == 0} {
  fail "no clock in $::env(LEVEL)"
}
puts "PASS clock_tree: $::env(LEVEL), $found clocks measured"
exit 0
