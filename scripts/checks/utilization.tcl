# ----------------------------------------------------------------------------
# utilization.tcl : cell and macro area of a placed level
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_util.tcl]

set check utilization

set block    [load_design $check]
set settings [read_settings $check [require_env $check FLOW_SETTINGS]]
set report   [require_env $check UTILIZATION_REPORT]

set core_area [require_setting $check $settings CORE_AREA]
if {[llength $core_area] != 4 || ![string is double -strict [lindex $core_area 0]]} {
  give_up $check "CORE_AREA is not four numbers: $core_area"
}
lassign $core_area x0 y0 x1 y1
set core [expr {($x1 - $x0) * ($y1 - $y0)}]

# A placed database holds no fill, so any fill means the wrong database.
set areas [cell_areas $block]
set unit  [$block getDbUnitsPerMicron]
if {[dict get $areas fill] > 0} {
  give_up $check "[$block getName] holds fill cells, so it is not a placed database"
}
set cells  [expr {[dict get $areas cells] / $unit / $unit}]
set macros [expr {[dict get $areas macros] / $unit / $unit}]

set channel [open $report w]
puts $channel "# [file tail $report] : placed area of [$block getName], written by utilization.tcl"
puts $channel "level      [$block getName]"
puts $channel [format "core_um2   %.4f" $core]
puts $channel [format "cells_um2  %.4f" $cells]
puts $channel [format "macros_um2 %.4f" $macros]
close $channel

puts [format "utilization: placed %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), written to %s" \
  [expr {100.0 * ($cells + $macros) / $core}] $cells $macros $core $report]
exit 0
