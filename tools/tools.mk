# ----------------------------------------------------------------------------
# tools.mk : how each step calls its tool
# ----------------------------------------------------------------------------

THREADS ?= 4

GATESYN := gatesyn
LAYPNR  := $(shell command -v laypnr)
POPPY   := poppy
EQCHECK := eqcheck

# ============================================================================
# Synthesis
# ============================================================================
# Constraints source the sign-off helpers from here.
SDC_READ_DIRS ?= /opt/signoff

# Price of leakage on the SLVT twins: 0.08 held tue_norm at 23% SLVT cells,
# against 32% at the default of 0.04, for 0.3% more cell area.
SYNTH_LEAK_PRICE ?= 0.08

# Settings that enter the stage stamps beside the files
SYNTH_SETTINGS = $(shell $(GATESYN) --version 2>&1) leak_price=$(SYNTH_LEAK_PRICE) \
                 sdc_dirs=$(SDC_READ_DIRS)

# $(call synthesize,LEVEL,FILE_LIST,OUT_DIR,FLOW_VARS)
# FLOW_VARS holds the flow's settings for the level, one "NAME: value" a line.
# With a run record, an SDC command that fails ends the run with exit code 2
# instead of a warning.
flow_value = $$(sed -n 's/^$(2): //p' $(1))

define synthesize
$(GATESYN) --run-record $(3)/run.json tools/synth.tcl \
  -design     $(1) \
  -list       $(2) \
  -out        $(3) \
  -sdc        "$(call flow_value,$(4),SDC_FILE)" \
  -libs       "$(call flow_value,$(4),SLOW_LIB_FILES)" \
  -lefs       "$(call flow_value,$(4),TECH_LEF) $(call flow_value,$(4),SC_LEF) $(call flow_value,$(4),ADDITIONAL_LEFS)" \
  -rc         "$(call flow_value,$(4),SET_RC_TCL)" \
  -dont_use   "$(call flow_value,$(4),SYNTH_DONT_USE_CELLS)" \
  -blackboxes "$(call flow_value,$(4),SYNTH_BLACKBOXES)" \
  -sdc_dirs   "$(SDC_READ_DIRS)" \
  -leak_price $(SYNTH_LEAK_PRICE) \
  -slvt_max   $(SLVT_MAX_SHARE) \
  -threads    $(THREADS)
endef

# ============================================================================
# Place and route
# ============================================================================
# laypnr runs the stock flow's Tcl in place of openroad.
PNR_TOOL_VARS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
PNR_SETTINGS  = $(shell $(LAYPNR) -version 2>&1)

# ============================================================================
# Simulation
# ============================================================================
# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# ============================================================================
# Equivalence
# ============================================================================
# $(call equivalence,JOB_FILE)
equivalence = $(EQCHECK) --config $(1)

# Settings that enter the stamp of the ECO's equivalence stage
EQUIV_SETTINGS = $(shell $(EQCHECK) --version 2>&1)

# ============================================================================
# Versions
# ============================================================================
tool_versions = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version

# ============================================================================
# Commands for the project's own scripts
# ============================================================================
# The tools that the build needs, checked by make check-tools
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# $(call layout_script,SCRIPT) runs an OpenROAD Tcl script in the layout tool
layout_script = $(LAYPNR) -exit -no_init $(1)
include tools/ci.mk
