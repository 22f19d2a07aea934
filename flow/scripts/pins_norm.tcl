# ----------------------------------------------------------------------------
# pins_norm.tcl : step normalizer pins by lane
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/pin_util.tcl

lassign [die_size] width height
set margin 2.0

# ============================================================================
# South edge: inputs
# ============================================================================
set inputs [concat [require_bits in_valid] [require_bits in_k] [require_bits in_tag] \
  [require_bits in_mu] [interleave [require_bits in_x] [require_bits in_err]]]
place_edge south $inputs [spread $margin [expr {$width - $margin}] [llength $inputs]] {M5}

# ============================================================================
# West and east edges: lane outputs
# ============================================================================
# Lane l is bits [64l+63:64l] of out_x and out_err: lane 0 leaves west
# towards the west crossbar, lane 1 east.
set lane_x   [require_bits out_x]
set lane_err [require_bits out_err]
set half [expr {[llength $lane_x] / 2}]

set lane0 [interleave [lrange $lane_x 0 [expr {$half - 1}]] [lrange $lane_err 0 [expr {$half - 1}]]]
set lane1 [interleave [lrange $lane_x $half end] [lrange $lane_err $half end]]
set positions [spread $margin [expr {$height - $margin}] [llength $lane0]]
place_edge west $lane0 $positions {M4 M6}
place_edge east $lane1 $positions {M4 M6}

# ============================================================================
# North edge: lane-shared outputs, clock, reset and scan
# ============================================================================
# out_valid, out_k and out_tag serve both lanes, so they leave near the
# middle, east of the register file, which stands west of the centre.
set shared [concat [require_bits out_valid] [require_bits out_k] [require_bits out_tag]]
set control [concat [require_bits clk] [require_bits rst] \
  [require_bits scan_en] [require_bits scan_mode] \
  [interleave [require_bits scan_in] [require_bits scan_out]]]
set north [concat [lrange $shared 0 7] $control [lrange $shared 8 end]]
set centre [expr {$width / 2.0}]
place_edge north $north \
  [spread [expr {$centre + 2.0}] [expr {$centre + 22.0}] [llength $north]] {M5}

# ============================================================================
# Check
# ============================================================================
if {![all_pins_placed]} {
  utl::error FLW 911 "Some tue_norm ports have no place; the port list has changed."
}
