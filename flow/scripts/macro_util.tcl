# ----------------------------------------------------------------------------
# macro_util.tcl : macro queries and placement helpers
# ----------------------------------------------------------------------------

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] \
               [microns [$core xMax]] [microns [$core yMax]]]
}

# Instances of a block master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set found [lsort -dictionary -index 0 $found]
  return [lmap item $found {lindex $item 1}]
}

proc require_macros {master count} {
  set found [macros_of $master]
  if {[llength $found] != $count} {
    utl::error FLW 920 "Expected $count instances of $master, found [llength $found]."
  }
  return $found
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# A strip beside a macro's pin edge that global placement leaves empty, so
# that hold buffers for its inputs can be placed there later. The blockage is
# soft because the checker takes a partial one as hard for the row end caps.
proc reserve_hold_strip {inst side width} {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  switch $side {
    east { set region [list $x1 $y0 [expr {$x1 + $width}] $y1] }
    west { set region [list [expr {$x0 - $width}] $y0 $x0 $y1] }
    default { utl::error FLW 921 "Unknown pin side $side." }
  }
  create_blockage -region $region -soft
}
