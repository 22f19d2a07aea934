# ----------------------------------------------------------------------------
# patch.tcl : functional patch of the routed base
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DIR ECO_BASE_RESULTS ECO_PATCH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "$name is not set."
  }
}
set eco_dir $::env(ECO_DIR)

set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(ECO_BASE_RESULTS)
load_design 6_final.odb 6_final.sdc
set ::env(RESULTS_DIR) $results

source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "No instance $name in the base."
  }
  return $inst
}

# Net of an existing pin; an output left open in the base gets a net.
proc pin_net {block inst_name pin} {
  set iterm [[find_instance $block $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 972 "$inst_name has no pin $pin."
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_net_[regsub -all {[^A-Za-z0-9_]} $inst_name _]_$pin"]
    $iterm connect $net
  }
  return $net
}

set tie_count 0
proc reference_net {block db reference} {
  global tie_count
  set kind [lindex $reference 0]
  switch $kind {
    net {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        utl::error FLW 973 "No new net [lindex $reference 1]."
      }
      return $net
    }
    pin {
      return [pin_net $block [lindex $reference 1] [lindex $reference 2]]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 974 "No net on port [lindex $reference 1]."
      }
      return [$bterm getNet]
    }
    const {
      set value [lindex $reference 1]
      set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master "eco_tie_$tie_count"]
      set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      incr tie_count
      return $net
    }
    default {
      utl::error FLW 975 "Unknown reference $reference."
    }
  }
}

# ============================================================================
# New cells and nets
# ============================================================================
foreach name $eco_nets {
  odb::dbNet_create $block $name
}

set added {}
foreach entry $eco_instances {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 976 "No master $master_name."
  }
  set stored [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $stored] ne "NULL"} {
    utl::error FLW 977 "$name exists in the base already."
  }
  odb::dbInst_create $block $master $stored
  lappend added $stored
}

foreach entry $eco_connections {
  lassign $entry name pin
  set inst [find_instance $block $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 972 "$name has no pin $pin."
  }
  $iterm connect [reference_net $block $db [lrange $entry 2 end]]
}

# ============================================================================
# Changed compare points
# ============================================================================
set touched {}
foreach entry $eco_reconnections {
  lassign $entry name pin
  set iterm [[find_instance $block $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
  }
  $iterm disconnect
  if {[lindex $entry 2] ne "open"} {
    $iterm connect [reference_net $block $db [lrange $entry 2 end]]
  }
}

# ============================================================================
# Replaced cones
# ============================================================================
set emptied {}
foreach name $eco_remove {
  set inst [find_instance $block $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend emptied $net
    }
  }
  odb::dbInst_destroy $inst
}

# Nets that only the removed cells used
set removed_nets 0
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  } else {
    lappend touched [$net getName]
  }
}

# Every net must still have one driver.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
  if {$drivers != 1 && $loads > 0} {
    utl::error FLW 978 "Net [$net getName] has $drivers drivers after the patch."
  }
}

# ============================================================================
# Target places
# ============================================================================
# A new cell goes to the centre of the cells it connects to, or of the pin
# where it meets a partition, taken over a few rounds so that cells that see
# only new cells follow the others.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set target {}
set new_insts [lmap name $added {$block findInst $name}]
for {set index 0} {$index < $tie_count} {incr index} {
  lappend new_insts [$block findInst eco_tie_$index]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[info exists target($name)]} {
          lassign $target($name) x y
        } elseif {[$neighbour isPlaced] && [[$neighbour getMaster] isBlock]} {
          lassign [centre_of $other] x y
        } elseif {[$neighbour isPlaced]} {
          lassign [centre_of $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set target([$inst getName]) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  if {![info exists target([$inst getName])]} {
    utl::error FLW 979 "[$inst getName] connects to no placed cell."
  }
}

# ============================================================================
# Scan chains and clock of the new registers
# ============================================================================
proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Loads reached from a net through buffers and inverters: scan inputs and
# the scan output port
proc chain_next {net bit} {
  set found {}
  set nets [list $net]
  for {set depth 0} {[llength $nets] > 0 && $depth < 16} {incr depth} {
    set following {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$bit\]"} {
          lappend found [list end $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
          lappend found [list flop $iterm]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set nets $following
  }
  if {[llength $found] != 1} {
    utl::error FLW 980 "Chain $bit forks or stops at net [$net getName] ([llength $found] ends found)."
  }
  return [lindex $found 0]
}

proc trace_chain {block bit} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 981 "No net on scan_in\[$bit\]."
  }
  set flops {}
  set step [chain_next [$port getNet] $bit]
  while {[lindex $step 0] eq "flop"} {
    set flop [[lindex $step 1] getInst]
    lappend flops [list $flop [lindex $step 1]]
    if {[llength $flops] > 100000} {
      utl::error FLW 982 "Chain $bit does not end."
    }
    set step [chain_next [[$flop findITerm QN] getNet] $bit]
  }
  return $flops
}

set chain_bits {20 21}
array set chains {}
foreach bit $chain_bits {
  set chains($bit) [trace_chain $block $bit]
}

set stitched {}
foreach name $eco_registers {
  set register [$block findInst $name]
  lassign $target([$register getName]) x y

  # The nearest flop of either clk chain takes the register after it. The
  # chains then differ by a few flops, well within the balance that test
  # time allows.
  set best ""
  foreach candidate $chain_bits {
    set candidates $chains($candidate)
    for {set index 0} {$index < [llength $candidates] - 1} {incr index} {
      lassign [centre_of [lindex $candidates $index 0]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $nearest} {
        set best $index
        set bit $candidate
        set nearest $distance
      }
    }
  }
  set members $chains($bit)
  set flop [lindex $members $best 0]
  set successor [lindex $members [expr {$best + 1}] 1]

  [$register findITerm CLK] connect [[$flop findITerm CLK] getNet]
  [$register findITerm SE] connect [[$flop findITerm SE] getNet]
  set link [$successor getNet]
  $successor disconnect
  [$register findITerm SI] connect $link
  set output [[$register findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_scan_[llength $stitched]"]
    [$register findITerm QN] connect $output
  }
  $successor connect $output

  set chains($bit) [linsert $members [expr {$best + 1}] [list $register [$register findITerm SI]]]
  lappend stitched [list $name $bit [$flop getName] [expr {$nearest / 1000.0}]]
  puts [format "eco scan: %s on chain %d after %s, %.1f um away" $name $bit [$flop getName] [expr {$nearest / 1000.0}]]
}

# Nets whose wires the router must draw again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched [$net getName]
    }
  }
}
set channel [open $eco_dir/nets_touched.txt w]
puts $channel "# nets_touched.txt : nets that the patch changed, written by patch.tcl"
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel

# Target places for the placement stage
set channel [open $eco_dir/targets.txt w]
puts $channel "# targets.txt : target places of the new cells in DBU, written by patch.tcl"
foreach inst $new_insts {
  puts $channel "[$inst getName] $target([$inst getName])"
}
close $channel

set channel [open $eco_dir/cells_patch.txt w]
puts $channel "# cells_patch.txt : cells of the functional patch, written by patch.tcl"
foreach name $added {
  puts $channel $name
}
for {set index 0} {$index < $tie_count} {incr index} {
  puts $channel "eco_tie_$index"
}
close $channel

puts "eco patch: [llength $eco_remove] cells removed, [llength $added] cells and $tie_count tie cells added,\
  [llength $eco_reconnections] pins reconnected, $removed_nets nets removed"

write_db $eco_dir/1_patch.odb
write_verilog $eco_dir/1_patch.v
