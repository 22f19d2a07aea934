# ----------------------------------------------------------------------------
# macros_bank.tcl : tap bank register files in columns on the west
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/macro_util.tcl

# The read-modify-write logic is fed from the east edge. The register files
# have their pins on the west side of the cell, so they are mirrored (MY) to
# face east, and stand in columns from the west core edge, stacked without
# gaps. A column holds as many as the core height takes, and the next column
# leaves a channel wide enough for tapped rows.
set srams [require_macros $::env(SRAM_MASTER) 4]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [macro_size [lindex $srams 0]] sram_width sram_height

set per_column [expr {int(floor(($core_y1 - $core_y0) / $sram_height))}]
if {$per_column < 1} {
  utl::error FLW 930 "A register file is taller than the core."
}
set columns [expr {int(ceil([llength $srams] / double($per_column)))}]
set column_pitch [expr {$sram_width + $::env(SRAM_COLUMN_CHANNEL)}]

for {set column 0} {$column < $columns} {incr column} {
  set stack [lrange $srams [expr {$column * $per_column}] \
                           [expr {($column + 1) * $per_column - 1}]]
  set x [expr {$core_x0 + $column * $column_pitch}]
  set y [expr {($core_y0 + $core_y1 - [llength $stack] * $sram_height) / 2.0}]
  foreach sram $stack {
    place_fixed $sram $x $y MY
    set y [expr {$y + $sram_height}]
  }
}

foreach sram $srams {
  reserve_hold_strip $sram east $::env(SRAM_HOLD_STRIP)
}
