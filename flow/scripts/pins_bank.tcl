# ----------------------------------------------------------------------------
# pins_bank.tcl : tap bank pins, facing their neighbours across channels
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/pin_util.tcl

lassign [die_size] width height
set margin 2.0
set edge_layers {M4 M6}

# ============================================================================
# Inner (east) edge
# ============================================================================
# The forward bus enters in the south part and both return buses leave in
# the north part, shared by pin count.
set forward_in  [require_bits fwd_in]
set returns_out [interleave [require_bits ret_out] [require_bits pass_out]]

set total [expr {[llength $forward_in] + [llength $returns_out]}]
set split [expr {$margin + ($height - 2 * $margin) * [llength $forward_in] / double($total)}]

set forward_placed [place_edge east $forward_in \
  [spread $margin $split [llength $forward_in]] $edge_layers]

# Layers go in pairs here, so that each return bus takes both layers.
set returns_placed [place_edge east $returns_out \
  [spread $split [expr {$height - $margin}] [llength $returns_out]] {M4 M6 M6 M4}]

# ============================================================================
# Outer (west) edge
# ============================================================================
# The banks of one side are copies in one orientation, so a pin on the outer
# edge sits at the height and on the layer of the pin that it meets on the
# inner edge of the next bank out: fwd_out meets fwd_in, pass_in meets ret_out.
place_facing west [require_bits fwd_out] $forward_placed

set return_placed [lmap entry $returns_placed {
  if {![string match ret_out* [lindex $entry 0]]} continue
  set entry
}]
place_facing west [require_bits pass_in] $return_placed

# ============================================================================
# North edge
# ============================================================================
set control [concat [require_bits clk] [require_bits rst] \
  [require_bits scan_en] [require_bits scan_mode] \
  [interleave [require_bits scan_in] [require_bits scan_out]]]
set centre [expr {$width / 2.0}]
place_edge north $control \
  [spread [expr {$centre - 5.0}] [expr {$centre + 5.0}] [llength $control]] {M5}

# ============================================================================
# Check
# ============================================================================
if {![all_pins_placed]} {
  utl::error FLW 910 "Some tue_bank ports have no place; the port list has changed."
}
