# ----------------------------------------------------------------------------
# overflow.tcl : global-route overflow of a finished layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# A fresh global route of the final placement with the flow's own settings
# and no repair, so that the figure of a frozen top and that of its ECO can
# be set side by side. The global router passes over nets that already have
# wires, so the signal wires are taken off in memory first. The database is
# not written.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "overflow: wires of $stripped nets taken off"

# The final database already holds the stronger scan-wire buffers, and its
# fill leaves no site to place them again, so the hook keeps only its global
# route settings.
unset -nocomplain ::env(TOP_SCAN_BUFFER)
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
