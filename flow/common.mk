# ----------------------------------------------------------------------------
# common.mk : layout settings shared by every hardening level
# ----------------------------------------------------------------------------

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export PROJECT_ROOT    ?= $(abspath $(FLOW_CONFIG_DIR)/..)
export LEVEL_BUILD_DIR ?= $(PROJECT_ROOT)/build/$(DESIGN_NAME)
export CONSTRAINTS_DIR ?= $(PROJECT_ROOT)/constraints
export FLOW_SCRIPTS    := $(FLOW_CONFIG_DIR)/scripts

include $(FLOW_CONFIG_DIR)/grades.mk

# ============================================================================
# Speed grade
# ============================================================================
# The constraints read the clk period from CLK_PERIOD.
export GRADE ?= 1062
export CLK_PERIOD := $(clk_period_$(GRADE))
ifeq ($(CLK_PERIOD),)
  $(error GRADE $(GRADE) is not one of $(GRADES))
endif

# Settings of the grade entry that the constraints and hooks read
export BUDGET_SET := $(budget_set_$(GRADE))
export CLOCK_RULE := $(clock_rule_$(GRADE))

# ============================================================================
# Platform
# ============================================================================
export PLATFORM     = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export SRAM_MASTER  = fakeregfile_128x64
export SRAM_LEF     = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
export SRAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# The register files have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Corners
# ============================================================================
# The register file has a typical view only, so it is read at both corners.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# The typical corner serves only the partitions' timing views, which the
# abstract stage writes one corner a run.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYPICAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================
export SDC_FILE            = $(CONSTRAINTS_DIR)/$(DESIGN_NAME).sdc
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD_DIR)/synth/synth.v

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# forced here. DFFHQx4 and DFFLQx4 have a Q output and no scan twin. The scan
# cells go in only after the floorplan, so synthesis alone bars them, and the
# resizer can still size the scan flops that the swap puts in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export SYNTH_DONT_USE_CELLS    = $(DONT_USE_CELLS) SDF*

# ============================================================================
# Floorplan
# ============================================================================
export PLACE_SITE        = asap7sc7p5t
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Hold repair at the register file pins needs about five buffers an input,
# some 130 um2 along a column of two. A strip of this width from each pin
# edge, row halo included, is kept free of the first placement for them.
export SRAM_HOLD_STRIP = 5.0

# ============================================================================
# Scan
# ============================================================================
# Flops become scan flops after the floorplan and are stitched by location
# after the first global placement.
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY = 0.60

# ============================================================================
# Clock tree
# ============================================================================
# Timing repair after the tree runs in POST_CTS_TCL, once the constraints
# have been read again against the built tree. The flow unsets SDC_FILE in
# that stage, so the path goes under a name of its own.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE         = $(SDC_FILE)

# Hold is repaired at both corners. A partition's hold reads 4 to 6 ps
# worse inside the top than alone, and sign-off reads up to 4 ps less than
# the flow's estimate, so a partition keeps 16 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 16

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_check.tcl

# ============================================================================
# Finishing
# ============================================================================
# Fillers go in after detailed routing, so no decap cell is used: their
# metal could break spacing to the wires. A gap takes a filler of its
# neighbours' Vt, so every Vt is listed. The platform appends its own list
# for each Vt, decaps included, hence the override.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_post.tcl

# Each stage writes its own timing report (stage_report.tcl) instead.
export SKIP_REPORT_METRICS = 1
