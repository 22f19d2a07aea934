# ----------------------------------------------------------------------------
# vt_share.tcl : SLVT share of a level's standard cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_util.tcl]

set check vt_share
set slvt_limit 0.28

set block [load_design $check]

# Well taps, fillers and end caps carry no logic and are left out.
set counts [dict create L 0 R 0 SL 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match CORE_WELLTAP [$master getType]] ||
      [string match CORE_SPACER [$master getType]] ||
      [string match ENDCAP* [$master getType]]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $vt
}

if {[llength $unknown] > 0} {
  give_up $check "[llength $unknown] cells of no known Vt, first [lindex $unknown 0]"
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  give_up $check "[$block getName] holds no standard cells"
}

set share [expr {double([dict get $counts SL]) / $total}]
set figure [format "%s: SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d; %d physical cells left out), limit %.0f%%" \
  [$block getName] [expr {100.0 * $share}] $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $physical \
  [expr {100.0 * $slvt_limit}]]
if {$share > $slvt_limit} {
  rule_fail slvt_share $figure
} else {
  rule_pass slvt_share $figure
}

finish $check
