# ----------------------------------------------------------------------------
# vt_share.tcl : SLVT share of a level's standard cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] check_util.tcl]

set check vt_share
set slvt_limit 0.28

set block [load_design $check]

# Well taps, fillers and end caps carry no logic and are left out.
set counts [dict create L 0 R 0 SL 0]
set spare_counts [dict create L 0 R 0 SL 0]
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
  if {[regexp {^spare_[0-9]+_[a-z]+[0-9]+$} [$inst getName]]} {
    dict incr spare_counts $vt
  }
}

if {[llength $unknown] > 0} {
  give_up $check "[llength $unknown] cells of no known Vt, first [lindex $unknown 0]"
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  give_up $check "[$block getName] holds no standard cells"
}

# Spare cells are RVT, so the share is also taken without them, to avoid a
# rise in the functional cells hiding behind the spares.
set spares [expr {[dict get $spare_counts L] + [dict get $spare_counts R] + [dict get $spare_counts SL]}]
set functional [expr {$total - $spares}]
if {$functional == 0} {
  give_up $check "[$block getName] holds spare cells only"
}
set share [expr {double([dict get $counts SL]) / $total}]
set functional_share [expr {double([dict get $counts SL] - [dict get $spare_counts SL]) / $functional}]
set figure [format "%s: SLVT %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d; %d physical cells left out), %.1f%% of %d without the %d spare cells, limit %.0f%%" \
  [$block getName] [expr {100.0 * $share}] $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $physical \
  [expr {100.0 * $functional_share}] $functional $spares [expr {100.0 * $slvt_limit}]]
if {$share > $slvt_limit || $functional_share > $slvt_limit} {
  rule_fail slvt_share $figure
} else {
  rule_pass slvt_share $figure
}

finish $check
