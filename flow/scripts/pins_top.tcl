# ----------------------------------------------------------------------------
# pins_top.tcl : top pins by interface and edge
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/pin_util.tcl
source $::env(FLOW_SCRIPTS)/plan_top.tcl

set plan [top_plan]
lassign [dict get $plan middle] middle_x0 middle_x1
lassign [dict get $plan die] width height
set margin 2.0

# ============================================================================
# North edge of the middle column: tap outputs and the clock
# ============================================================================
# The clock stands in the middle of the tap bus.
set taps [concat [require_bits tap_valid] [require_bits tap_bin] [require_bits tap_data]]
set half [expr {[llength $taps] / 2}]
set north [concat [lrange $taps 0 [expr {$half - 1}]] [require_bits clk] [lrange $taps $half end]]
place_edge north $north \
  [spread [expr {$middle_x0 + 1.0}] [expr {$middle_x1 - 1.0}] [llength $north]] {M5 M7}

# ============================================================================
# South edge of the middle column: capture inputs
# ============================================================================
set capture [concat [require_bits cap_valid] [require_bits cap_ready] [require_bits cap_bin] \
  [interleave [require_bits cap_x] [require_bits cap_err]]]
place_edge south $capture \
  [spread [expr {$middle_x0 + 1.0}] [expr {$middle_x1 - 1.0}] [llength $capture]] {M5 M7}

# ============================================================================
# West edge: register interface, resets and scan
# ============================================================================
set west [concat [require_bits aclk] [require_bits aresetn] [require_bits s_axi_*] \
  [require_bits rst_n] [require_bits scan_en] [require_bits scan_mode] \
  [interleave [require_bits scan_in] [require_bits scan_out]]]
place_edge west $west [spread $margin [expr {$height - $margin}] [llength $west]] {M4 M6}

# ============================================================================
# Check
# ============================================================================
if {![all_pins_placed]} {
  utl::error FLW 912 "Some tue_top ports have no place; the port list has changed."
}
