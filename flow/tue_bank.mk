# ----------------------------------------------------------------------------
# tue_bank.mk : layout settings of the tap bank partition
# ----------------------------------------------------------------------------

export DESIGN_NAME = tue_bank

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ============================================================================
# Macros
# ============================================================================
export ADDITIONAL_LEFS         += $(SRAM_LEF)
export ADDITIONAL_LIBS         += $(SRAM_LIB)
export ADDITIONAL_SLOW_LIBS    += $(SRAM_LIB)
export ADDITIONAL_FAST_LIBS    += $(SRAM_LIB)
export ADDITIONAL_TYPICAL_LIBS += $(SRAM_LIB)

# ============================================================================
# Floorplan
# ============================================================================
# 53% utilization of 78.5 x 78 um, from the first placement's 3,069 um2 of
# cells and register files. The core stops 1.08 um short of each edge
# so that edge pins can change layer clear of the rows and straps.
export DIE_AREA  = 0 0 78.5 78
export CORE_AREA = 1.08 1.08 77.42 76.92

# Columns of register files from the west edge, a tapped channel between.
# The column pitch (register file and channel) is 54 x 0.432 um, a multiple
# of the M3 and M5 track pitches and of the site, so that the second column
# meets the tracks as the first does. At 15.0 um its pins lay 0.032 um off
# them, and the router could not close at their edge.
export SRAM_COLUMN_CHANNEL = 14.968

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_bank.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins_bank.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_partition.tcl

# ============================================================================
# Routing
# ============================================================================
export MAX_ROUTING_LAYER = M6
