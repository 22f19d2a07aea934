# ----------------------------------------------------------------------------
# placed.tcl : placed level against constraint, macro and supply rules
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_util.tcl]

set check placed

# ============================================================================
# Inputs
# ============================================================================
set settings [read_settings $check [require_env $check FLOW_SETTINGS]]
set level    [require_setting $check $settings DESIGN_NAME]
set sdc_file [require_file $check [require_setting $check $settings SDC_FILE]]

foreach lib [require_setting $check $settings SLOW_LIB_FILES] {
  read_liberty [require_file $check $lib]
}

set block [load_design $check]
if {$level ne [$block getName]} {
  give_up $check "the settings are for $level, the design is [$block getName]"
}

# The rows cut around the macros no longer outline the core, so it is taken
# from the settings.
set core_area [require_setting $check $settings CORE_AREA]
if {[llength $core_area] != 4} {
  give_up $check "CORE_AREA is not four numbers: $core_area"
}
foreach value $core_area {
  if {![string is double -strict $value]} {
    give_up $check "CORE_AREA is not four numbers: $core_area"
  }
}
set unit [$block getDbUnitsPerMicron]
set core_box [lmap value $core_area {expr {round($value * $unit)}}]

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc first_of {items} {
  set text [lindex $items 0]
  if {[llength $items] > 1} {
    append text " and [expr {[llength $items] - 1}] more"
  }
  return $text
}

proc count_of {count noun} {
  return [expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}]
}

# Passes the first lines of a list on to the log
proc show {lines} {
  foreach line [lrange $lines 0 19] {
    puts "  $line"
  }
  if {[llength $lines] > 20} {
    puts "  ... [expr {[llength $lines] - 20}] more"
  }
}

# Warning and error lines of a captured log
proc fault_lines {text} {
  set faults {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^\[(WARNING|ERROR|CRITICAL)\s} $line] || [regexp {^(Warning|Error):} $line]} {
      lappend faults $line
    }
  }
  return $faults
}

# ============================================================================
# Constraints that match nothing
# ============================================================================
# The constraints are read as the layout flow reads them, in layout mode
# (functional clocks, scan_en free) and with input drivers.
set ::SIGNOFF_MODE layout
unset -nocomplain ::env(TIMING_VIEW)

# Every warning of the read counts as a fault. The timer warns while it reads
# constraints when a name, pattern or filter matches nothing, when an
# exception is left with an empty list or when a command is dropped. This
# also catches names given without get_ports and empty exceptions, which a
# wrapper around the get_* commands would miss. A lookup with -quiet gives
# no warning, so that a level may look for objects that only others hold.
utl::redirectStringBegin
set stopped [catch {read_sdc $sdc_file} message]
set read_log [utl::redirectStringEnd]

set faults [fault_lines $read_log]
if {$stopped} {
  lappend faults "the read stopped: $message"
}
show $faults
if {[llength $faults] > 0} {
  rule_fail sdc_match "[count_of [llength $faults] warning] reading [file tail $sdc_file], first: [first_of $faults]"
} else {
  rule_pass sdc_match "every name and list of [file tail $sdc_file] matched"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================
# The report is either empty or a count followed by one endpoint a line.
# Notes and warnings on other matters are passed on to the log.
utl::redirectStringBegin
set stopped [catch {check_setup -verbose -unconstrained_endpoints} message]
set setup_log [utl::redirectStringEnd]
if {$stopped} {
  give_up $check "check_setup stopped: $message"
}

set count -1
set endpoints {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?\.?\s*$} $line -> number]} {
    if {$count >= 0} {
      give_up $check "check_setup gave two counts: $count and $number"
    }
    set count $number
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend endpoints $name
  } elseif {[regexp {^\s*\[(INFO|WARNING)\s} $line]} {
    show [list [string trim $line]]
  } else {
    give_up $check "unparsed line of check_setup: $line"
  }
}
if {$count < 0 && [llength $endpoints] > 0} {
  give_up $check "check_setup listed endpoints without a count"
}
if {$count > 0 && [llength $endpoints] != $count} {
  give_up $check "check_setup counted $count unconstrained endpoints and listed [llength $endpoints]"
}
show [lmap name $endpoints {string cat "unconstrained " $name}]
if {$count > 0} {
  rule_fail unconstrained "[count_of $count endpoint] without a timing check, first [first_of $endpoints]"
} else {
  rule_pass unconstrained "every endpoint is constrained"
}

# ============================================================================
# Placement legality
# ============================================================================
utl::redirectStringBegin
set stopped [catch {check_placement -verbose} message]
set placement_log [utl::redirectStringEnd]
show [fault_lines $placement_log]
if {$stopped} {
  rule_fail placement "check_placement failed: $message"
} else {
  rule_pass placement "check_placement found no fault"
}

# ============================================================================
# Macros
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  give_up $check "$level holds no macro"
}

set tech [[ord::get_db] getTech]
set grid 1
if {[$tech hasManufacturingGrid]} {
  set grid [$tech getManufacturingGrid]
}
if {$grid < 1} {
  give_up $check "the manufacturing grid is $grid database units"
}

set unplaced {}
set outside {}
set off_grid {}
set overlaps {}
foreach macro $macros {
  set name [$macro getName]
  if {![$macro isPlaced]} {
    lappend unplaced "$name ([$macro getPlacementStatus])"
    continue
  }
  set box [box_list [$macro getBBox]]
  lassign $box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    lappend outside [format "%s at (%.3f %.3f) (%.3f %.3f) um" $name \
      [microns $block $x0] [microns $block $y0] [microns $block $x1] [microns $block $y1]]
  }
  lassign [$macro getLocation] x y
  foreach value [concat [list $x $y] $box] {
    if {$value % $grid != 0} {
      lappend off_grid [format "%s at (%.4f %.4f) um" $name [microns $block $x] [microns $block $y]]
      break
    }
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [lindex $macros $first]
  if {![$a isPlaced]} {
    continue
  }
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [lindex $macros $second]
    if {[$b isPlaced] && [overlap [box_list [$a getBBox]] [box_list [$b getBBox]]]} {
      lappend overlaps "[$a getName] and [$b getName]"
    }
  }
}

set total [llength $macros]
if {[llength $unplaced] > 0} {
  rule_fail macro_placed "[llength $unplaced] of [count_of $total macro] not placed, first [first_of $unplaced]"
} else {
  rule_pass macro_placed "[count_of $total macro] placed"
}
if {[llength $outside] > 0} {
  rule_fail macro_core "[count_of [llength $outside] macro] reaching outside the core ($core_area um), first [first_of $outside]"
} else {
  rule_pass macro_core "every placed macro inside the core ($core_area um)"
}
if {[llength $off_grid] > 0} {
  rule_fail macro_grid "[count_of [llength $off_grid] macro] off the [microns $block $grid] um grid, first [first_of $off_grid]"
} else {
  rule_pass macro_grid "every placed macro on the [microns $block $grid] um manufacturing grid"
}
if {[llength $overlaps] > 0} {
  rule_fail macro_overlap "[count_of [llength $overlaps] "overlapping pair"] of macros, first [first_of $overlaps]"
} else {
  rule_pass macro_overlap "no two of [count_of $total macro] overlap"
}

# ============================================================================
# Supply pins
# ============================================================================
set pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend loose "$pin unconnected"
    } elseif {[$net getSigType] ne $type} {
      lappend loose "$pin ($type) on [$net getName] ([$net getSigType])"
    }
  }
}
if {$pins == 0} {
  give_up $check "$level has no supply pins to check"
}
if {[llength $loose] > 0} {
  rule_fail supply_pins "[llength $loose] of [count_of $pins "supply pin"] not on a supply net of their type, first [first_of $loose]"
} else {
  rule_pass supply_pins "[count_of $pins "supply pin"] on supply nets of their type"
}

# ============================================================================
# Power grid
# ============================================================================
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
if {[llength $supplies] == 0} {
  rule_fail power_grid "$level has no supply nets"
}
foreach supply [lsort $supplies] {
  utl::redirectStringBegin
  set stopped [catch {check_power_grid -net $supply} message]
  set grid_log [utl::redirectStringEnd]
  show [fault_lines $grid_log]
  if {$stopped} {
    rule_fail power_grid "$supply: $message"
  } else {
    rule_pass power_grid "every shape of $supply connected"
  }
}

finish $check
