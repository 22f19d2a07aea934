# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched in placement order
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set level [$block getName]

# Chains of each level as scan port bit and clock domain
set plans {
  tue_bank {0 clk   1 clk   2 clk   3 clk}
  tue_norm {0 clk   1 clk   2 clk   3 clk}
  tue_top  {20 clk  21 clk  22 aclk}
}
if {![dict exists $plans $level]} {
  utl::error FLW 960 "No scan chain plan for $level."
}
set plan [dict get $plans $level]

# ============================================================================
# Netlist queries
# ============================================================================
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Clock port behind a flop's clock pin, through buffers, inverters and clock
# gates. An odd number of inverters marks the domain with a tilde, so that it
# matches no plan and stops the stitch.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        set inverted [expr {!$inverted}]
      }
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Removes a tie-off tree that has lost its last load
proc prune {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set net "NULL"
    if {[is_buffer $inst]} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } elseif {![is_tie $inst]} {
      return
    }
    odb::dbInst_destroy $inst
  }
}

# Net that feeds the first flop: the port net, or the output of the port's
# input buffer when the flow has put one there
proc chain_source {block bit} {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    utl::error FLW 961 "No port scan_in\[$bit\]."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$bit"]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

# Drives scan_out from the last flop of a chain. The RTL ties the port low,
# through buffers. The buffer at the port is kept and takes the chain, and
# the rest of the tie-off is removed.
proc chain_sink {block bit last_net} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  if {$port eq "NULL"} {
    utl::error FLW 962 "No port scan_out\[$bit\]."
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out_$bit"]
    $port connect $net
  }

  set driver [net_driver $net]
  set root $driver
  while {$root ne "" && [is_buffer [$root getInst]]} {
    set input [[lindex [signal_inputs [$root getInst]] 0] getNet]
    set root [expr {$input eq "NULL" ? "" : [net_driver $input]}]
  }
  if {$root ne "" && ![is_tie [$root getInst]]} {
    utl::error FLW 963 "scan_out\[$bit\] is driven by [[$root getInst] getName], not by a tie-off."
  }

  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set input [lindex [signal_inputs [$driver getInst]] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $last_net
    prune $block $old
    return
  }

  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$bit"]
  set core [$block getCoreArea]
  lassign [box_centre [$port getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm Y] connect $net
}

# Order along a serpentine: stripes parallel to the edge that holds the scan
# ports, taken from that edge inwards, each crossed in the other direction
# from the one before. The stripe height balances the steps along a stripe
# against those across it.
proc serpentine {points edge die} {
  set keyed {}
  foreach point $points {
    lassign $point item x y
    switch $edge {
      north { set along $x; set across [expr {[$die yMax] - $y}] }
      south { set along $x; set across [expr {$y - [$die yMin]}] }
      west  { set along $y; set across [expr {$x - [$die xMin]}] }
      east  { set along $y; set across [expr {[$die xMax] - $x}] }
    }
    lappend keyed [list $item $along $across]
  }

  set along_values  [lmap entry $keyed {lindex $entry 1}]
  set across_values [lmap entry $keyed {lindex $entry 2}]
  set length [expr {max(1.0, [tcl::mathfunc::max {*}$along_values] - [tcl::mathfunc::min {*}$along_values])}]
  set depth  [expr {max(1.0, [tcl::mathfunc::max {*}$across_values] - [tcl::mathfunc::min {*}$across_values])}]
  set first  [tcl::mathfunc::min {*}$across_values]
  set pitch  [expr {sqrt(3.0 * $length * $depth / [llength $keyed])}]
  set stripes [expr {max(1, int(round($depth / $pitch)))}]
  set band [expr {$depth / $stripes}]

  set sorted {}
  foreach entry $keyed {
    lassign $entry item along across
    set stripe [expr {min($stripes - 1, int(($across - $first) / $band))}]
    set key [expr {$stripe % 2 ? -$along : $along}]
    lappend sorted [list $item $stripe $key]
  }
  set sorted [lsort -real -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  return [lmap entry $sorted {lindex $entry 0}]
}

proc port_edge {port die} {
  lassign [box_centre [$port getBBox]] x y
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

# ============================================================================
# Scan flops by clock domain
# ============================================================================
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 964 "[$inst getName] is stitched already."
  }
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    utl::error FLW 965 "The clock of [$inst getName] leads to no clock port."
  }
  lassign [box_centre [$inst getBBox]] x y
  dict lappend flops $domain [list $inst $x $y]
}

set planned [dict create]
foreach {bit domain} $plan {
  dict lappend planned $domain $bit
}
foreach domain [dict keys $flops] {
  if {![dict exists $planned $domain]} {
    utl::error FLW 966 "[llength [dict get $flops $domain]] scan flops of $level are clocked by $domain, which has no chain."
  }
}

# ============================================================================
# Stitching
# ============================================================================
set die [$block getDieArea]
set summary {}
dict for {domain bits} $planned {
  if {![dict exists $flops $domain]} {
    utl::error FLW 967 "Chains are planned on $domain, which clocks no scan flop of $level."
  }
  set members [dict get $flops $domain]
  set count [llength $bits]
  if {[llength $members] < $count} {
    utl::error FLW 968 "$domain has [llength $members] scan flops for $count chains."
  }

  set first_port [$block findBTerm "scan_in\[[lindex $bits 0]\]"]
  if {$first_port eq "NULL"} {
    utl::error FLW 961 "No port scan_in\[[lindex $bits 0]\]."
  }
  set order [serpentine $members [port_edge $first_port $die] $die]

  # Lengths differ by one at most
  set base  [expr {[llength $order] / $count}]
  set extra [expr {[llength $order] % $count}]
  set start 0
  foreach bit $bits index [lsearch -all $bits *] {
    set size [expr {$base + ($index < $extra ? 1 : 0)}]
    set chain [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size

    # The chain runs from the end nearer to its scan_in pin.
    set port [$block findBTerm "scan_in\[$bit\]"]
    lassign [box_centre [$port getBBox]] port_x port_y
    lassign [box_centre [[lindex $chain 0] getBBox]] head_x head_y
    lassign [box_centre [[lindex $chain end] getBBox]] tail_x tail_y
    if {abs($tail_x - $port_x) + abs($tail_y - $port_y) <
        abs($head_x - $port_x) + abs($head_y - $port_y)} {
      set chain [lreverse $chain]
    }

    set net [chain_source $block $bit]
    set link 0
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_${bit}_$link"]
        $output connect $net
      }
      incr link
    }
    chain_sink $block $bit $net

    lappend summary [list $bit $domain $size \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

# ============================================================================
# Chain list
# ============================================================================
if {![info exists ::env(LEVEL_BUILD_DIR)]} {
  utl::error FLW 969 "LEVEL_BUILD_DIR is not set, so the chain list has no place."
}
file mkdir $::env(LEVEL_BUILD_DIR)/scan
set path $::env(LEVEL_BUILD_DIR)/scan/chains.txt
set channel [open $path w]
puts $channel "# chains.txt : scan chains of $level, written by scan_stitch.tcl"
puts $channel "level $level"
puts $channel [format "#%-5s %-4s %-6s %7s  %s" "" bit domain length "first last"]
foreach entry [lsort -integer -index 0 $summary] {
  lassign $entry bit domain size first last
  puts $channel [format "%-6s %-4s %-6s %7d  %s %s" chain $bit $domain $size $first $last]
  puts [format "scan stitch: chain %2d on %-4s %5d flops" $bit $domain $size]
}
close $channel
puts "scan stitch: chain list in $path"

# The port buffers came after the power connections were made
global_connect
