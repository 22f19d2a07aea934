# ----------------------------------------------------------------------------
# pin_util.tcl : edge pin placement helpers
# ----------------------------------------------------------------------------

# Port bits whose base name matches a glob pattern, buses in bit order
proc port_bits {pattern} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      if {[string match $pattern $base]} {
        lappend keyed [list $base $index $name]
      }
    } elseif {[string match $pattern $name]} {
      lappend keyed [list $name -1 $name]
    }
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -dictionary -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc require_bits {pattern} {
  set bits [port_bits $pattern]
  if {[llength $bits] == 0} {
    utl::error FLW 901 "No port matches $pattern."
  }
  return $bits
}

# Interleaves lists of equal length: a0 b0 a1 b1 ..
proc interleave {args} {
  set length [llength [lindex $args 0]]
  foreach list $args {
    if {[llength $list] != $length} {
      utl::error FLW 902 "Buses to interleave differ in width."
    }
  }
  set result {}
  for {set i 0} {$i < $length} {incr i} {
    foreach list $args {
      lappend result [lindex $list $i]
    }
  }
  return $result
}

# Evenly spaced centres of count pins between lo and hi, in microns
proc spread {lo hi count} {
  set step [expr {($hi - $lo) / double(max($count, 1))}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$lo + ($i + 0.5) * $step}]
  }
  return $positions
}

proc die_size {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  return [list [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
}

# Places pins along one die edge, the layers taken in turn. Returns a list of
# {name layer position} for pins that must face these on another edge.
proc place_edge {edge names positions layers} {
  lassign [die_size] width height
  set placed {}
  foreach name $names position $positions {
    set layer [lindex $layers [expr {[llength $placed] % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0.0 $position] }
      east  { set location [list $width $position] }
      south { set location [list $position 0.0] }
      north { set location [list $position $height] }
      default { utl::error FLW 903 "Unknown edge $edge." }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed [list $name $layer $position]
  }
  return $placed
}

# Places names on an edge at the layers and positions of a placed list
proc place_facing {edge names placed} {
  if {[llength $names] != [llength $placed]} {
    utl::error FLW 904 "[llength $names] pins cannot face [llength $placed] pins."
  }
  lassign [die_size] width height
  foreach name $names entry $placed {
    lassign $entry -> layer position
    switch $edge {
      west  { set location [list 0.0 $position] }
      east  { set location [list $width $position] }
      default { utl::error FLW 905 "Facing pins lie on the west or east edge." }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}
