# ----------------------------------------------------------------------------
# Makefile : synthesis and layout of the hardening levels
# ----------------------------------------------------------------------------

THREADS         ?= 4
SLVT_MAX_SHARE  ?= 0.28
FLOW_HOME       ?= /opt/orfs/flow
DESIGNS_DIR     ?= designs
CONSTRAINTS_DIR ?= constraints
BUILD_DIR       ?= build

PARTITIONS := tue_bank tue_norm
LEVELS     := $(PARTITIONS) tue_top

SHELL := /bin/bash

include tools/tools.mk

# Every stage already takes THREADS threads.
.NOTPARALLEL:

.PHONY: all synth floorplan place versions
all: place

synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))

versions:
	@$(tool_versions)

# ============================================================================
# Stamps
# ============================================================================
# A stage runs again only when the content of its inputs changes: the hash of
# its input files, its settings and the stamp of the stage before it is kept
# in build/LEVEL/stamps/STAGE.hash once the stage has passed. File dates play
# no part.

level_dir = $(abspath $(BUILD_DIR))/$(1)

source_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# $(call stage,LEVEL,STAGE,PREVIOUS_STAGE,INPUT_FILES,SETTINGS,OUTPUTS,COMMAND)
define stage
	@set -e; \
	stamps=$(call level_dir,$(1))/stamps; \
	mkdir -p $$stamps $(call level_dir,$(1))/logs; \
	if [ -n "$(3)" ] && [ ! -f $$stamps/$(3).hash ]; then \
	  echo "ERROR: $(1) $(2): stage $(3) has not passed"; exit 1; \
	fi; \
	hash=$$( { if [ -n "$(3)" ]; then cat $$stamps/$(3).hash; fi; \
	           echo '$(strip $(5))'; \
	           sha256sum $(sort $(4)); } | sha256sum | cut -c1-64 ); \
	if [ -f $$stamps/$(2).hash ] && [ "$$(cat $$stamps/$(2).hash)" = "$$hash" ] \
	   && ls $(6) > /dev/null 2>&1; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$stamps/$(2).hash; \
	  log=$(call level_dir,$(1))/logs/$(2).log; \
	  echo "$(1) $(2): running, log $$log"; \
	  start=$$(date +%s); \
	  if ! ( $(7) ) > $$log 2>&1; then \
	    tail -n 30 $$log; echo "ERROR: $(1) $(2) failed, see $$log"; exit 1; \
	  fi; \
	  echo $$hash > $$stamps/$(2).hash; \
	  echo "$$(( $$(date +%s) - start ))" > $$stamps/$(2).seconds; \
	  echo "$(1) $(2): passed in $$(cat $$stamps/$(2).seconds) s"; \
	fi
endef

# ============================================================================
# Stock flow
# ============================================================================
# $(call flow,LEVEL) runs the flow's Makefile with the level's settings and
# every result under build/LEVEL.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
  PROJECT_ROOT=$(CURDIR) \
  CONSTRAINTS_DIR=$(abspath $(CONSTRAINTS_DIR)) \
  LEVEL_BUILD_DIR=$(call level_dir,$(1)) \
  WORK_HOME=$(call level_dir,$(1)) \
  RESULTS_DIR=$(call level_dir,$(1))/results \
  LOG_DIR=$(call level_dir,$(1))/logs/flow \
  REPORTS_DIR=$(call level_dir,$(1))/reports \
  OBJECTS_DIR=$(call level_dir,$(1))/objects \
  $(PNR_TOOL_VARS)

flow_vars := SDC_FILE SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL \
             SYNTH_DONT_USE_CELLS SYNTH_BLACKBOXES

# Hook scripts named after another level (pins_norm.tcl) or, at the top,
# after the partitions (pdn_partition.tcl) are left out of a level's inputs.
level_scripts = $(filter-out \
  $(foreach other,$(filter-out $(1),$(LEVELS)),flow/scripts/%_$(subst tue_,,$(other)).tcl) \
  $(if $(filter $(PARTITIONS),$(1)),,flow/scripts/%_partition.tcl), \
  $(wildcard flow/scripts/*.tcl))

config_files = flow/common.mk flow/$(1).mk tools/tools.mk
layout_files = $(call config_files,$(1)) $(call level_scripts,$(1)) \
               $(abspath $(CONSTRAINTS_DIR))/$(1).sdc

abstract_files = $(foreach block,$(PARTITIONS),$(addprefix $(call level_dir,$(block))/abstract/$(block),.lef _slow.lib _fast.lib))

# ============================================================================
# Levels
# ============================================================================
define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) clean-$(1)

synth-$(1): $(if $(filter tue_top,$(1)),$(addprefix abstract-,$(PARTITIONS)))
	$$(call stage,$(1),synth,,\
	  $(DESIGNS_DIR)/$(1).json $$(call source_list,$(DESIGNS_DIR)/$(1).json) \
	  tools/synth.tcl $$(call config_files,$(1)) $(abspath $(CONSTRAINTS_DIR))/$(1).sdc \
	  $(if $(filter tue_top,$(1)),$(abstract_files)),\
	  $(FLOW_HOME) $(SLVT_MAX_SHARE) $$(SYNTH_SETTINGS),\
	  $(call level_dir,$(1))/synth/synth.v,\
	  mkdir -p $(call level_dir,$(1))/synth && \
	  $$(call flow,$(1)) $(addprefix print-,$(flow_vars)) > $(call level_dir,$(1))/synth/flow.vars && \
	  $$(call synthesize,$(1),$(DESIGNS_DIR)/$(1).json,$(call level_dir,$(1))/synth,$(call level_dir,$(1))/synth/flow.vars))

floorplan-$(1): synth-$(1)
	$$(call stage,$(1),floorplan,,\
	  $(call level_dir,$(1))/synth/synth.v $$(call layout_files,$(1)),\
	  $(FLOW_HOME) $$(PNR_SETTINGS),\
	  $(call level_dir,$(1))/results/2_floorplan.odb,\
	  $$(call flow,$(1)) do-yosys do-1_synth do-floorplan)

place-$(1): floorplan-$(1)
	$$(call stage,$(1),place,floorplan,\
	  $$(call layout_files,$(1)),\
	  $(FLOW_HOME) $$(PNR_SETTINGS),\
	  $(call level_dir,$(1))/results/3_place.odb,\
	  $$(call flow,$(1)) do-place)

clean-$(1):
	rm -rf $(call level_dir,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Partition abstracts
# ============================================================================
# The top reads each partition as a block: its LEF and one Liberty view a
# corner, written from the placed database in a folder of their own. Each
# view is written in a run of its own, because with both corners loaded the
# fast view takes the slow clock-to-output times. The constraints lose their
# set_driving_cell lines there: these name a library of the slow corner,
# which the fast run lacks, and would add the driver's delay to every arc.
define abstract_rules
.PHONY: abstract-$(1)
abstract-$(1): place-$(1)
	$$(call stage,$(1),abstract,place,\
	  $$(call layout_files,$(1)),\
	  $(FLOW_HOME) $$(PNR_SETTINGS) 3_place,\
	  $(call level_dir,$(1))/abstract/$(1).lef,\
	  work=$(call level_dir,$(1))/abstract/work && \
	  rm -rf $$$$work && mkdir -p $$$$work && \
	  cp $(call level_dir,$(1))/results/3_place.odb $$$$work/ && \
	  grep -v '^set_driving_cell' $(call level_dir,$(1))/results/3_place.sdc > $$$$work/3_place.sdc && \
	  for corner in slow fast; do \
	    $$(call flow,$(1)) RESULTS_DIR=$$$$work ABSTRACT_SOURCE=3_place CORNERS=$$$$corner \
	      do-generate_abstract && \
	    cp $$$$work/$(1)_$$$$corner.lib $(call level_dir,$(1))/abstract/ || exit 1; \
	  done && \
	  cp $$$$work/$(1).lef $(call level_dir,$(1))/abstract/)
endef

$(foreach block,$(PARTITIONS),$(eval $(call abstract_rules,$(block))))

# ============================================================================
# Simulation and equivalence
# ============================================================================
# The simulator and equivalence commands are defined in tools/tools.mk as
# simulate and equivalence.

# ============================================================================
# Sign-off and continuous integration
# ============================================================================
SIGNOFF      ?= signoff
PYTHON       ?= python3
PICTURE_WIDTH ?= 1200
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := $(BUILD_DIR)/signoff-ci

.PHONY: check-tools bench mutants ci ci-layout ci-early

check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "ERROR: $$tool is not installed"; exit 1; }; \
	done

# Each sign-off run gets a folder of its own, because a run empties it.
bench:
	$(SIGNOFF) run signoff/tue_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/bench

mutants: bench
	$(SIGNOFF) run signoff/tue_top.toml --only mutants -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/mutants

# DEF of a placed level, for the checks that OpenROAD and sign-off run
define def_rules
.PHONY: def-$(1) picture-$(1)
def-$(1): place-$(1)
	DESIGN_ODB=$(call level_dir,$(1))/results/3_place.odb \
	DESIGN_DEF=$(call level_dir,$(1))/results/3_place.def \
	  $$(call layout_script,scripts/write_def.tcl) > $(call level_dir,$(1))/logs/write_def.log 2>&1

# The picture is drawn by KLayout from the DEF and the LEF views
picture-$(1): def-$(1)
	DESIGN_DEF=$(call level_dir,$(1))/results/3_place.def \
	EXTRA_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(wildcard $(foreach block,$(PARTITIONS),$(call level_dir,$(block))/abstract/$(block).lef))" \
	PICTURE_PNG=$(call level_dir,$(1))/$(1)_place.png PICTURE_WIDTH=$(PICTURE_WIDTH) FLOW_HOME=$(FLOW_HOME) \
	  $(PYTHON) scripts/picture.py > $(call level_dir,$(1))/logs/picture.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call def_rules,$(level))))

# Constraints and taps of every level before routing
early-tue_bank: def-tue_bank
	$(SIGNOFF) run signoff/tue_bank.toml --early $(call level_dir,tue_bank)/results/3_place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/early-tue_bank

early-tue_norm: def-tue_norm
	$(SIGNOFF) run signoff/tue_norm.toml --early $(call level_dir,tue_norm)/results/3_place.def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/early-tue_norm

early-tue_top: synth-tue_top
	$(SIGNOFF) run signoff/tue_top.toml --early $(call level_dir,tue_top)/synth/synth.v \
	  -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early-tue_top

ci-early: early-tue_bank early-tue_norm early-tue_top

# Layout checks of the placed tap bank, the main partition
ci-layout: place-tue_bank
	$(MAKE) --no-print-directory -f scripts/checks/checks.mk BUILD_DIR=$(BUILD_DIR) \
	  selftest check-tue_bank check-placed-tue_bank
	$(MAKE) --no-print-directory equiv-placed-selftest equiv-placed-tue_bank

# The README's test command
ci: check-tools bench mutants sim-four-state ci-layout ci-early
