# ----------------------------------------------------------------------------
# hold_bound.tcl : hold repair of a routed level under the crosstalk bound
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# ============================================================================
# Settings
# ============================================================================
foreach name {HOLD_IN_ODB HOLD_IN_SDC HOLD_OUT_ODB HOLD_DIR HOLD_EXTRACTION_MARGIN
              HOLD_EARLY_FACTOR HOLD_LATE_FACTOR RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 1210 "$name is not set."
  }
}
foreach name {HOLD_EXTRACTION_MARGIN HOLD_EARLY_FACTOR HOLD_LATE_FACTOR} {
  if {![string is double -strict $::env($name)] || $::env($name) < 0} {
    utl::error FLW 1211 "$name is '$::env($name)', not a number of 0 or more."
  }
}
foreach name {HOLD_IN_ODB HOLD_IN_SDC RCX_RULES} {
  if {![file isfile $::env($name)]} {
    utl::error FLW 1212 "$name names $::env($name), which does not exist."
  }
}
set pin_margins ""
if {[info exists ::env(HOLD_PIN_MARGINS)] && $::env(HOLD_PIN_MARGINS) ne ""} {
  set pin_margins $::env(HOLD_PIN_MARGINS)
  if {![file isfile $pin_margins]} {
    utl::error FLW 1213 "HOLD_PIN_MARGINS names $pin_margins, which does not exist."
  }
}
if {"slow" ni $::env(CORNERS) || "fast" ni $::env(CORNERS)} {
  utl::error FLW 1214 "CORNERS is '$::env(CORNERS)'; the stage needs a slow and a fast corner."
}
set margin       $::env(HOLD_EXTRACTION_MARGIN)
set early_factor $::env(HOLD_EARLY_FACTOR)
set late_factor  $::env(HOLD_LATE_FACTOR)
set hold_dir     $::env(HOLD_DIR)
file mkdir $hold_dir

# ============================================================================
# Design
# ============================================================================
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_IN_ODB)
read_sdc $::env(HOLD_IN_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set fillers 0
set wired 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern $master]} {
      incr fillers
      break
    }
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
if {$fillers > 0} {
  utl::error FLW 1215 "$::env(HOLD_IN_ODB) holds $fillers filler cells; the stage takes a routed database without fill."
}
if {$wired == 0} {
  utl::error FLW 1216 "$::env(HOLD_IN_ODB) has no routed net."
}

# ============================================================================
# Parasitics
# ============================================================================
# Hold is timed at the fast corner with the coupling capacitances kept and
# scaled, early paths by HOLD_EARLY_FACTOR and late paths by
# HOLD_LATE_FACTOR, as the crosstalk bound does on sign-off's parasitics.
# The slow corner keeps them at 1 for setup. A read with -min or -max
# replaces that side of the plain read before it.
proc wire_capacitance {net} {
  sta::redirect_string_begin
  report_net -scene fast -digits 5 $net
  set report [sta::redirect_string_end]
  set number {[0-9.]+(?:e[-+]?[0-9]+)?}
  if {![regexp "Wire capacitance: ($number)(?:-($number))?" $report -> low high]} {
    utl::error FLW 1217 "No wire capacitance reported for $net."
  }
  if {$high eq ""} {
    set high $low
  }
  return [list $low $high]
}

# Leaf clock nets are the test nets of the factors, since most of the loss
# under the bound is on clock branches.
proc clock_nets {} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict keys $nets]
}

proc read_parasitics {spef label} {
  global early_factor late_factor
  read_spef -corner slow $spef
  read_spef -corner fast $spef

  set plain [dict create]
  foreach net [clock_nets] {
    dict set plain $net [lindex [wire_capacitance $net] 0]
  }
  set arrivals [reference_arrivals]

  read_spef -corner fast -min -keep_capacitive_coupling -coupling_reduction_factor $early_factor $spef
  read_spef -corner fast -max -keep_capacitive_coupling -coupling_reduction_factor $late_factor $spef

  # The net of the widest spread must move by the factors in equal steps.
  set test ""
  set spread 0
  dict for {net one} $plain {
    lassign [wire_capacitance $net] low high
    if {$high - $low > $spread} {
      set spread [expr {$high - $low}]
      set test [list $net $low $one $high]
    }
  }
  if {$test eq ""} {
    utl::error FLW 1218 "No clock net shows coupling in $spef; the factors cannot be checked."
  }
  lassign $test net low one high
  set coupling [expr {$high - $one}]
  if {$coupling <= 0 || $late_factor == 1} {
    set expected $low
  } else {
    set expected [expr {$one - $coupling * (1 - $early_factor) / ($late_factor - 1)}]
  }
  if {abs($low - $expected) > 0.002 + 0.001 * $one} {
    utl::error FLW 1219 "The factors do not act on $net: $low / $one / $high fF, early expected $expected fF."
  }
  puts [format "hold bound %s: factor test %s wire %.4f / %.4f / %.4f fF at %s / 1 / %s" \
    $label $net $low $one $high $early_factor $late_factor]

  shift_port_delays $arrivals $label
}

# ============================================================================
# Port budgets
# ============================================================================
# Port delays count from the clock arrival at a reference register. Under
# the factors that arrival moves, but the budget outside does not, and the
# bound counts port paths from the register's early arrival at factor 1.
# The early input delays are moved back by the shift of that arrival. The
# early output delays are moved by the late arrival under the factors less
# the early one at factor 1, because the router's timer captures an output's
# hold check at the late arrival, without credit, where sign-off's timer
# takes the early one. The delays are one set for both corners, so hold at
# the slow corner moves as well, although the bound times no hold there.
set port_delays {}
set channel [open $::env(HOLD_IN_SDC)]
foreach line [split [read $channel] \n] {
  if {[string first -reference_pin $line] < 0 || [string first " -min " $line] < 0} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (-?[0-9.]+(?:e[-+]?[0-9]+)?) (.*-clock \[get_clocks \{([^\}]+)\}\](.*)-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\])$} \
          $line -> direction value rest clock flags pin port]} {
    utl::error FLW 1220 "Unparsed port delay in $::env(HOLD_IN_SDC): $line"
  }
  set edge [expr {[string first -clock_fall $flags] >= 0 ? "-clock_fall" : ""}]
  lappend port_delays [list $direction $value $rest $clock $edge $pin $port]
}
close $channel

# Early and late arrival of each reference pin at the fast corner
proc reference_arrivals {} {
  global port_delays
  set arrivals [dict create]
  foreach delay $port_delays {
    lassign $delay direction value rest clock edge pin port
    if {[dict exists $arrivals "$pin $clock $edge"]} {
      continue
    }
    sta::redirect_string_begin
    report_arrival -scene fast -digits 4 [get_pins $pin]
    set report [sta::redirect_string_end]
    set number {([0-9.-]+):([0-9.-]+)}
    set pattern [expr {$edge eq "" ? "\\($clock \\^\\) r $number" : "\\($clock v\\) r \\S+ f $number"}]
    if {![regexp $pattern $report -> early late]} {
      utl::error FLW 1221 "No arrival of $clock at reference pin $pin: $report"
    }
    dict set arrivals "$pin $clock $edge" [list $early $late]
  }
  return $arrivals
}

proc shift_port_delays {plain label} {
  global port_delays hold_dir
  set moved [reference_arrivals]
  set channel [open $hold_dir/port_shift_$label.txt w]
  puts $channel [format "%-56s %-6s %10s %10s %10s" "reference pin" clock "early f1" "early" "late"]
  dict for {key arrival} $plain {
    lassign $key pin clock
    lassign [dict get $moved $key] early late
    puts $channel [format "%-56s %-6s %10.2f %10.2f %10.2f" $pin $clock [lindex $arrival 0] $early $late]
  }
  close $channel

  set cleared [dict create]
  foreach delay $port_delays {
    lassign $delay direction value rest clock edge pin port
    set key "$direction $port $clock $edge"
    if {![dict exists $cleared $key]} {
      unset_${direction}_delay -min -clock [get_clocks $clock] {*}$edge [get_ports $port]
      dict set cleared $key 1
    }
  }
  foreach delay $port_delays {
    lassign $delay direction value rest clock edge pin port
    set base [lindex [dict get $plain "$pin $clock $edge"] 0]
    lassign [dict get $moved "$pin $clock $edge"] early late
    if {$direction eq "input"} {
      set value [expr {$value - ($early - $base)}]
    } else {
      set value [expr {$value + ($late - $base)}]
    }
    eval set_${direction}_delay $value $rest
  }
  puts "hold bound $label: [llength $port_delays] early port delays moved to the reference arrival at factor 1"
}

# ============================================================================
# Partition pin margins
# ============================================================================
# Each line of HOLD_PIN_MARGINS is PIN_PATTERN into|out_of MARGIN_PS. The
# margin goes onto the hold uncertainty of the capture clock pins: the
# timer reads uncertainty at clock pins, not at data pins. For "into" that
# is the partition's own clock pin, so every input of the partition takes
# the margin. For "out_of" it is the clock pin of each endpoint that a
# path from the pins reaches, and every other path to that endpoint takes
# it too. A pin's value replaces its clock's, so the clock's is added back.
proc capture_clock_pins {pin} {
  if {[get_property $pin is_port]} {
    utl::error FLW 1222 "Endpoint [get_full_name $pin] is a port, which has no clock pin to carry a margin."
  }
  set instance [get_property $pin instance]
  set clock_pins [get_pins -quiet -of_objects $instance -filter "is_register_clock"]
  if {$clock_pins eq ""} {
    set clock_pins [get_pins -quiet -of_objects $instance -filter "is_clock"]
  }
  if {$clock_pins eq ""} {
    utl::error FLW 1223 "Endpoint [get_full_name $pin] has no clock pin to carry a margin."
  }
  return $clock_pins
}

set clock_hold [dict create]
set channel [open $::env(HOLD_IN_SDC)]
foreach line [split [read $channel] \n] {
  if {![string match "set_clock_uncertainty*" $line]} {
    continue
  }
  if {[regexp {^set_clock_uncertainty -hold (-?[0-9.]+) (\S+)$} $line -> value clock]} {
    dict set clock_hold $clock $value
  } elseif {![regexp {^set_clock_uncertainty -setup -?[0-9.]+ \S+$} $line]} {
    utl::error FLW 1224 "Unparsed clock uncertainty in $::env(HOLD_IN_SDC): $line"
  }
}
close $channel

set pin_margin [dict create]
if {$pin_margins ne ""} {
  set channel [open $pin_margins]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 1] ni {into out_of}
        || ![string is double -strict [lindex $line 2]]} {
      utl::error FLW 1225 "$pin_margins:$number: unparsed line '$line'."
    }
    lassign $line pattern side value
    set pins [get_pins -quiet $pattern]
    if {$pins eq ""} {
      utl::error FLW 1226 "$pin_margins:$number: no pin matches $pattern."
    }
    if {$side eq "into"} {
      set ends $pins
    } else {
      set ends {}
      foreach path_end [find_timing_paths -through $pins -path_delay min -group_path_count 10000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend ends [get_property $path_end endpoint]
      }
      if {$ends eq ""} {
        utl::error FLW 1227 "$pin_margins:$number: no timed path starts at $pattern."
      }
    }
    foreach end $ends {
      foreach clock_pin [capture_clock_pins $end] {
        set name [get_full_name $clock_pin]
        if {![dict exists $pin_margin $name] || [dict get $pin_margin $name] < $value} {
          dict set pin_margin $name $value
        }
      }
    }
    puts "hold bound: $pattern $side $value ps, [llength $pins] pins, [llength $ends] endpoints"
  }
  close $channel

  set channel [open $hold_dir/pin_margins.txt w]
  puts $channel [format "%-60s %10s %12s" "clock pin" "margin" "uncertainty"]
  dict for {name value} $pin_margin {
    set pin [get_pins $name]
    set base 0
    foreach clock [get_property $pin clocks] {
      set clock_name [get_property $clock name]
      if {![dict exists $clock_hold $clock_name]} {
        utl::error FLW 1228 "Clock $clock_name at $name has no hold uncertainty in $::env(HOLD_IN_SDC)."
      }
      set base [expr {max($base, [dict get $clock_hold $clock_name])}]
    }
    set_clock_uncertainty -hold [expr {$base + $value}] $pin
    puts $channel [format "%-60s %10.2f %12.2f" $name $value [expr {$base + $value}]]
  }
  close $channel
  puts "hold bound: [dict size $pin_margin] clock pins take a pin margin"
}

# ============================================================================
# Reports
# ============================================================================
proc failing_ends {scene side} {
  set count 0
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    if {[get_property $path_end slack] < 0} {
      incr count
    }
  }
  return $count
}

proc report_slack {label} {
  global hold_dir
  set path $hold_dir/slack_$label.rpt
  set channel [open $path w]
  puts $channel [format "%-6s %-6s %-10s %10s %12s %8s" corner check parasitics worst total failing]
  foreach {scene side check parasitics} {fast min hold factors  slow max setup 1  slow min hold 1} {
    set worst [worst_slack -$side -scene $scene]
    set total [total_negative_slack -$side -scene $scene]
    set failing [failing_ends $scene $side]
    set line [format "%-6s %-6s %-10s %10.2f %12.2f %8d" $scene $check $parasitics $worst $total $failing]
    puts $channel $line
    puts "hold bound $label: $line"
    dict set ::slack $label $scene $check $worst
  }
  close $channel
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded >> $path
  report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded >> $path

  # Hold endpoints at the fast corner, for a comparison with the bound
  set channel [open $hold_dir/endpoints_$label.tsv w]
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 10000000 \
                      -endpoint_path_count 1] {
    puts $channel [format "%.4f\t%s\t%s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $channel
}

# ============================================================================
# Timing before repair
# ============================================================================
# Every coupling is kept. Under the default threshold the small ones go to
# ground, and the top's clock nets kept 92 fF of coupling against 193 fF in
# sign-off's parasitics, so that hold under the factors read 13 ps better
# than the bound at the median endpoint.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -coupling_threshold 0
write_spef $hold_dir/before.spef
read_parasitics $hold_dir/before.spef before
report_slack before

# ============================================================================
# Repair
# ============================================================================
# Repair times unchanged nets on the extracted parasitics. A net that it
# changes keeps its late values, with an estimate for the changed part, on
# both sides, and a new net is estimated from the placement. The early side
# of a changed net is then read high, which favours hold, so the figures
# that count are those after routing and a second extraction.
array set master_before {}
array set place_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set place_before([$inst getName]) [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin $margin -verbose
report_worst_slack -min
detailed_placement
check_placement

set added {}
set moved {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    lappend added $inst
  } elseif {$place_before($name) ne [$inst getLocation]} {
    lappend moved $inst
  } elseif {$master_before($name) eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set channel [open $hold_dir/cells_added.txt w]
puts $channel [format "%-40s %-28s %10s %10s" cell master x_um y_um]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $channel [format "%-40s %-28s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $channel
puts "hold bound: [llength $added] cells added, [llength $moved] moved, [dict size $touched] nets to route again"

# ============================================================================
# Routing
# ============================================================================
set report $hold_dir/route_drc.rpt
set start [clock seconds]
# HOLD_ROUTE_END_ITER, when given, stops the router early, to see the
# checks below fail.
set route_args {}
if {[info exists ::env(HOLD_ROUTE_END_ITER)] && $::env(HOLD_ROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(HOLD_ROUTE_END_ITER)
}
detailed_route -output_drc $report -verbose 1 {*}$route_args
set seconds [expr {[clock seconds] - $start}]

if {![file exists $report]} {
  utl::error FLW 1229 "The router wrote no violation report in $report."
}
set channel [open $report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "hold bound: $violations violations left, $open_nets nets without wires, detailed routing took $seconds s"
if {$violations > 0 || $open_nets > 0} {
  write_db $hold_dir/rejected.odb
  utl::error FLW 1230 "The repair left $violations violations ($report) and $open_nets nets without wires."
}

# ============================================================================
# Result
# ============================================================================
extract_parasitics -ext_model_file $::env(RCX_RULES) -coupling_threshold 0
write_spef $hold_dir/after.spef
read_parasitics $hold_dir/after.spef after
report_slack after

set hold_before  [dict get $::slack before fast hold]
set hold_after   [dict get $::slack after fast hold]
set setup_before [dict get $::slack before slow setup]
set setup_after  [dict get $::slack after slow setup]
set channel [open $hold_dir/summary.txt w]
puts $channel [format "%-36s %10s %10s" "" before after]
puts $channel [format "%-36s %10.2f %10.2f" "hold at fast under the factors (ps)" $hold_before $hold_after]
puts $channel [format "%-36s %10.2f %10.2f" "setup at slow at factor 1 (ps)" $setup_before $setup_after]
puts $channel [format "%-36s %10d" "cells added" [llength $added]]
puts $channel [format "%-36s %10d" "cells moved" [llength $moved]]
puts $channel [format "%-36s %10d" "nets routed again" [dict size $touched]]
close $channel

if {$setup_after < 0 && $setup_after < $setup_before} {
  write_db $hold_dir/rejected.odb
  utl::error FLW 1231 "Setup at the slow corner went from $setup_before to $setup_after ps."
}
if {$hold_after < 0} {
  write_db $hold_dir/rejected.odb
  utl::error FLW 1232 "Hold under the factors is $hold_after ps after the repair."
}
if {$hold_after < $margin} {
  utl::warn FLW 1233 "Hold under the factors is $hold_after ps, inside the extraction margin of $margin ps."
}
write_db $::env(HOLD_OUT_ODB)
puts "hold bound: wrote $::env(HOLD_OUT_ODB)"
