# ----------------------------------------------------------------------------
# checks.mk : layout checks of the placed levels
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include tools/tools.mk
include flow/grades.mk
include flow/spares/spares.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
LEVELS    := $(FOLDERS)

# The checks run in the tool that the flow runs as OpenROAD.
OPENROAD_EXE := $(patsubst OPENROAD_EXE=%,%,$(filter OPENROAD_EXE=%,$(PNR_TOOL_VARS)))

settings_names := DESIGN_NAME CORE_AREA MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER

level_dir = $(abspath $(BUILD_DIR))/$(1)

# Each folder takes the settings of its module and grade (flow/grades.mk).
level_config = $(CURDIR)/flow/$(module_$(1)).mk GRADE=$(grade_$(1))

# Database of each level under build/LEVEL, from CHECK_ODB_LEVEL when given.
# A level with spare cells is checked on its final database, and its chain
# table is traced from that database.
check_odb  = $(call level_dir,$(1))/$(or $(CHECK_ODB_$(1)),results/3_place.odb)
chains_dir = $(call level_dir,$(1))/scan/$(basename $(notdir $(or $(CHECK_ODB_$(1)),results/3_place.odb)))

# A level with spare cells checked on a later database than its placement
# has its utilization judged on the placed area, measured first, plus the
# spare cells that build/LEVEL/spares/cells_added.txt names.
spare_final = $(and $(filter $(1),$(SPARE_FOLDERS)),$(filter-out results/3_place.odb,$(or $(CHECK_ODB_$(1)),results/3_place.odb)))
placed_odb  = $(call level_dir,$(or $(placed_folder_$(1)),$(1)))/results/3_place.odb
placed_area = $(call level_dir,$(1))/checks/placed_utilization.txt

# $(call run_check,LEVEL,CHECK,ENVIRONMENT), expanded twice inside level_rules
define run_check
	@mkdir -p $(call level_dir,$(1))/checks
	@log=$(call level_dir,$(1))/checks/$(2).log; \
	$(3) $(OPENROAD_EXE) -exit -no_init scripts/checks/$(2).tcl > $$$$log 2>&1; \
	status=$$$$?; grep -E '^(PASS|FAIL|ERROR) |^$(2):' $$$$log || tail -n 20 $$$$log; exit $$$$status
endef

.PHONY: selftest $(addprefix check-,$(LEVELS))

selftest:
	OPENROAD_EXE=$(OPENROAD_EXE) FLOW_HOME=$(FLOW_HOME) \
	SELFTEST_DIR=$(abspath $(BUILD_DIR))/checks/selftest scripts/checks/selftest.sh

define level_rules
.PHONY: check-floorplan-$(1) check-vt-$(1)
check-$(1): check-floorplan-$(1) check-vt-$(1)

# The settings are printed by the flow itself, with the platform's defaults.
check-floorplan-$(1):
	@mkdir -p $(call level_dir,$(1))/checks
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(call level_config,$(1)) PROJECT_ROOT=$(CURDIR) \
	  $(addprefix print-,$(settings_names)) > $(call level_dir,$(1))/checks/settings.txt
	@mkdir -p $(call chains_dir,$(1))
	@DESIGN_ODB=$(call check_odb,$(1)) CHAINS=$(call chains_dir,$(1))/chains.txt \
	  $(OPENROAD_EXE) -exit -no_init scripts/scan_chains.tcl > $(call chains_dir,$(1))/chains.log 2>&1; \
	  status=$$$$?; grep -E '^(ERROR )?scan_chains' $(call chains_dir,$(1))/chains.log \
	  || tail -n 20 $(call chains_dir,$(1))/chains.log; exit $$$$status
	$(if $(call spare_final,$(1)),$(call run_check,$(1),utilization,\
	  DESIGN_ODB=$(call placed_odb,$(1)) \
	  FLOW_SETTINGS=$(call level_dir,$(1))/checks/settings.txt \
	  UTILIZATION_REPORT=$(call placed_area,$(1))))
	$(call run_check,$(1),floorplan,\
	  DESIGN_ODB=$(call check_odb,$(1)) \
	  FLOW_SETTINGS=$(call level_dir,$(1))/checks/settings.txt \
	  SCAN_CHAINS=$(call chains_dir,$(1))/chains.txt \
	  $(if $(call spare_final,$(1)),PLACED_UTILIZATION=$(call placed_area,$(1)) \
	    SPARE_LIST=$(call level_dir,$(1))/spares/cells_added.txt))

check-vt-$(1):
	$(call run_check,$(1),vt_share,DESIGN_ODB=$(call check_odb,$(1)))

# The repairs after placement choose from every Vt, so the share is measured
# on the final database too.
.PHONY: check-vt-final-$(1)
check-vt-final-$(1):
	$(call run_check,$(1),vt_share,DESIGN_ODB=$(call level_dir,$(1))/results/6_final.odb)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Placed levels
# ============================================================================
placed_settings := DESIGN_NAME CORE_AREA SDC_FILE SLOW_LIB_FILES

# The database comes from PLACED_ODB when it is given, else as for the
# checks above.
define placed_rules
.PHONY: check-placed-$(1)
check-placed-$(1):
	@mkdir -p $(call level_dir,$(1))/checks
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(call level_config,$(1)) PROJECT_ROOT=$(CURDIR) \
	  $(addprefix print-,$(placed_settings)) > $(call level_dir,$(1))/checks/placed_settings.txt
	$(call run_check,$(1),placed,\
	  DESIGN_ODB=$(or $(PLACED_ODB),$(call check_odb,$(1))) \
	  FLOW_SETTINGS=$(call level_dir,$(1))/checks/placed_settings.txt)
endef

$(foreach level,$(LEVELS),$(eval $(call placed_rules,$(level))))
