# ----------------------------------------------------------------------------
# cts_post.tcl : register files onto the tree, repair after it
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/stage_report.tcl

set block [ord::get_db_block]

# ============================================================================
# Clock tree queries
# ============================================================================
proc is_tree_cell {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Tree cells whose output net clocks registers with the clock's own polarity,
# found from the port through buffers and inverters. Clock gates end the
# search, so that a register file never lands behind one.
proc register_leaves {port_net} {
  set leaves {}
  set queue [list [list $port_net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set output [driven_net $inst]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$inverted ^ [is_inverter $inst]}]]
        }
      } elseif {[is_register $inst]} {
        incr registers
      }
    }
    set driver [net_driver_inst $net]
    if {$registers > 0 && !$inverted && $driver ne "NULL" && [is_tree_cell $driver]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Register file clocks
# ============================================================================
# Each register file clock pin gets a copy of the nearest leaf driver of the
# register tree, fed from that driver's input, so that it is clocked at the
# depth of the flops around it. A register file clock pin (25 fF) loads a
# driver more than a leaf of 30 flops does, so each pin gets a copy of its
# own. The copy stands at the pin and is legalized below.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set leaves {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend leaves {*}[register_leaves [$bterm getNet]]
  }
}

set index 0
foreach entry $::register_file_clocks {
  lassign $entry name pins
  set sram [$block findInst $name]
  if {[llength $leaves] == 0} {
    utl::error FLW 971 "No leaf of a register tree to clock $name from."
  }

  foreach pin $pins {
    set iterm [$sram findITerm $pin]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
      lassign [inst_centre $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }

    set master [$nearest getMaster]
    set buffer [odb::dbInst_create $block $master "register_file_clock_buffer_$index"]
    set net [odb::dbNet_create $block "register_file_clock_$index"]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach buffer_pin [$buffer getITerms] {
      if {[$buffer_pin isInputSignal]} {
        $buffer_pin connect [input_net $nearest]
      } elseif {[$buffer_pin isOutputSignal]} {
        $buffer_pin connect $net
      }
    }
    $iterm connect $net
    puts [format "register file clocks: %s/%s from a copy of %s (%s), %.1f um away" \
      $name $pin [$nearest getName] [$master getName] \
      [expr {$best / double([$block getDbUnitsPerMicron])}]]
    incr index
  }
}
global_connect

# ============================================================================
# Clock root delay
# ============================================================================
# Each CLOCK:CELL:COUNT of CLOCK_ROOT_DELAY puts COUNT cells in series after
# the clock's port, so that the mean arrival at the top's registers meets the
# chip's tree, which was balanced on release 1.3's top.
if {[info exists ::env(CLOCK_ROOT_DELAY)]} {
  foreach entry $::env(CLOCK_ROOT_DELAY) {
    lassign [split $entry :] port master count
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 972 "Clock root delay: no net on port $port."
    }
    set pin_box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    for {set index 0} {$index < $count} {incr index} {
      set cell [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $master -location [list $x $y] \
                  -buffer_name clock_root_${port}_$index -net_name clock_root_${port}_$index]
      foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
          [$iterm getNet] setSigType CLOCK
        }
      }
    }
    [$bterm getNet] setSigType CLOCK
    puts "clock root delay: $count $master after port $port"
  }
}

# ============================================================================
# Clock spacing rule
# ============================================================================
# A grade entry with a clock rule gives every clock net a spacing of that many
# times the minimum, the leaves and the register file clocks included, so that
# less of each clock wire's capacitance couples to the signals beside it.
if {[info exists ::env(CLOCK_RULE)] && $::env(CLOCK_RULE) ne ""} {
  create_ndr -name clock_spacing -spacing "*$::env(CLOCK_RULE)"
  assign_ndr -ndr clock_spacing -all_clocks

  set ruled 0
  set clock_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_nets
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr ruled
    }
  }
  puts "clock spacing rule: $ruled of $clock_nets clock nets at $::env(CLOCK_RULE) times the minimum spacing"
}

# ============================================================================
# Repair against the built tree
# ============================================================================
# The port budgets count from the registers' mean clock arrival, which the
# constraints can measure only now.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
