# ----------------------------------------------------------------------------
# macros_norm.tcl : step normalizer register file on the north edge
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/macro_util.tcl

# The register file holds one power word per bin. It stands flush with the
# north core edge in the middle, mirrored so that its pins face east into
# the power pipeline, which runs up from the inputs on the south edge. The
# rows on either side stay wider than the tap distance.
set sram [lindex [require_macros $::env(SRAM_MASTER) 1] 0]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [macro_size $sram] sram_width sram_height

set x [expr {($core_x0 + $core_x1) / 2.0 - $sram_width}]
set y [expr {$core_y1 - $sram_height}]
place_fixed $sram $x $y MY

reserve_hold_strip $sram east $::env(SRAM_HOLD_STRIP)
