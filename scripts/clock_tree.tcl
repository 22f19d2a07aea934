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

# Reference insertion delays of each clock, from the clock-tree log of the
# level that this one stands in for
set reference [dict create]
if {[info exists ::env(REFERENCE_LOG)] && $::env(REFERENCE_LOG) ne ""} {
  if {![file isfile $::env(REFERENCE_LOG)] || ![info exists ::env(TOLERANCE_PS)]} {
    fail "reference $::env(REFERENCE_LOG) or TOLERANCE_PS is missing"
  }
  set channel [open $::env(REFERENCE_LOG)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^clock_tree \S+ (\S+): insertion ([0-9.]+) to ([0-9.]+) ps} $line -> name first last]} {
      dict set reference $name [list $first $last]
    }
  }
  close $channel
  if {[dict size $reference] == 0} {
    fail "no insertion delay in $::env(REFERENCE_LOG)"
  }
}

# Latency and skew of every clock over all its sinks, register files and
# partition registers included
set found 0
set off 0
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
  if {[dict size $reference] > 0} {
    if {![dict exists $reference $name]} {
      fail "clock $name has no reference in $::env(REFERENCE_LOG)"
    }
    lassign [dict get $reference $name] first last
    set first_change [expr {$minimum - $first}]
    set last_change  [expr {$maximum - $last}]
    set within [expr {abs($first_change) <= $::env(TOLERANCE_PS) && abs($last_change) <= $::env(TOLERANCE_PS)}]
    puts [format "clock_tree %s %s: %+.1f ps at the first sink and %+.1f ps at the last against %s, limit %s ps%s" \
      $::env(LEVEL) $name $first_change $last_change [file tail $::env(REFERENCE_LOG)] $::env(TOLERANCE_PS) \
      [expr {$within ? "" : ", exceeded"}]]
    if {!$within} {
      incr off
    }
  }
}
if {$off > 0} {
  fail "$off clocks of $::env(LEVEL) differ from the reference by more than $::env(TOLERANCE_PS) ps"
}
if {$found == 0} {
  fail "no clock in $::env(LEVEL)"
}
puts "PASS clock_tree: $::env(LEVEL), $found clocks measured"
exit 0
