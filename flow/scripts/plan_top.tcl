# ----------------------------------------------------------------------------
# plan_top.tcl : column plan of the top strip
# ----------------------------------------------------------------------------

# Places of the partitions and of the middle column, from the die, the
# partitions' outlines and the strip widths of the level's settings. The pin
# and macro scripts both read it, so that they agree.
proc top_plan {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width  [expr {double([$die xMax]) / $unit}]
  set die_height [expr {double([$die yMax]) / $unit}]

  foreach name {tue_bank tue_norm} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 940 "No LEF view of partition $name."
    }
    set size($name) [list [expr {double([$master getWidth]) / $unit}] \
                          [expr {double([$master getHeight]) / $unit}]]
  }
  lassign $size(tue_bank) bank_width bank_height
  lassign $size(tue_norm) norm_width norm_height

  set strip    $::env(TOP_WEST_STRIP)
  set channel  $::env(TOP_BANK_CHANNEL)
  set crossbar $::env(TOP_CROSSBAR)
  set middle   $::env(TOP_MIDDLE_COLUMN)
  set service  $::env(TOP_SERVICE_CHANNEL)
  set east     $::env(TOP_EAST_STRIP)

  if {$channel > 12.0} {
    utl::error FLW 941 "Channels between partitions are 12 um at most."
  }
  if {$norm_width > $middle} {
    utl::error FLW 942 "tue_norm ($norm_width um) is wider than the middle column."
  }

  # The west banks hang from the port strip and the east banks from the east
  # strip, which leaves the outer bank's open feedthrough pins room to be
  # routed to their ties. The crossbars share what is left beside the middle
  # column.
  set bank_y [expr {$die_height - $service - $bank_height}]
  set west0 $strip
  set west1 [expr {$west0 + $bank_width + $channel}]
  set east1 [expr {$die_width - $east - $bank_width}]
  set east0 [expr {$east1 - $channel - $bank_width}]
  set banks [list [list $west0 $bank_y R0] [list $west1 $bank_y R0] \
                  [list $east0 $bank_y MY] [list $east1 $bank_y MY]]

  set gap [expr {$east0 - ($west1 + $bank_width)}]
  set crossbar_width [expr {($gap - $middle) / 2.0}]
  if {$bank_y < 0.0 || $crossbar_width < 0.0} {
    utl::error FLW 943 [format "The strip needs %.2f x %.2f um, the die is %.2f x %.2f um." \
      [expr {$die_width - $gap + $middle}] [expr {$bank_height + $service}] $die_width $die_height]
  }
  if {$crossbar_width > $crossbar} {
    utl::error FLW 944 [format "The crossbar channels would be %.2f um, over %.2f um." \
      $crossbar_width $crossbar]
  }
  set middle_x0 [expr {$west1 + $bank_width + $crossbar_width}]
  set middle_x1 [expr {$middle_x0 + $middle}]

  set norm_x [expr {($middle_x0 + $middle_x1 - $norm_width) / 2.0}]
  set norm_y [expr {($die_height - $service - $norm_height) / 2.0}]

  return [dict create banks $banks norm [list $norm_x $norm_y R0] \
    middle [list $middle_x0 $middle_x1] die [list $die_width $die_height]]
}
