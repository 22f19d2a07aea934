# ----------------------------------------------------------------------------
# place.tcl : new cells placed around locked cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_DIR ECO_WINDOW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "$name is not set."
  }
}
set eco_dir $::env(ECO_DIR)
set results $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $eco_dir
load_design 1_patch.odb base.sdc
set ::env(RESULTS_DIR) $results

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $channel
  return $names
}

# ============================================================================
# Target places
# ============================================================================
array set target {}
foreach line [read_names $eco_dir/targets.txt] {
  lassign [regexp -all -inline {\S+} $line] name x y
  set target($name) [list $x $y]
}
set new_insts {}
array set is_new {}
foreach name [read_names $eco_dir/cells_patch.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![info exists target([$inst getName])]} {
    utl::error FLW 983 "No new cell $name with a target place."
  }
  lappend new_insts $inst
  set is_new([$inst getName]) 1
}

# A target over a partition moves to the nearest point clear of it.
set halo [expr {round(2.5 * $dbu)}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
foreach name [array names target] {
  lassign $target($name) x y
  foreach box $blocks {
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  set target($name) [list $x $y]
}

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
foreach inst $new_insts {
  lassign $target([$inst getName]) x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Room
# ============================================================================
# Fill cells within ECO_WINDOW um of a target place make room; every other
# cell is locked while the new cells are legalised.
set window [expr {round($::env(ECO_WINDOW) * $dbu)}]
set removed_fill {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach new $new_insts {
    lassign $target([$new getName]) x y
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window &&
        [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
      lappend removed_fill [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}

array set place_before {}
set locked {}
foreach inst [$block getInsts] {
  set place_before([$inst getName]) [list [$inst getLocation] [$inst getOrient]]
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend locked $inst
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Report
# ============================================================================
set moved 0
foreach inst [$block getInsts] {
  if {[info exists is_new([$inst getName])]} {
    continue
  }
  if {$place_before([$inst getName]) ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 984 "$moved locked cells moved."
}

set channel [open $eco_dir/placed.txt w]
puts $channel "# placed.txt : new cells, target and legal place in um, written by place.tcl"
set largest 0.0
foreach inst $new_insts {
  lassign $target([$inst getName]) tx ty
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
  set largest [expr {max($largest, $distance)}]
  puts $channel [format "%-40s %9.3f %8.3f  %9.3f %8.3f  %6.2f" [$inst getName] \
    [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
close $channel

set channel [open $eco_dir/fill_removed.txt w]
puts $channel "# fill_removed.txt : fill cells taken out for the new cells, written by place.tcl"
foreach name $removed_fill {
  puts $channel $name
}
close $channel

puts [format "eco place: %d new cells placed, at most %.2f um from their targets, %d fill cells taken out, no locked cell moved" \
  [llength $new_insts] $largest [llength $removed_fill]]

write_db $eco_dir/2_place.odb
