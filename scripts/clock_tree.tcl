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

# Corner of the loaded libraries. The first and last sinks are compared at
# the slow corner only, the port registers at each corner.
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
set partition [expr {$::env(LEVEL) ne "tue_top"}]

# Reference insertion delays and port-register arrivals of each clock, from
# the clock-tree log of the level that this one stands in for. A partition is
# held to its port registers and a top to its own registers.
set kind [expr {$partition ? "port" : "top"}]
set reference [dict create]
set reference_ports [dict create]
if {[info exists ::env(REFERENCE_LOG)] && $::env(REFERENCE_LOG) ne ""} {
  if {![file isfile $::env(REFERENCE_LOG)] || ![info exists ::env(TOLERANCE_PS)]} {
    fail "reference $::env(REFERENCE_LOG) or TOLERANCE_PS is missing"
  }
  set channel [open $::env(REFERENCE_LOG)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^clock_tree \S+ (\S+): insertion ([0-9.]+) to ([0-9.]+) ps} $line -> name first last]} {
      dict set reference $name [list $first $last]
    }
    if {[regexp {^clock_tree \S+ (\S+): (port|top) registers at (\S+), mean ([0-9.]+) ps late and ([0-9.]+) ps early over ([0-9]+) registers} \
          $line -> name measured at late early count] && $measured eq $kind && $at eq $corner} {
      dict set reference_ports $name [list $late $early]
    }
  }
  close $channel
  if {$partition && $corner eq "SS" && [dict size $reference] == 0} {
    fail "no insertion delay in $::env(REFERENCE_LOG)"
  }
  if {[dict size $reference_ports] == 0} {
    fail "no $kind-register arrival at $corner in $::env(REFERENCE_LOG)"
  }
}

# Port registers: the registers that the data inputs reach and those that
# drive the outputs, found on the timing graph of the functional mode, where
# scan_en is held at 0 and so reaches none. The register files count when a
# port reaches them.
proc registers_of {pins} {
  set names {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort -unique $names]
}

# Late and early arrival of the rising clock at a register's clock pin
proc clock_arrival {name min_max} {
  set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
  if {[llength $pin] != 1} {
    fail "$name has [llength $pin] clock pins"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL" || $path eq ""} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc port_registers {clock} {
  set inputs  [registers_of [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs timing]]
  set outputs [registers_of [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs timing]]
  set clocked {}
  foreach name [lsort -unique [concat $inputs $outputs]] {
    set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock == 1"]
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend clocked $name
    }
  }
  return [list $clocked [llength $inputs] [llength $outputs]]
}

# Registers of the top itself. The top's port budgets count from the mean
# clock arrival that sign-off's SDC helper takes over every register of the
# clock, less macros, clock gates and dividers. Sign-off times the top with
# the partitions as macros, so their registers are left out here as well.
proc top_registers {clock} {
  set own [dict create]
  foreach cell [get_cells -quiet -filter "is_hierarchical == 0" *] {
    dict set own [get_full_name $cell] 1
  }

  # clock_arrival measures the rising edge, so a register of the top on the
  # falling edge stops the check rather than skew the mean.
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    if {[dict exists $own [get_full_name [get_cells -of_objects $pin]]]} {
      fail "[get_full_name $pin] takes the falling edge of $clock"
    }
  }

  set names {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $own [get_full_name $cell]]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]] > 0} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort -unique $names]
}

# The arrival queries need a timed graph, which a report of one path gives.
report_checks -path_delay min_max -group_path_count 1 > /dev/null

# Latency and skew of every clock over all its sinks, register files and
# partition registers included
set found 0
set off 0
set ports_off 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $name
  set report [sta::redirect_string_end]
  if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+)\s+latency\s*\n\s*([0-9.]+)\s+skew} $report -> minimum maximum skew]} {
    fail "no latency report for clock $name"
  }
  incr found
  if {$corner eq "SS"} {
    puts [format "clock_tree %s %s: insertion %.1f to %.1f ps, skew %.1f ps" \
      $::env(LEVEL) $name $minimum $maximum $skew]
  } else {
    puts [format "clock_tree %s %s: at %s, first sink %.1f ps, last %.1f ps, skew %.1f ps" \
      $::env(LEVEL) $name $corner $minimum $maximum $skew]
  }

  # First and last sink, at a partition only: a top's may move as long as
  # the mean at its own registers holds.
  if {$partition && $corner eq "SS" && [dict size $reference] > 0} {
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

  # Port registers of a partition, whose mean arrival the top's port
  # budgets count from, or the top's own registers
  if {$partition} {
    lassign [port_registers $name] registers from_inputs to_outputs
    set detail "($from_inputs from inputs, $to_outputs to outputs)"
  } else {
    set registers [top_registers $name]
    set detail "(partitions left out)"
  }
  if {[llength $registers] == 0} {
    fail "no $kind register on clock $name"
  }
  set late 0.0
  set early 0.0
  foreach register $registers {
    set late  [expr {$late  + [clock_arrival $register max]}]
    set early [expr {$early + [clock_arrival $register min]}]
  }
  set late  [expr {$late  / [llength $registers]}]
  set early [expr {$early / [llength $registers]}]
  puts [format "clock_tree %s %s: %s registers at %s, mean %.1f ps late and %.1f ps early over %d registers %s" \
    $::env(LEVEL) $name $kind $corner $late $early [llength $registers] $detail]
  if {[dict size $reference_ports] > 0} {
    if {![dict exists $reference_ports $name]} {
      fail "clock $name has no $kind-register reference at $corner in $::env(REFERENCE_LOG)"
    }
    lassign [dict get $reference_ports $name] reference_late reference_early
    set late_change  [expr {$late - $reference_late}]
    set early_change [expr {$early - $reference_early}]
    set within [expr {abs($late_change) <= $::env(TOLERANCE_PS) && abs($early_change) <= $::env(TOLERANCE_PS)}]
    puts [format "clock_tree %s %s: %s registers at %s %+.1f ps late and %+.1f ps early against %s, limit %s ps%s" \
      $::env(LEVEL) $name $kind $corner $late_change $early_change [file tail $::env(REFERENCE_LOG)] \
      $::env(TOLERANCE_PS) [expr {$within ? "" : ", exceeded"}]]
    if {!$within} {
      incr ports_off
    }
  }
}
if {$found == 0} {
  fail "no clock in $::env(LEVEL)"
}
if {$off > 0} {
  puts "FAIL clock_tree: $off clocks of $::env(LEVEL) differ from the reference by more than $::env(TOLERANCE_PS) ps at the first or last sink"
}
if {$ports_off > 0} {
  puts "FAIL clock_tree: $ports_off clocks of $::env(LEVEL) differ from the reference by more than $::env(TOLERANCE_PS) ps at the $kind registers at $corner"
}
if {$off > 0 || $ports_off > 0} {
  exit 1
}
puts "PASS clock_tree: $::env(LEVEL) at $corner, $found clocks measured"
exit 0
