# ----------------------------------------------------------------------------
# tue_bank.mk : layout settings of the tap bank partition
# ----------------------------------------------------------------------------

export DESIGN_NAME = tue_bank

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ============================================================================
# Macros
# ============================================================================
export ADDITIONAL_LEFS      += $(SRAM_LEF)
export ADDITIONAL_LIBS      += $(SRAM_LIB)
export ADDITIONAL_SLOW_LIBS += $(SRAM_LIB)
export ADDITIONAL_FAST_LIBS += $(SRAM_LIB)

# ============================================================================
# Floorplan
# ============================================================================
# 53% utilization of 84.5 x 84 um. The core stops 1.08 um short of each edge
# so that edge pins can change layer clear of the rows and straps.
export DIE_AREA  = 0 0 84.5 84
export CORE_AREA = 1.08 1.08 83.42 82.92

# Columns of register files from the west edge, a tapped channel between
export SRAM_COLUMN_CHANNEL = 15.0

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_bank.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins_bank.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_partition.tcl

# ============================================================================
# Routing
# ============================================================================
export MAX_ROUTING_LAYER = M6
