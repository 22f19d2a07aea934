# ----------------------------------------------------------------------------
# overflow.tcl : global-route overflow of a finished layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# A fresh global route of the final placement with the flow's own settings
# and no repair, so that the figure of a frozen top and that of its ECO can
# be set side by side. The database is not written.
source_step_tcl PRE GLOBAL_ROUTE
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
