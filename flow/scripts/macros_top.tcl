# ----------------------------------------------------------------------------
# macros_top.tcl : top partition placement
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/macro_util.tcl
source $::env(FLOW_SCRIPTS)/plan_top.tcl

set plan [top_plan]

# Banks go west to east in name order: the two of the west side as drawn,
# the two of the east side mirrored, so that every bank turns its inner edge
# towards the middle.
set banks [require_macros tue_bank 4]
foreach bank $banks place [dict get $plan banks] {
  lassign $place x y orientation
  place_fixed $bank $x $y $orientation
}

set norm [lindex [require_macros tue_norm 1] 0]
lassign [dict get $plan norm] x y orientation
place_fixed $norm $x $y $orientation
