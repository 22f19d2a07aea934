# ----------------------------------------------------------------------------
# congestion.tcl : gcell usage and capacity after global routing
# ----------------------------------------------------------------------------

proc give_up {message} {
  puts "ERROR congestion: $message"
  exit 2
}

foreach name {DESIGN_ODB CONGESTION_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set odb_file $::env(DESIGN_ODB)
set table_file $::env(CONGESTION_TABLE)
if {![file readable $odb_file]} {
  give_up "cannot read $odb_file"
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# ============================================================================
# Database
# ============================================================================
if {[catch {read_db $odb_file} message]} {
  give_up "read_db $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$odb_file holds no design"
}
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  give_up "$odb_file has no gcell grid; it was saved before global routing"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  give_up "the gcell grid is [llength $grid_x] x [llength $grid_y]"
}

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  give_up "the technology has no routing layers"
}

# ============================================================================
# Table
# ============================================================================
# Grid lines give each gcell's lower left corner, and the die edge closes the
# last column and row. A gcell row holds capacity and usage of every routing
# layer, in the order of the layer lines.
if {[catch {open $table_file w} out]} {
  give_up "cannot write $table_file: $out"
}
puts $out "design,[$block getName]"
puts $out "source,[file normalize $odb_file]"
puts $out "units,$unit"
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ,]
foreach layer $layers {
  puts $out [join [list layer [$layer getName] [$layer getDirection]] ,]
}

# Partitions and register files, with the layers that their views block
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list block [$inst getName] [$master getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
  dict set masters [$master getName] $master
}
dict for {name master} $masters {
  set blocked {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend blocked [$layer getName]
    }
  }
  puts $out [join [concat obstruction $name [lsort -unique $blocked]] ,]
}

puts $out "grid_x,[join $grid_x ,]"
puts $out "grid_y,[join $grid_y ,]"

set total_capacity 0.0
set total_usage 0.0
set columns [llength $grid_x]
set rows [llength $grid_y]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set line [list gcell $column $row]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      lappend line [expr {int($capacity)}] [expr {int($usage)}]
      set total_capacity [expr {$total_capacity + $capacity}]
      set total_usage [expr {$total_usage + $usage}]
    }
    puts $out [join $line ,]
  }
}
close $out

# A grid without capacity or usage was never filled by the router.
if {$total_capacity <= 0} {
  give_up "the gcell grid of $odb_file holds no capacity"
}
if {$total_usage <= 0} {
  give_up "the gcell grid of $odb_file holds no usage; the design is not globally routed"
}

puts [format "congestion: %d x %d gcells, %d routing layers, capacity %.0f, usage %.0f, table %s" \
  $columns $rows [llength $layers] $total_capacity $total_usage $table_file]
