# ----------------------------------------------------------------------------
# bound.tcl : one timing session of the crosstalk bound
# ----------------------------------------------------------------------------

proc fail {message} {
  puts "FAIL crosstalk_session: $message"
  exit 1
}

foreach name {LEVEL LIBS NETLISTS SPEFS SDC MODE CHECK CLK_PERIOD LATE_FACTOR EARLY_FACTOR CRPR SLACK_LIMIT OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set out $::env(OUT)
file mkdir $out
set side [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]

# == Design ==================================================================

foreach lib $::env(LIBS) {
  if {![file isfile $lib]} {
    fail "$lib does not exist"
  }
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  if {![file isfile $netlist]} {
    fail "$netlist does not exist"
  }
  read_verilog $netlist
}
link_design $::env(LEVEL)

# == Parasitics ==============================================================

# Late paths read the maximum and early paths the minimum. The coupling
# capacitances are kept in every read: without that option the reader folds
# them to ground and the factor acts as 1 above 0. A read with -min or -max
# replaces the one before it, so each side is a named set of every file, and
# one scene takes the two sets.
foreach entry $::env(SPEFS) {
  lassign [split $entry =] path spef
  if {![file isfile $spef]} {
    fail "$spef does not exist"
  }
  set scope [expr {$path eq "" ? {} : [list -path $path]}]
  read_spef -name late  {*}$scope -keep_capacitive_coupling -coupling_reduction_factor $::env(LATE_FACTOR) $spef
  read_spef -name early {*}$scope -keep_capacitive_coupling -coupling_reduction_factor $::env(EARLY_FACTOR) $spef
}
set mode_name [lindex [concat [get_modes] default] 0]
define_scene bound -mode $mode_name -liberty $::env(LIBS) -spef_min early -spef_max late

# Wire capacitance of one coupled net of every read, for the factor test
set channel [open $out/test_nets.tsv w]
foreach entry [expr {[info exists ::env(TEST_NETS)] ? $::env(TEST_NETS) : ""}] {
  set net [get_nets -quiet $entry]
  if {$net eq ""} {
    fail "test net $entry is not in the design"
  }
  sta::redirect_string_begin
  report_net -digits 5 $entry
  set report [sta::redirect_string_end]
  set number {[0-9.]+(?:e[-+]?[0-9]+)?}
  if {![regexp "Wire capacitance: ($number)(?:-($number))?" $report -> low high]} {
    fail "no wire capacitance reported for $entry"
  }
  if {$high eq ""} {
    set high $low
  }
  puts $channel "$entry\t$low\t$high"
}
close $channel

# == Constraints =============================================================

set ::SIGNOFF_MODE $::env(MODE)
set ::CLK_PERIOD $::env(CLK_PERIOD)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $out/effective.sdc

# Setup drops the credit here and takes its factor-1 value afterwards.
sta::set_crpr_enabled $::env(CRPR)

# Leaf loads on the net of a driver, across the hierarchy
proc connected_loads {pin} {
  set loads {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_leaf] && [$other is_load]} {
      lappend loads $other
    }
  }
  $iterator finish
  return $loads
}

# A run that reports pairs only skips the tables below.
set tables [expr {![info exists ::env(PAIRS)] || $::env(PAIRS) eq ""}]

# == Clock network ===========================================================

# Every pin from the clock sources down to the register and macro clock
# pins, with the pin before it and its rise arrival on both sides. An
# inverter flips the edge, so its fall arrival stands in below it.
set channel [open [expr {$tables ? "$out/clock.tsv" : "/dev/null"}] w]
set queue {}
foreach clock [expr {$tables ? [all_clocks] : {}}] {
  foreach source [get_property $clock sources] {
    lappend queue [list $source "" 0]
  }
}
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item pin parent inverted
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set edge [expr {$inverted ? "fall" : "rise"}]
  set late  [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  set instance [expr {[$pin is_top_level_port] ? "" : [$pin instance]}]
  set kind node
  if {$instance ne "" && [get_property $pin direction] eq "input"} {
    set cell [$instance liberty_cell]
    if {$cell ne "NULL" && $cell ne "" && ([$cell is_buffer] || [$cell is_inverter] || [string match ICG* [$cell name]])} {
      set flip [expr {[$cell is_inverter] ? !$inverted : $inverted}]
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        lappend queue [list $output $name $flip]
      }
    } else {
      set kind sink
    }
  } else {
    foreach load [connected_loads $pin] {
      lappend queue [list $load $name $inverted]
    }
  }
  set driven ""
  if {$kind eq "node" && [$pin is_top_level_port]} {
    set driven [get_full_name [get_nets -quiet $name]]
  } elseif {$kind eq "node" && [get_property $pin direction] eq "output"} {
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} {
      set driven [get_full_name $net]
    }
  }
  puts $channel "$name\t$parent\t$kind\t$late\t$early\t$driven"
}
close $channel

# == Endpoints ===============================================================

# The worst path of every endpoint below SLACK_LIMIT ps. A path from an input
# port names the port; the reference register comes from the constraints.
set channel [open [expr {$tables ? "$out/endpoints.tsv" : "/dev/null"}] w]
set count 0
foreach path_end [expr {!$tables ? {} : [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                    -slack_max $::env(SLACK_LIMIT)]}] {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set start_clock_pin ""
  if {![$start is_top_level_port]} {
    set start_instance [$start instance]
    set clock_pins [get_pins -quiet -of_objects $start_instance -filter "is_register_clock"]
    if {$clock_pins eq ""} {
      set clock_pins [get_pins -quiet -of_objects $start_instance -filter "is_clock"]
    }
    set start_clock_pin [expr {$clock_pins eq "" ? "" : [get_full_name [lindex $clock_pins 0]]}]
  }
  # The endpoint_clock_pin property crashes the timer on some path ends, so
  # the pin is taken from the capture clock path.
  set capture_path [$path_end target_clk_path]
  set end_clock_pin ""
  if {$capture_path ne "NULL" && $capture_path ne ""} {
    set end_clock_pin [get_full_name [$capture_path pin]]
  }
  set kind check
  if {[$path_end is_path_delay]} {
    set kind path_delay
  } elseif {[$path_end is_output_delay]} {
    set kind output
  } elseif {[$path_end is_gated_clock]} {
    set kind gated
  }
  puts $channel [format "%.4f\t%s\t%s\t%s\t%s\t%s" [get_property $path_end slack] \
    [get_full_name $start] $start_clock_pin [get_full_name $end] $end_clock_pin $kind]
  incr count
}
close $channel

set channel [open $out/summary.tsv w]
puts $channel "worst\t[worst_slack -$side]"
puts $channel "total\t[total_negative_slack -$side]"
puts $channel "endpoints\t$count"
close $channel

# == Paths of the worst endpoints ============================================

# Each pair is reported in full, so that the loss can be split by stage.
if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
  set channel [open $::env(PAIRS)]
  set pairs [split [string trim [read $channel]] \n]
  close $channel
  set report [open $out/paths.txt w]
  foreach pair $pairs {
    lassign [split $pair \t] start end
    set from [get_pins -quiet $start]
    if {$from eq ""} {
      set from [get_ports -quiet $start]
    }
    set to [get_pins -quiet $end]
    if {$to eq ""} {
      set to [get_ports -quiet $end]
    }
    if {$from eq "" || $to eq ""} {
      fail "no pin or port for the pair $start to $end"
    }
    puts $report "#pair\t$start\t$end"
    sta::redirect_string_begin
    report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -digits 4
    puts $report [sta::redirect_string_end]
    puts $report "#nets"
    sta::redirect_string_begin
    report_checks -path_delay $side -from $from -to $to -format json
    puts $report [sta::redirect_string_end]
  }
  close $report
}

# == Clock and bus nets ======================================================

# The clock nets by tree level and, at a top, the nets of the bin bus and
# the tap return, for their coupling share
if {[info exists ::env(BUS_PINS)] && $::env(BUS_PINS) ne ""} {
  set channel [open $out/bus_nets.tsv w]
  foreach {bus pattern} $::env(BUS_PINS) {
    foreach pin [get_pins -quiet $pattern] {
      # Walk back and forth through repeaters, so that the whole wire counts
      set todo [list $pin]
      set done [dict create]
      while {[llength $todo] > 0} {
        set todo [lassign $todo current]
        set net [get_nets -quiet -of_objects $current]
        if {$net eq "" || [dict exists $done [get_full_name $net]]} {
          continue
        }
        dict set done [get_full_name $net] 1
        puts $channel "$bus\t[get_full_name $net]"
        set iterator [$current connected_pin_iterator]
        set others {}
        while {[$iterator has_next]} {
          set other [$iterator next]
          if {[$other is_leaf] && ![$other is_top_level_port]} {
            lappend others $other
          }
        }
        $iterator finish
        foreach other $others {
          set cell [[$other instance] liberty_cell]
          if {$cell eq "NULL" || $cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
            continue
          }
          foreach next [get_pins -of_objects [$other instance]] {
            if {[get_full_name $next] ne [get_full_name $other]} {
              lappend todo $next
            }
          }
        }
      }
    }
  }
  close $channel
}

puts "crosstalk_session: done"
exit 0
