# ----------------------------------------------------------------------------
# tue_norm.mk : layout settings of the step normalizer partition
# ----------------------------------------------------------------------------

export DESIGN_NAME = tue_norm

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
# 53% utilization of 80 x 65.2 um, from the first placement's 2,602 um2 of
# cells and register file, core 1.08 um inside each edge.
export DIE_AREA  = 0 0 80 65.2
export CORE_AREA = 1.08 1.08 78.92 64.12

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_norm.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins_norm.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_partition.tcl

# ============================================================================
# Routing
# ============================================================================
export MAX_ROUTING_LAYER = M6

# ============================================================================
# 1,125 MHz grade
# ============================================================================
# At 888 ps the repair in timing-driven placement took the normalizer from
# 20.7% SLVT cells to 32.9%, and 28.0% remained after routing, on the
# limit. Slack above the margin is given back for leakage after global
# routing (grt_post.tcl), which swaps SLVT cells off the paths that do not
# need them.
ifeq ($(GRADE),1125)
export RECOVER_POWER_PERCENT = 100
export RECOVER_POWER_MARGIN  = 20
endif
