# ----------------------------------------------------------------------------
# floorplan.tcl : placed level against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_util.tcl]
source [file join [file dirname [info script]] .. spare_flops.tcl]

set check floorplan

# ============================================================================
# Targets
# ============================================================================
set utilization_target 0.53
set utilization_margin 0.03
set channel_limit      12.0
set balance_limit      0.10

set max_layers {tue_bank M6 tue_norm M6 tue_top M7}

# Chains as scan port bit and clock domain
set chain_plans {
  tue_bank {0 clk  1 clk  2 clk  3 clk}
  tue_norm {0 clk  1 clk  2 clk  3 clk}
  tue_top  {20 clk  21 clk  22 aclk}
}

# Port groups and their edges: base name, first and last bit (-1 for all)
set pin_sides {
  tue_bank {
    fwd_in    -1 -1  east
    ret_out   -1 -1  east
    pass_out  -1 -1  east
    fwd_out   -1 -1  west
    pass_in   -1 -1  west
    clk       -1 -1  north
    rst       -1 -1  north
    scan_en   -1 -1  north
    scan_mode -1 -1  north
    scan_in   -1 -1  north
    scan_out  -1 -1  north
  }
  tue_norm {
    in_valid  -1 -1  south
    in_k      -1 -1  south
    in_x      -1 -1  south
    in_err    -1 -1  south
    in_mu     -1 -1  south
    in_tag    -1 -1  south
    out_x      0 63  west
    out_err    0 63  west
    out_x     64 127 east
    out_err   64 127 east
  }
  tue_top {
    cap_*     -1 -1  south
    tap_*     -1 -1  north
    clk       -1 -1  north
    s_axi_*   -1 -1  west
    aclk      -1 -1  west
    aresetn   -1 -1  west
    rst_n     -1 -1  west
    scan_en   -1 -1  west
    scan_mode -1 -1  west
    scan_in   -1 -1  west
    scan_out  -1 -1  west
  }
}

# Pins on the outer edge of a bank and the pins of the next bank out that
# they meet: fwd_out feeds that bank's fwd_in, and pass_in takes its ret_out.
set facing_pairs {
  tue_bank {fwd_out fwd_in  pass_in ret_out}
}

set partition_orients {u_bank0 R0 u_bank1 R0 u_bank2 MY u_bank3 MY}

# ============================================================================
# Inputs
# ============================================================================
set block    [load_design $check]
set settings [read_settings $check [require_env $check FLOW_SETTINGS]]
set level    [require_setting $check $settings DESIGN_NAME]
if {$level ne [$block getName]} {
  give_up $check "the settings are for $level, the design is [$block getName]"
}
if {![dict exists $chain_plans $level]} {
  give_up $check "no targets for level $level"
}
set partition [expr {$level ne "tue_top"}]

set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# The core comes from the settings, because the rows cut around the register
# files no longer outline it.
set core_area [require_setting $check $settings CORE_AREA]
if {[llength $core_area] != 4 || ![string is double -strict [lindex $core_area 0]]} {
  give_up $check "CORE_AREA is not four numbers: $core_area"
}
set unit [$block getDbUnitsPerMicron]
set core_box [lmap value $core_area {expr {round($value * $unit)}}]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc standard_cell {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst isPlaced]}]
}

# ============================================================================
# Utilization
# ============================================================================
# The band holds at placement. A final database holds fill, clock tree and
# repair cells, so there the band is judged on the placed figure from
# PLACED_UTILIZATION plus the area of the spare cells named in SPARE_LIST,
# which the spare stage adds after routing. The final figure without fill is
# printed beside it for information.
proc percent {area core} {
  return [format "%.1f%%" [expr {100.0 * $area / $core}]]
}

# Placed area as utilization.tcl writes it, in um2
proc read_placed_area {check path level core} {
  set figures [dict create]
  set channel [open [require_file $check $path] r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {[regexp {^level\s+(\S+)\s*$} $line -> name]} {
      dict set figures level $name
    } elseif {[regexp {^(core|cells|macros)_um2\s+([0-9]+(\.[0-9]+)?)\s*$} $line -> name value]} {
      dict set figures $name $value
    } else {
      close $channel
      give_up $check "$path:$number is not a placed area: $line"
    }
  }
  close $channel
  foreach name {level core cells macros} {
    if {![dict exists $figures $name]} {
      give_up $check "$path gives no $name"
    }
  }
  if {[dict get $figures level] ne $level} {
    give_up $check "$path is the placed area of [dict get $figures level], not $level"
  }
  if {abs([dict get $figures core] - $core) > 0.01} {
    give_up $check "$path has a core of [dict get $figures core] um2, CORE_AREA gives $core um2"
  }
  return $figures
}

# Spare cells by instance name, and their area in um2
proc spare_area {check block path} {
  set names {}
  set channel [open [require_file $check $path] r]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^(spare_[0-9]+_[a-z]+[0-9]+)\s*$} $line -> name]} {
      close $channel
      give_up $check "$path:$number is not a spare cell name: $line"
    }
    lappend names $name
  }
  close $channel
  set unit [$block getDbUnitsPerMicron]
  set area 0.0
  set missing {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  }
  set found [expr {[llength $names] - [llength $missing]}]
  if {$found == 0} {
    give_up $check "no spare cell of $path is in [$block getName]"
  }
  if {[llength $missing] > 0} {
    give_up $check "[llength $missing] spare cells of $path are not in [$block getName], first [lindex $missing 0]"
  }
  return [list $found $area]
}

lassign $core_box cx0 cy0 cx1 cy1
set core [expr {double($cx1 - $cx0) * ($cy1 - $cy0) / $unit / $unit}]
set areas [cell_areas $block]
set cell_area  [expr {[dict get $areas cells] / $unit / $unit}]
set macro_area [expr {[dict get $areas macros] / $unit / $unit}]
set final [expr {[info exists ::env(PLACED_UTILIZATION)] && $::env(PLACED_UTILIZATION) ne ""}]
set band [format "target %.0f%% +- %.0f" [expr {100.0 * $utilization_target}] [expr {100.0 * $utilization_margin}]]

if {$final} {
  set placed [read_placed_area $check $::env(PLACED_UTILIZATION) $level $core]
  lassign [spare_area $check $block [require_env $check SPARE_LIST]] spare_count spare_um2
  set placed_um2 [expr {[dict get $placed cells] + [dict get $placed macros]}]
  set utilization [expr {($placed_um2 + $spare_um2) / $core}]
  set figure [format "placed %s plus %d spare cells of %.1f um2 gives %s (placed cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [percent $placed_um2 $core] $spare_count $spare_um2 [percent [expr {$placed_um2 + $spare_um2}] $core] \
    [dict get $placed cells] [dict get $placed macros] $core]
  puts [format "floorplan: final utilization without fill %s (cells %.1f um2, macros %.1f um2, fill %.1f um2 left out), not judged" \
    [percent [expr {$cell_area + $macro_area}] $core] $cell_area $macro_area [expr {[dict get $areas fill] / $unit / $unit}]]
} else {
  if {$partition && [dict get $areas fill] > 0} {
    give_up $check "$level holds fill cells, so its utilization needs PLACED_UTILIZATION and SPARE_LIST"
  }
  set utilization [expr {($cell_area + $macro_area) / $core}]
  set figure [format "%s (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [percent [expr {$cell_area + $macro_area}] $core] $cell_area $macro_area $core]
}

# The top has no band, so its figures are printed only.
if {!$partition && $final} {
  puts "floorplan: utilization $figure, not judged at the top"
}

if {$partition} {
  if {abs($utilization - $utilization_target) > $utilization_margin + 1e-9} {
    rule_fail utilization "$figure, $band"
  } else {
    rule_pass utilization "$figure, $band"
  }

  foreach row [$block getRows] {
    lassign [box_list [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < $cx0 || $ry0 < $cy0 || $rx1 > $cx1 || $ry1 > $cy1} {
      rule_fail utilization "row [$row getName] reaches outside CORE_AREA"
      break
    }
  }
}

# ============================================================================
# Register file keep-outs
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {$partition} {
  set halo_x [require_setting $check $settings MACRO_ROWS_HALO_X]
  set halo_y [require_setting $check $settings MACRO_ROWS_HALO_Y]
  if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
    give_up $check "the macro halo is not a number: $halo_x $halo_y"
  }
  if {[llength $macros] == 0} {
    give_up $check "$level holds no register file"
  }
  if {$halo_x <= 0 || $halo_y <= 0} {
    rule_fail keepout "no halo around the register files ($halo_x x $halo_y um)"
  } else {
    set grow_x [expr {round($halo_x * $unit)}]
    set grow_y [expr {round($halo_y * $unit)}]
    set intruders {}
    foreach macro $macros {
      lassign [box_list [$macro getBBox]] x0 y0 x1 y1
      set keepout [list [expr {$x0 - $grow_x}] [expr {$y0 - $grow_y}] \
                        [expr {$x1 + $grow_x}] [expr {$y1 + $grow_y}]]
      foreach row [$block getRows] {
        if {[overlap [box_list [$row getBBox]] $keepout]} {
          lappend intruders "row [$row getName] near [$macro getName]"
        }
      }
      foreach inst [$block getInsts] {
        if {[standard_cell $inst] && [overlap [box_list [$inst getBBox]] $keepout]} {
          lappend intruders "[$inst getName] near [$macro getName]"
        }
      }
    }
    if {[llength $intruders] > 0} {
      rule_fail keepout "[llength $intruders] rows or cells inside a halo of $halo_x x $halo_y um, first [lindex $intruders 0]"
    } else {
      rule_pass keepout "[llength $macros] register files clear within $halo_x x $halo_y um"
    }
  }
}

# ============================================================================
# Pin sides
# ============================================================================
proc pin_edge {bterm die_box} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return ""
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {$box eq ""} {
    return ""
  }
  lassign $die_box dx0 dy0 dx1 dy1
  if {[$box xMin] <= $dx0} { return west }
  if {[$box xMax] >= $dx1} { return east }
  if {[$box yMin] <= $dy0} { return south }
  if {[$box yMax] >= $dy1} { return north }
  return ""
}

proc split_name {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}

set wrong {}
set matched [dict create]
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [split_name $name] base bit
  set edge [pin_edge $bterm $die_box]
  if {$edge eq ""} {
    lappend wrong "$name is not on the die edge"
    continue
  }
  foreach {pattern first last target} [dict get $pin_sides $level] {
    if {![string match $pattern $base]} {
      continue
    }
    if {$first >= 0 && ($bit < $first || $bit > $last)} {
      continue
    }
    dict incr matched "$pattern $first"
    incr checked
    if {$edge ne $target} {
      lappend wrong "$name on the $edge edge, not $target"
    }
  }
}
foreach {pattern first last target} [dict get $pin_sides $level] {
  if {![dict exists $matched "$pattern $first"]} {
    lappend wrong "no port matches $pattern"
  }
}
if {[llength $wrong] > 0} {
  rule_fail pin_side "[llength $wrong] ports misplaced, first [lindex $wrong 0]"
} else {
  rule_pass pin_side "$checked ports on their edges"
}

# ============================================================================
# Facing pins
# ============================================================================
proc pin_place {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
}

if {[dict exists $facing_pairs $level]} {
  set wrong {}
  set pairs 0
  foreach {outer inner} [dict get $facing_pairs $level] {
    set count 0
    foreach bterm [$block getBTerms] {
      lassign [split_name [$bterm getName]] base bit
      if {$base ne $outer} {
        continue
      }
      incr count
      set partner [$block findBTerm "$inner\[$bit\]"]
      if {$partner eq "NULL"} {
        lappend wrong "$outer\[$bit\] has no $inner\[$bit\]"
        continue
      }
      if {[llength [$bterm getBPins]] == 0 || [llength [$partner getBPins]] == 0} {
        lappend wrong "$outer\[$bit\] or $inner\[$bit\] is not placed"
        continue
      }
      lassign [pin_place $bterm]  outer_y outer_layer
      lassign [pin_place $partner] inner_y inner_layer
      if {$outer_y != $inner_y || $outer_layer ne $inner_layer} {
        lappend wrong [format "%s\[%d\] at %.3f um on %s, %s\[%d\] at %.3f um on %s" \
          $outer $bit [microns $block $outer_y] $outer_layer \
          $inner $bit [microns $block $inner_y] $inner_layer]
      }
      incr pairs
    }
    if {$count == 0} {
      lappend wrong "no port $outer"
    }
  }
  if {[llength $wrong] > 0} {
    rule_fail pin_facing "[llength $wrong] pins miss their partner, first [lindex $wrong 0]"
  } else {
    rule_pass pin_facing "$pairs pins at the height and layer of their partners"
  }
}

# ============================================================================
# Macro orientation
# ============================================================================
# A register file faces the logic when the cells on its signal pins lie,
# on average, beyond its pin edge. The clock reaches every flop, so its net
# is left out.
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

if {$partition} {
  set wrong {}
  foreach macro $macros {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    set cell_x 0.0
    set cell_y 0.0
    set cells [dict create]
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [clock_net $net]} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[standard_cell $inst]} {
          dict set cells [$inst getName] $inst
        }
      }
    }
    if {$pins == 0 || [dict size $cells] == 0} {
      lappend wrong "[$macro getName] has no connected cells to face"
      continue
    }
    dict for {name inst} $cells {
      lassign [box_list [$inst getBBox]] a0 b0 a1 b1
      set cell_x [expr {$cell_x + ($a0 + $a1) / 2.0}]
      set cell_y [expr {$cell_y + ($b0 + $b1) / 2.0}]
    }
    set pin_x  [expr {$pin_x / $pins}]
    set pin_y  [expr {$pin_y / $pins}]
    set cell_x [expr {$cell_x / [dict size $cells]}]
    set cell_y [expr {$cell_y / [dict size $cells]}]

    # Pin edge: the side the pins' mean lies nearest to
    set distances [list west [expr {$pin_x - $x0}] east [expr {$x1 - $pin_x}] \
                        south [expr {$pin_y - $y0}] north [expr {$y1 - $pin_y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    switch $edge {
      west  { set faces [expr {$cell_x < $x0}] }
      east  { set faces [expr {$cell_x > $x1}] }
      south { set faces [expr {$cell_y < $y0}] }
      north { set faces [expr {$cell_y > $y1}] }
    }
    if {!$faces} {
      lappend wrong [format "%s (%s) has its pins on the %s side, its %d cells at %.1f, %.1f um" \
        [$macro getName] [$macro getOrient] $edge [dict size $cells] \
        [microns $block $cell_x] [microns $block $cell_y]]
    }
  }
  if {[llength $wrong] > 0} {
    rule_fail macro_orientation "[llength $wrong] register files turned away from their logic, first [lindex $wrong 0]"
  } else {
    rule_pass macro_orientation "[llength $macros] register files face their logic"
  }
} else {
  set wrong {}
  foreach {name orient} $partition_orients {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "no partition $name"
    } elseif {[$inst getOrient] ne $orient} {
      lappend wrong "$name is [$inst getOrient], not $orient"
    }
  }
  if {[llength $wrong] > 0} {
    rule_fail macro_orientation "[join $wrong {, }]"
  } else {
    rule_pass macro_orientation "banks R0 in the west and MY in the east"
  }
}

# ============================================================================
# Channels between partitions
# ============================================================================
if {!$partition} {
  set columns [lsort -integer -index 1 [lmap macro $macros {
    list [$macro getName] {*}[box_list [$macro getBBox]]
  }]]
  set widest 0
  set wrong {}
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lassign $left  left_name  lx0 ly0 lx1 ly1
    lassign $right right_name rx0 ry0 rx1 ry1
    set gap [microns $block [expr {$rx0 - $lx1}]]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $channel_limit + 1e-6} {
      lappend wrong [format "%.2f um between %s and %s" $gap $left_name $right_name]
    }
  }
  if {[llength $columns] < 2} {
    give_up $check "the top holds [llength $columns] partitions"
  }
  if {[llength $wrong] > 0} {
    rule_fail channel "[join $wrong {, }], limit $channel_limit um"
  } else {
    rule_pass channel [format "widest channel %.2f um, limit %.1f um" $widest $channel_limit]
  }
}

# ============================================================================
# Routing layers
# ============================================================================
set target [dict get $max_layers $level]
set setting [require_setting $check $settings MAX_ROUTING_LAYER]
set wrong {}
if {$setting ne $target} {
  lappend wrong "MAX_ROUTING_LAYER is $setting"
}
set stored [$block getMaxRoutingLayer]
set layer_text "setting $setting"
if {$stored > 0} {
  set layer [[[ord::get_db] getTech] findRoutingLayer $stored]
  if {$layer eq "NULL"} {
    give_up $check "the database names routing level $stored, which the technology lacks"
  }
  append layer_text ", database [$layer getName]"
  if {[$layer getName] ne $target} {
    lappend wrong "the database routes up to [$layer getName]"
  }
}
if {[llength $wrong] > 0} {
  rule_fail routing_layer "[join $wrong {, }], target $target"
} else {
  rule_pass routing_layer "$layer_text, target $target"
}

# ============================================================================
# Scan chains
# ============================================================================
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# Scan inputs and scan_out ports fed by a net, through buffers and
# inverters, each with the number of inverters on the way. A chain flop that
# is also a port register reaches its functional port through an inverter,
# so other output ports do not count as loads.
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inverters]
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverters + [is_inverter $inst]}]]
          }
        }
      }
    }
  }
  return $loads
}

# Port behind a pin, through buffers, inverters and clock gates
proc source_port {iterm} {
  set net [$iterm getNet]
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
      continue
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ""
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Chain table of the same database
set chains_path [require_file $check [require_env $check SCAN_CHAINS]]
set listed [dict create]
set channel [open $chains_path r]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^level\s+(\S+)\s*$} $line -> name]} {
    set listed_level $name
    continue
  }
  if {[regexp {^chain\s+([0-9]+)\s+(\S+)\s+([0-9]+)\s+(yes|no)\s+(\S+)\s+(\S+)\s*$} $line -> bit domain length inverts first last]} {
    dict set listed $bit [list $domain $length $inverts $first $last]
    continue
  }
  close $channel
  give_up $check "$chains_path:$number is not a chain entry: $line"
}
close $channel
if {![info exists listed_level] || $listed_level ne $level} {
  give_up $check "$chains_path is not the chain list of $level"
}

# Trace each planned chain from its scan_in port
set plan [dict get $chain_plans $level]
set on_chain [dict create]
set traced [dict create]
set wrong_count {}
set wrong_cover {}
set wrong_domain {}
set wrong_list {}
foreach {bit domain} $plan {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend wrong_count "scan_in\[$bit\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set members {}
  set end ""
  set inversions 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend wrong_count "chain $bit forks or stops after [llength $members] flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind item inverters
    incr inversions $inverters
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      lappend wrong_cover "[$item getName] is on chains [dict get $on_chain [$item getName]] and $bit"
      break
    }
    dict set on_chain [$item getName] $bit
    lappend members $item
    incr inversions
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend wrong_count "chain $bit stops at [$item getName], whose QN is open"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$bit\]"} {
    lappend wrong_count "chain $bit leaves at $end"
  }
  set domains [lsort -unique [lmap flop $members {source_port [$flop findITerm CLK]}]]
  if {$domains ne [list $domain]} {
    lappend wrong_domain "chain $bit is clocked by [join $domains { and }], planned on $domain"
  }
  set disabled 0
  foreach flop $members {
    if {[source_port [$flop findITerm SE]] ne "scan_en"} {
      incr disabled
    }
  }
  if {$disabled > 0} {
    lappend wrong_count "chain $bit has $disabled flops whose SE does not follow scan_en"
  }
  if {[llength $members] > 0} {
    dict set traced $bit [list $domain [llength $members] [expr {$inversions % 2 ? "yes" : "no"}] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

set scan_flops 0
set orphans {}
set spares {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  incr scan_flops
  if {[dict exists $on_chain [$inst getName]]} {
    continue
  }
  if {[spare_flop_name $inst]} {
    set reason [spare_flop_fault $inst]
    if {$reason eq ""} {
      lappend spares [$inst getName]
      continue
    }
    lappend wrong_cover "[$inst getName] is on no chain and is not an exempt spare, because $reason"
  }
  lappend orphans [$inst getName]
}
foreach spare $spares {
  puts "floorplan: $spare exempt from chain_cover as a spare flop"
}
puts "floorplan: [llength $spares] spare flops exempt from chain_cover"
if {[llength $orphans] > 0} {
  lappend wrong_cover "[llength $orphans] of $scan_flops scan flops on no chain, first [lindex $orphans 0]"
}

# Balance within each domain
set wrong_balance {}
set lengths [dict create]
dict for {bit entry} $traced {
  dict lappend lengths [lindex $entry 0] [lindex $entry 1]
}
set balance_text {}
dict for {domain sizes} $lengths {
  set longest [tcl::mathfunc::max {*}$sizes]
  set shortest [tcl::mathfunc::min {*}$sizes]
  set spread [expr {double($longest - $shortest) / $longest}]
  lappend balance_text [format "%s %d to %d" $domain $shortest $longest]
  if {$spread > $balance_limit + 1e-9} {
    lappend wrong_balance [format "%s chains from %d to %d flops (%.0f%%)" \
      $domain $shortest $longest [expr {100.0 * $spread}]]
  }
}

# The written list must match what was traced.
dict for {bit entry} $traced {
  if {![dict exists $listed $bit]} {
    lappend wrong_list "chain $bit is missing from the list"
  } elseif {[dict get $listed $bit] ne $entry} {
    lappend wrong_list "chain $bit is listed as {[dict get $listed $bit]}, traced as {$entry}"
  }
}
dict for {bit entry} $listed {
  if {![dict exists $traced $bit]} {
    lappend wrong_list "chain $bit is listed but not traced"
  }
}

set chain_rules [list \
  chain_count   $wrong_count   "[dict size $traced] chains as planned from scan_in to scan_out" \
  chain_cover   $wrong_cover   "[expr {$scan_flops - [llength $spares]}] scan flops, each on one chain" \
  chain_domain  $wrong_domain  "no chain crosses a clock domain" \
  chain_balance $wrong_balance "lengths [join $balance_text {, }]" \
  chain_list    $wrong_list    "chain list agrees with the netlist"]
foreach {rule wrong text} $chain_rules {
  if {[llength $wrong] > 0} {
    rule_fail $rule "[join $wrong {; }]"
  } else {
    rule_pass $rule $text
  }
}

finish $check
