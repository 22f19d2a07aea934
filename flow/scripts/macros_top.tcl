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

# ============================================================================
# Channel nets
# ============================================================================
# A net between facing pins of neighbouring partitions crosses a channel that
# the partitions' halos leave without rows. A buffer on it can only stand in
# the service channel, which turns the straight wire into a detour up the
# channel and back, so these nets are kept as they are.
set channel_nets 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  lassign $iterms first second
  if {![[[$first getInst] getMaster] isBlock] || ![[[$second getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$first getAvgXY] found x0 y0
  lassign [$second getAvgXY] found x1 y1
  if {abs([microns [expr {$y1 - $y0}]]) < 0.1 &&
      abs([microns [expr {$x1 - $x0}]]) < $::env(TOP_BANK_CHANNEL) + 1.0} {
    $net setDoNotTouch 1
    incr channel_nets
  }
}
if {$channel_nets == 0} {
  utl::error FLW 921 "No net crosses a channel between facing partition pins."
}
puts "channel nets kept unbuffered: $channel_nets"
