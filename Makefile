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
include flow/grades.mk
include flow/spares/spares.mk

# Folders that the whole flow builds: every level of the released grade from
# rtl/, and every level of the 1,125 MHz grade and of its revision 2, whose
# tops are synthesized from the grade's patched copy
R2_FOLDERS   := tue_bank_1125_r2 tue_norm_1125_r2 tue_top_1125_r2
FLOW_FOLDERS := $(LEVELS) tue_bank_1125 tue_norm_1125 tue_top_1125 $(R2_FOLDERS)

# The tops of the 1,125 MHz grade are synthesized from copies that their
# source targets make.
GRADE_TOP := tue_top_1125
R2_TOP    := tue_top_1125_r2
design_file_$(GRADE_TOP)   = $(BUILD_DIR)/$(GRADE_TOP)/source/designs/$(GRADE_TOP).json
source_target_$(GRADE_TOP) = grade-source
design_file_$(R2_TOP)      = $(BUILD_DIR)/$(R2_TOP)/source/designs/$(R2_TOP).json
source_target_$(R2_TOP)    = r2-source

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

# Paths inside the checkout are hashed relative to it, so that a checkout
# moved elsewhere keeps its stamps.
local_paths = sed -e 's|$(abspath $(BUILD_DIR))/|build/|g' -e 's|$(CURDIR)/||g'

source_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# $(call stage,LEVEL,STAGE,PREVIOUS_STAGE,INPUT_FILES,SETTINGS,OUTPUTS,COMMAND)
define stage
	@set -e; \
	stamps=$(call level_dir,$(1))/stamps; \
	mkdir -p $$stamps $(call level_dir,$(1))/logs; \
	if [ -n "$(3)" ] && [ ! -f $$stamps/$(3).hash ]; then \
	  echo "ERROR: $(1) $(2): stage $(3) has not passed"; exit 1; \
	fi; \
	hash=$$( set -o pipefail; { if [ -n "$(3)" ]; then cat $$stamps/$(3).hash; fi; \
	           echo '$(strip $(5))' | $(local_paths); \
	           sha256sum $(sort $(4)) | $(local_paths) | LC_ALL=C sort -k 2; } \
	         | sha256sum | cut -c1-64 ) \
	  || { echo "ERROR: $(1) $(2): an input file can't be read"; exit 1; }; \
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
# $(call flow,FOLDER) runs the flow's Makefile with the settings of the
# folder's module and grade (flow/grades.mk) and every result under
# build/FOLDER.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(module_$(1)).mk \
  GRADE=$(grade_$(1)) \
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
# after the partitions (pdn_partition.tcl) are left out of a folder's inputs,
# and so are the scripts that run after the layout (views, ECO, hold repair
# under the crosstalk bound).
level_scripts = $(filter-out \
  $(foreach other,$(filter-out $(module_$(1)),$(LEVELS)),flow/scripts/%_$(subst tue_,,$(other)).tcl) \
  $(if $(filter $(PARTITIONS),$(module_$(1))),,flow/scripts/%_partition.tcl) \
  flow/scripts/write_views.tcl flow/scripts/eco_hold.tcl flow/scripts/hold_bound.tcl, \
  $(wildcard flow/scripts/*.tcl))

# Hooks that a level's settings name outside flow/scripts
level_hooks_tue_top = tools/grt_pre_top.tcl

config_files = flow/common.mk flow/grades.mk flow/$(module_$(1)).mk tools/tools.mk $(level_hooks_$(module_$(1)))
pnr_settings = $(FLOW_HOME) $(PNR_SETTINGS) $(PNR_TOOL_VARS) grade=$(grade_$(1))
level_sdc    = $(abspath $(CONSTRAINTS_DIR))/$(module_$(1)).sdc

# Partition views and GDS of a grade, which a top of that grade reads
abstract_files = $(foreach block,$(PARTITIONS),$(addprefix $(call level_dir,$(call grade_folder,$(block),$(1)))/abstract/$(block),.lef _slow.lib _fast.lib))
partition_gds  = $(foreach block,$(PARTITIONS),$(call level_dir,$(call grade_folder,$(block),$(1)))/results/6_final.gds)
partition_abstracts = $(foreach block,$(PARTITIONS),abstract-$(call grade_folder,$(block),$(1)))
partition_finishes  = $(foreach block,$(PARTITIONS),finish-$(call grade_folder,$(block),$(1)))

# A top's layout reads its grade's partition views, so they count as its inputs.
layout_files = $(call config_files,$(1)) $(call level_scripts,$(1)) $(call level_sdc,$(1)) \
               $(if $(filter tue_top,$(module_$(1))),$(call abstract_files,$(grade_$(1))))

# Design file of a folder's synthesis, and the target that makes it where it
# is a patched copy
design_file   = $(if $(design_file_$(1)),$(design_file_$(1)),$(DESIGNS_DIR)/$(module_$(1)).json)

# ============================================================================
# Levels
# ============================================================================
define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) clean-$(1)

synth-$(1): $(source_target_$(1)) $(if $(filter tue_top,$(module_$(1))),$(call partition_abstracts,$(grade_$(1))))
	$$(call stage,$(1),synth,,\
	  $$(call design_file,$(1)) $$(call source_list,$$(call design_file,$(1))) \
	  tools/synth.tcl $$(call config_files,$(1)) $(call level_sdc,$(1)) \
	  $(if $(filter tue_top,$(module_$(1))),$(call abstract_files,$(grade_$(1)))),\
	  $(FLOW_HOME) $(SLVT_MAX_SHARE) $$(SYNTH_SETTINGS) grade=$(grade_$(1)),\
	  $(call level_dir,$(1))/synth/synth.v,\
	  mkdir -p $(call level_dir,$(1))/synth && \
	  $$(call flow,$(1)) $(addprefix print-,$(flow_vars)) > $(call level_dir,$(1))/synth/flow.vars && \
	  CLK_PERIOD=$(clk_period_$(grade_$(1))) BUDGET_SET=$(budget_set_$(grade_$(1))) \
	  $$(call synthesize,$(module_$(1)),$$(call design_file,$(1)),$(call level_dir,$(1))/synth,$(call level_dir,$(1))/synth/flow.vars))

floorplan-$(1): synth-$(1)
	$$(call stage,$(1),floorplan,,\
	  $(call level_dir,$(1))/synth/synth.v $$(call layout_files,$(1)),\
	  $$(call pnr_settings,$(1)),\
	  $(call level_dir,$(1))/results/2_floorplan.odb,\
	  $$(call flow,$(1)) do-yosys do-1_synth do-floorplan)

place-$(1): floorplan-$(1)
	$$(call stage,$(1),place,floorplan,\
	  $$(call layout_files,$(1)),\
	  $$(call pnr_settings,$(1)),\
	  $(call level_dir,$(1))/results/3_place.odb,\
	  $$(call flow,$(1)) do-place)

clean-$(1):
	rm -rf $(call level_dir,$(1))
endef

$(foreach folder,$(FLOW_FOLDERS),$(eval $(call level_rules,$(folder))))

# Synthesis of the normalizer at 888 ps gave 32.8% SLVT cells at the leak
# price of 0.08, above the limit of 28%, and 20.8% at 0.12.
synth-tue_norm_1125 synth-tue_norm_1125_r2: SYNTH_LEAK_PRICE = 0.12

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================
# Each stage saves its database under build/LEVEL/results: 4_cts, 5_1_grt,
# 5_2_route, then 6_final with its DEF, netlist, parasitics and GDS. Global
# routing is a stage of its own, so that a run can be judged there before
# detailed routing starts.
define route_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) finish-$(1)

cts-$(1): place-$(1)
	$$(call stage,$(1),cts,place,\
	  $$(call layout_files,$(1)),\
	  $$(call pnr_settings,$(1)),\
	  $(call level_dir,$(1))/results/4_cts.odb,\
	  $$(call flow,$(1)) do-cts)

grt-$(1): cts-$(1)
	$$(call stage,$(1),grt,cts,\
	  $$(call layout_files,$(1)),\
	  $$(call pnr_settings,$(1)),\
	  $(call level_dir,$(1))/results/5_1_grt.odb,\
	  $$(call flow,$(1)) do-5_1_grt)

route-$(1): grt-$(1)
	$$(call stage,$(1),route,grt,\
	  $$(call layout_files,$(1)),\
	  $$(call pnr_settings,$(1)),\
	  $(call level_dir,$(1))/results/5_2_route$(if $(filter $(R2_FOLDERS),$(1)),_base).odb,\
	  $$(call flow,$(1)) do-5_2_route \
	  $(if $(filter $(R2_FOLDERS),$(1)),&& mv $(call level_dir,$(1))/results/5_2_route.odb $(call level_dir,$(1))/results/5_2_route_base.odb))

endef

$(foreach folder,$(FLOW_FOLDERS),$(eval $(call route_rules,$(folder))))

define finish_rules
finish-$(1): route-$(1) $(if $(filter tue_top,$(module_$(1))),$(call partition_finishes,$(grade_$(1))))
	$$(call stage,$(1),finish,route,\
	  $$(call layout_files,$(1)) $(if $(filter tue_top,$(module_$(1))),$(call partition_gds,$(grade_$(1)))),\
	  $$(call pnr_settings,$(1)),\
	  $(addprefix $(call level_dir,$(1))/results/6_final,.odb .def .v .spef .gds),\
	  $$(call flow,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
endef

$(foreach folder,$(filter-out $(SPARE_FOLDERS),$(FLOW_FOLDERS)),$(eval $(call finish_rules,$(folder))))

# ============================================================================
# Spare cells
# ============================================================================
# The grade's levels are built by the same flow to routing and fill. A spare
# stage then adds the clusters to the routed database with every cell locked
# (flow/spares/insert.tcl), and writes 6_1_fill.odb, from which the finish
# stage extracts and streams as before. The clusters go to build/LEVEL/spares.
# $(call spare_flow,FOLDER,BASE_ODB,BASE_SDC)
spare_flow = mkdir -p $(call level_dir,$(1))/spares && \
  ln -sf $(2) $(call level_dir,$(1))/spares/base.odb && \
  ln -sf $(3) $(call level_dir,$(1))/spares/base.sdc && \
  SPARE_DIR=$(call level_dir,$(1))/spares SPARE_SHARE=$(SPARE_SHARE) SPARE_PITCH=$(SPARE_PITCH) \
  SPARE_CLOCK_TOLERANCE=$(SPARE_CLOCK_TOLERANCE) SPARE_ANCHORS="$(spare_anchors_$(1))" \
  SPARE_UNGATED_LEAF=$(spare_ungated_$(grade_$(1))) SPARE_REGIONS="$(call spare_regions,$(1))" \
  $(call flow,$(1)) RUN_SCRIPT=$(CURDIR)/flow/spares/insert.tcl RUN_LOG_NAME_STEM=spares run

define spare_partition_rules
.PHONY: fill-$(1) spares-$(1) finish-$(1)
fill-$(1): $(if $(filter $(R2_FOLDERS),$(1)),hold,route)-$(1)
	$$(call stage,$(1),fill,$(if $(filter $(R2_FOLDERS),$(1)),hold,route),\
	  $$(call layout_files,$(1)),\
	  $$(call pnr_settings,$(1)),\
	  $(call level_dir,$(1))/results/5_route.odb,\
	  $$(call flow,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc)

spares-$(1): fill-$(1)
	$$(call stage,$(1),spares,fill,\
	  $$(call layout_files,$(1)) flow/spares/insert.tcl flow/spares/spares.mk,\
	  $$(call pnr_settings,$(1)) $$(call spare_settings,$(1)),\
	  $(call level_dir,$(1))/results/6_1_fill.odb,\
	  $$(call spare_flow,$(1),$(call level_dir,$(1))/results/5_route.odb,$(call level_dir,$(1))/results/5_route.sdc))

finish-$(1): spares-$(1) $(if $(filter tue_top,$(module_$(1))),$(call partition_finishes,$(grade_$(1))))
	$$(call stage,$(1),finish,spares,\
	  $$(call layout_files,$(1)) $(if $(filter tue_top,$(module_$(1))),$(call partition_gds,$(grade_$(1)))),\
	  $$(call pnr_settings,$(1)),\
	  $(addprefix $(call level_dir,$(1))/results/6_final,.odb .def .v .spef .gds),\
	  $$(call flow,$(1)) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
endef

$(foreach folder,$(filter $(SPARE_FOLDERS),$(FLOW_FOLDERS)),$(eval $(call spare_partition_rules,$(folder))))

# ============================================================================
# Hold under the crosstalk bound
# ============================================================================
# Revision 2 repairs hold on the routed database as a stage of its own, timed
# at FF on the layout tool's extraction with every coupling capacitance times
# 0 on early paths and times 2 on late paths, as the crosstalk bound reads
# sign-off's (flow/scripts/hold_bound.tcl). The router's database stays as
# 5_2_route_base.odb, and the repaired one becomes 5_2_route.odb, from which
# fill goes on. The extraction margin of each level covers the layout tool's
# extraction against sign-off's: the largest difference at an endpoint near
# the margin was 3.0 ps in the normalizer, 7.3 ps in the bank and 13.4 ps at
# the top, 7.2 ps at the top's median (release 1.3's grade under the bound).
# At the top a file of boundary margins adds each partition's port-register
# change under the bound.
hold_extraction_margin_tue_bank_1125_r2 := 8
hold_extraction_margin_tue_norm_1125_r2 := 4
hold_extraction_margin_tue_top_1125_r2  := 10
hold_margins_tue_top_1125_r2            := flow/hold/tue_top_1125_r2.margins

define hold_rules
.PHONY: hold-$(1)
hold-$(1): route-$(1)
	$$(call stage,$(1),hold,route,\
	  $$(call layout_files,$(1)) flow/scripts/hold_bound.tcl $(hold_margins_$(1)),\
	  $$(call pnr_settings,$(1)) margin=$(hold_extraction_margin_$(1)) factors=0/2,\
	  $(call level_dir,$(1))/results/5_2_route.odb,\
	  mkdir -p $(call level_dir,$(1))/hold && \
	  HOLD_IN_ODB=$(call level_dir,$(1))/results/5_2_route_base.odb \
	  HOLD_IN_SDC=$(call level_dir,$(1))/results/5_1_grt.sdc \
	  HOLD_OUT_ODB=$(call level_dir,$(1))/results/5_2_route.odb \
	  HOLD_DIR=$(call level_dir,$(1))/hold HOLD_EXTRACTION_MARGIN=$(hold_extraction_margin_$(1)) \
	  HOLD_EARLY_FACTOR=0 HOLD_LATE_FACTOR=2 \
	  HOLD_PIN_MARGINS=$(if $(hold_margins_$(1)),$(CURDIR)/$(hold_margins_$(1))) \
	  $$(call flow,$(1)) RUN_SCRIPT=$(CURDIR)/flow/scripts/hold_bound.tcl RUN_LOG_NAME_STEM=hold run && \
	  awk '/GRT-9010/ {line = $$$$0} /^hold bound: [0-9]+ cells added/ \
	       {print "global route with the hold cells: " (line == "" ? "no gcell edge over capacity" : line); exit}' \
	    $(call level_dir,$(1))/logs/flow/hold.log >> $(call level_dir,$(1))/hold/summary.txt && \
	  grep -q '^global route with the hold cells: ' $(call level_dir,$(1))/hold/summary.txt)
endef

$(foreach folder,$(R2_FOLDERS),$(eval $(call hold_rules,$(folder))))

.PHONY: cts route finish
cts:    $(addprefix cts-,$(LEVELS))
route:  $(addprefix route-,$(LEVELS))
finish: $(addprefix finish-,$(LEVELS))

# ============================================================================
# Released partitions
# ============================================================================
# The partitions of the released grade and of release 1.3's 1,125 MHz grade
# are frozen. Their views built here must equal the releases', listed in
# flow/eco/release_1_0.sha256 (P22) and flow/eco/release_1_3.sha256 (P36),
# whose top entries name tops that are no longer built.
.PHONY: frozen-views frozen-grade frozen-views-selftest
frozen-views: $(addprefix abstract-,$(PARTITIONS))
	@set -o pipefail; $(PYTHON) scripts/eco/release_files.py --build $(abspath $(BUILD_DIR)) \
	  --list flow/eco/release_1_0.sha256 $(addprefix --folder ,$(PARTITIONS)) | grep -v '^PASS'

frozen-grade: $(addprefix abstract-,$(tue_bank_folder_1125) $(tue_norm_folder_1125))
	@set -o pipefail; $(PYTHON) scripts/eco/release_files.py --build $(abspath $(BUILD_DIR)) \
	  --list flow/eco/release_1_3.sha256 --label "release 1.3" \
	  --folder $(tue_bank_folder_1125) --folder $(tue_norm_folder_1125) | grep -v '^PASS'

# The comparison must fail on a list with one wrong hash.
frozen-views-selftest:
	@mkdir -p $(abspath $(BUILD_DIR))/frozen
	@sed '0,/^[0-9a-f]\{64\}/s//0000000000000000000000000000000000000000000000000000000000000000/' \
	  flow/eco/release_1_0.sha256 > $(abspath $(BUILD_DIR))/frozen/selftest.sha256
	@if $(PYTHON) scripts/eco/release_files.py --build $(abspath $(BUILD_DIR)) \
	     --list $(abspath $(BUILD_DIR))/frozen/selftest.sha256 $(addprefix --folder ,$(PARTITIONS)) \
	     > $(abspath $(BUILD_DIR))/frozen/selftest.log 2>&1; then \
	  echo "ERROR frozen-views-selftest: a wrong hash went unnoticed"; exit 1; \
	else grep -m1 '^FAIL' $(abspath $(BUILD_DIR))/frozen/selftest.log; echo "frozen-views-selftest: the wrong hash was found"; fi

# ============================================================================
# 1,125 MHz grade sources
# ============================================================================
# The 1,125 MHz grade differs from rtl/ in STATUS, which shows the whole
# update count, and in ID. Its patches of the RTL and of the testbench and
# model are in designs/grade_1125, and the patched rtl/ must equal
# designs/grade_1125/rtl.sha256. The copy is made afresh at every call, for
# each top of the grade in its own folder, build/FOLDER/source, with a design
# file that carries the grade's clocks. The patches must touch no partition
# source, so the copy is refused when a patch names a file of a partition's
# design file. The partitions' design files carry the grade's clock too.
GRADE_PATCHES := designs/grade_1125/rtl.patch designs/grade_1125/test.patch
GRADE_HASHES  := designs/grade_1125/rtl.sha256
GRADE_DESIGN   = $(call level_dir,$(GRADE_TOP))/source/designs/$(GRADE_TOP).json

# $(call partition_files_untouched,PATCH...)
partition_files_untouched = \
  touched=$$(sed -n 's|^diff --git a/\(rtl/[^ ]*\) .*|\1|p' $(1) | sort -u); \
  [ -n "$$touched" ] || { echo "ERROR: no file named in $(1)"; exit 1; }; \
  for block in $(PARTITIONS); do \
    for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                     $(DESIGNS_DIR)/$$block.json); do \
      if echo "$$touched" | grep -qx "$$file"; then \
        echo "ERROR: a patch changes $$file, a source of $$block"; exit 1; \
      fi; \
    done; \
  done; \
  echo "patches change $$(echo $$touched | wc -w) files, none of a partition: $$(echo $$touched)"

# $(call grade_copy,TOP_FOLDER,GRADE)
grade_copy = \
  $(call partition_files_untouched,$(filter %rtl.patch,$(GRADE_PATCHES))) && \
  scripts/eco/patched_copy.sh $(BUILD_DIR)/$(1)/source $(GRADE_HASHES) $(1) $(GRADE_PATCHES) && \
  $(PYTHON) scripts/eco/grade_design.py --design $(design_file_$(1)) --out $(design_file_$(1)) \
    --clock clk=$(clk_period_$(2)) --clock aclk=$$((2 * $(clk_period_$(2)))) && \
  $(foreach block,$(PARTITIONS),\
    $(PYTHON) scripts/eco/grade_design.py --design $(DESIGNS_DIR)/$(block).json \
      --out $(call grade_design,$(call grade_folder,$(block),$(2))) --clock clk=$(clk_period_$(2)) &&) true

grade_design = $(call level_dir,$(1))/source/designs/$(1).json

.PHONY: grade-source grade-source-selftest r2-source r2-source-selftest
grade-source:
	@$(call grade_copy,$(GRADE_TOP),1125)

# The copy must be refused for a patch that does not apply, one that needs
# an offset, and an RTL patch without its tue_capture part. The file check
# must refuse a patch that changes a bank source.
GRADE_SELFTEST = $(BUILD_DIR)/$(GRADE_TOP)/source_selftest
grade-source-selftest:
	@mkdir -p $(GRADE_SELFTEST)
	@sed '/^diff --git a\/rtl\/tue_capture.sv/,/^diff --git a\/rtl\/tue_regs.sv/{/^diff --git a\/rtl\/tue_regs.sv/!d}' \
	  designs/grade_1125/rtl.patch > $(GRADE_SELFTEST)/no_capture.patch
	@for patches in tests/cases/eco/stale_context.patch tests/cases/eco/moved_hunk.patch \
	                "$(GRADE_SELFTEST)/no_capture.patch designs/grade_1125/test.patch"; do \
	  if scripts/eco/patched_copy.sh $(GRADE_SELFTEST)/copy $(GRADE_HASHES) $(GRADE_TOP) $$patches \
	       > $(GRADE_SELFTEST)/copy.log 2>&1; then \
	    echo "ERROR grade-source-selftest: the patches $$patches were taken"; exit 1; \
	  fi; \
	  echo "grade-source-selftest: $$(basename $$(echo $$patches | cut -d' ' -f1)) refused: $$(grep -m1 '^ERROR' $(GRADE_SELFTEST)/copy.log)"; \
	done
	@if ( $(call partition_files_untouched,tests/cases/eco/bank_source.patch) ); then \
	  echo "ERROR grade-source-selftest: a patch of a bank source was taken"; exit 1; \
	fi; echo "grade-source-selftest: the patch of a bank source was refused"

# Revision 2 of the grade takes the same copy into its own folder.
r2-source:
	@$(call grade_copy,$(R2_TOP),1125r2)

r2-source-selftest: grade-source-selftest

# The spare map of each grade with spares, a generated table in doc/ that the
# integration notes point to. No ECO uses the spares yet.
GRADE_SPARE_FOLDERS := $(tue_bank_folder_1125) $(tue_norm_folder_1125) $(GRADE_TOP)

.PHONY: spare-map spare-map-r2
spare-map: $(addprefix finish-,$(GRADE_SPARE_FOLDERS))
	$(PYTHON) scripts/spare_map.py $(foreach folder,$(GRADE_SPARE_FOLDERS),--level $(folder)=$(call level_dir,$(folder))/spares/clusters.txt) \
	  --out doc/spare_map.rst

spare-map-r2: $(addprefix finish-,$(R2_FOLDERS))
	$(PYTHON) scripts/spare_map.py $(foreach folder,$(R2_FOLDERS),--level $(folder)=$(call level_dir,$(folder))/spares/clusters.txt) \
	  --grade "revision 2 of the 1,125 MHz grade" --target spare-map-r2 --out doc/spare_map_r2.rst

# ============================================================================
# Partition abstracts
# ============================================================================
# The top reads each partition as a block: its LEF and one Liberty view a
# corner, from the routed database (ABSTRACT_FROM = finish), or from the
# placed one for the early checks of CI (place). Each view is written in a run of its own,
# because with both corners loaded the fast view takes the slow
# clock-to-output times. TIMING_VIEW drops the constraints' set_driving_cell
# lines, which would add the driver's delay to every arc.
ABSTRACT_FROM ?= finish
abstract_stage = $(ABSTRACT_FROM)
abstract_stem  = $(if $(filter finish,$(ABSTRACT_FROM)),6_final,3_place)

# $(call abstract_rules,FOLDER): the views keep the module's name.
define abstract_rules
.PHONY: abstract-$(1)
abstract-$(1): $(call abstract_stage,$(1))-$(1)
	$$(call stage,$(1),abstract,$(call abstract_stage,$(1)),\
	  $$(call layout_files,$(1)) flow/scripts/write_views.tcl,\
	  $$(call pnr_settings,$(1)) $(call abstract_stem,$(1)) views=slow+typical+fast,\
	  $(call level_dir,$(1))/abstract/$(module_$(1))_typical.lib,\
	  for corner in slow typical fast; do \
	    TIMING_VIEW=1 $$(call flow,$(1)) CORNERS=$$$$corner \
	      VIEW_SOURCE=$(call abstract_stem,$(1)) VIEW_DIR=$(call level_dir,$(1))/abstract \
	      RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	      run || exit 1; \
	  done)
endef

$(foreach folder,$(FLOW_FOLDERS),$(eval $(call abstract_rules,$(folder))))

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

.PHONY: check-tools bench bench-tue_top mutants ci ci-layout ci-early

check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "ERROR: $$tool is not installed"; exit 1; }; \
	done

# Each sign-off run gets a folder of its own, because a run empties it. The
# released top carries rtl/ as it stands, so coverage and mutants run on it.
bench: bench-tue_top

bench-tue_top:
	$(SIGNOFF) run signoff/tue_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/bench-tue_top

# The 1,125 MHz grade's bench runs on its patched copy at the grade's
# period, and each configuration of the grade gets the design check.
.PHONY: bench-$(GRADE_TOP) design-grade
bench-$(GRADE_TOP): grade-source
	$(SIGNOFF) run signoff/$(GRADE_TOP).toml --only design,bench -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/bench-$(GRADE_TOP)

design-grade: grade-source
	@for name in $(GRADE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$name.toml --only lock,design -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/design-$$name || exit 1; \
	done

# Revision 2's top runs the same bench on its own copy.
.PHONY: bench-$(R2_TOP) design-r2
bench-$(R2_TOP): r2-source
	$(SIGNOFF) run signoff/$(R2_TOP).toml --only design,bench -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/bench-$(R2_TOP)

design-r2: r2-source
	@for name in $(R2_FOLDERS); do \
	  $(SIGNOFF) run signoff/$$name.toml --only lock,design -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/design-$$name || exit 1; \
	done

mutants: bench-tue_top
	$(SIGNOFF) run signoff/tue_top.toml --only mutants -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/mutants

# Four-state simulation of each design file
SIM_DIR = $(abspath $(BUILD_DIR))/sim
.PHONY: sim-four-state sim-four-state-tue_top sim-four-state-$(GRADE_TOP) sim-four-state-$(R2_TOP)
sim-four-state: sim-four-state-tue_top sim-four-state-$(GRADE_TOP) sim-four-state-$(R2_TOP)

sim-four-state-tue_top:
	$(call four_state,designs/tue_top.json,$(SIM_DIR)/tue_top)

sim-four-state-$(GRADE_TOP): grade-source
	$(call four_state,$(GRADE_DESIGN),$(SIM_DIR)/$(GRADE_TOP))

sim-four-state-$(R2_TOP): r2-source
	$(call four_state,$(design_file_$(R2_TOP)),$(SIM_DIR)/$(R2_TOP))

# DEF of a placed level, for the checks that OpenROAD and sign-off run
define def_rules
.PHONY: def-$(1) picture-$(1)
def-$(1): place-$(1)
	DESIGN_ODB=$(call level_dir,$(1))/results/3_place.odb \
	DESIGN_DEF=$(call level_dir,$(1))/results/3_place.def \
	  $$(call layout_script,scripts/write_def.tcl) > $(call level_dir,$(1))/logs/write_def.log 2>&1

# The picture is drawn by KLayout from the DEF and the LEF views, of the
# finished layout when there is one, else of the placement. At the top the
# register files are placed from the partitions' own DEF. A level with spare
# cells has them marked. The copy in doc/ is the one that the documents show.
picture-$(1): $$(if $$(wildcard $(call level_dir,$(1))/results/6_final.def),,def-$(1))
	@mkdir -p $(call level_dir,$(1))/logs
	DESIGN_DEF=$$(call picture_def,$(1)) \
	MACRO_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	PARTITION_LEFS="$(if $(filter tue_top,$(module_$(1))),$(filter %.lef,$(call abstract_files,$(grade_$(1)))))" \
	PARTITION_DEFS="$(if $(filter tue_top,$(module_$(1))),$(foreach block,$(PARTITIONS),$(block)=$$(call picture_def,$(call grade_folder,$(block),$(grade_$(1))))))" \
	$(if $(filter $(1),$(SPARE_FOLDERS)),MARK_CELLS=$(call level_dir,$(1))/spares/cells_added.txt MARK_LABEL="spare cells") \
	PICTURE_PNG=$(call level_dir,$(1))/$(1).png PICTURE_WIDTH=$(PICTURE_WIDTH) FLOW_HOME=$(FLOW_HOME) \
	  $(PYTHON) scripts/picture.py > $(call level_dir,$(1))/logs/picture.log 2>&1 \
	  || { grep -v 'No mapping for layer' $(call level_dir,$(1))/logs/picture.log | tail -n 5; exit 1; }
	@tail -n 1 $(call level_dir,$(1))/logs/picture.log
	cp $(call level_dir,$(1))/$(1).png doc/layout_$(subst tue_,,$(1)).png
endef

picture_def = $(firstword $(wildcard $(call level_dir,$(1))/results/6_final.def) $(call level_dir,$(1))/results/3_place.def)

$(foreach folder,$(FLOW_FOLDERS),$(eval $(call def_rules,$(folder))))

# Gcell usage of the top after global routing: a table from the layout
# tool, then a summary by region and layer and a heat map
# $(call congestion_rules,FOLDER,PICTURE)
define congestion_rules
.PHONY: congestion-$(1)
congestion-$(1):
	@mkdir -p $(call level_dir,$(1))/congestion
	DESIGN_ODB=$(call level_dir,$(1))/results/5_1_grt.odb CONGESTION_TABLE=$(call level_dir,$(1))/congestion/gcells.csv \
	THREADS=$(THREADS) $$(call layout_script,scripts/congestion.tcl) > $(call level_dir,$(1))/congestion/table.log 2>&1 \
	  || { tail -n 5 $(call level_dir,$(1))/congestion/table.log; exit 1; }
	CONGESTION_TABLE=$(call level_dir,$(1))/congestion/gcells.csv \
	CONGESTION_SUMMARY=$(call level_dir,$(1))/congestion/summary.txt \
	CONGESTION_PNG=$(call level_dir,$(1))/congestion/$(notdir $(2)) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(PYTHON) scripts/congestion.py
	cp $(call level_dir,$(1))/congestion/$(notdir $(2)) $(2)
endef

$(eval $(call congestion_rules,tue_top,doc/congestion_top.png))
$(eval $(call congestion_rules,$(R2_TOP),doc/congestion_top_1125_r2.png))

# Global-route overflow of each finished top, from a fresh global route of
# its final placement without repair. Revision 2's top must stay at or below
# release 1.3's shipped top, 1,319 edges (run S54).
overflow_limit_$(R2_TOP) := 1319

# $(call overflow_judge,LOG,LIMIT)
overflow_judge = edges=$$(grep 'GRT-9010' $(1) | tail -n 1 | sed -n 's/.*\] \([0-9]*\) gcell edges exceed.*/\1/p'); \
  if [ -z "$$edges" ]; then echo "ERROR overflow: no edge count in $(1)"; exit 1; fi; \
  if [ $$edges -gt $(2) ]; then echo "FAIL overflow: $$edges edges, above $(2)"; exit 1; fi; \
  echo "PASS overflow: $$edges edges, at most $(2)"

.PHONY: overflow-tue_top overflow-$(GRADE_TOP) overflow-$(R2_TOP) overflow-selftest
overflow-tue_top overflow-$(GRADE_TOP) overflow-$(R2_TOP): overflow-%:
	@$(call flow,$*) RUN_SCRIPT=$(CURDIR)/flow/eco/overflow.tcl RUN_LOG_NAME_STEM=overflow run \
	  > $(call level_dir,$*)/logs/overflow.log 2>&1; status=$$?; \
	  line=$$(grep 'GRT-9010\|GRT-0101\|gcell edges exceed' $(call level_dir,$*)/logs/overflow.log | tail -n 1); \
	  if [ $$status -ne 0 ] || [ -z "$$line" ]; then \
	    tail -n 10 $(call level_dir,$*)/logs/overflow.log; echo "ERROR overflow-$*: no overflow figure"; exit 1; \
	  fi; echo "overflow-$*: $$line"
	@$(if $(overflow_limit_$*),$(call overflow_judge,$(call level_dir,$*)/logs/overflow.log,$(overflow_limit_$*)))

# The limit must fail on a route one edge above it.
overflow-selftest:
	@mkdir -p $(abspath $(BUILD_DIR))/checks
	@echo '[INFO GRT-9010] 1320 gcell edges exceed the adjusted capacity by 1734 tracks; all have free tracks.' \
	  > $(abspath $(BUILD_DIR))/checks/overflow_selftest.log
	@if ( $(call overflow_judge,$(abspath $(BUILD_DIR))/checks/overflow_selftest.log,$(overflow_limit_$(R2_TOP))) ); then \
	  echo "ERROR overflow-selftest: 1,320 edges went unnoticed"; exit 1; \
	fi; echo "overflow-selftest: 1,320 edges were refused"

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

# Each partition's timing views must rise in delay from fast to typical to
# slow at every delay arc: a view written with another corner loaded takes
# that corner's times, and a fast view with slow clock-to-output times hides
# hold misses at the top.
.PHONY: views-order views-order-selftest
views-order: $(addprefix abstract-,$(PARTITIONS))
	@for block in $(PARTITIONS); do \
	  views=$(abspath $(BUILD_DIR))/$$block/abstract/$$block; \
	  $(PYTHON) scripts/views_order.py --level $$block \
	    --fast $${views}_fast.lib --typical $${views}_typical.lib --slow $${views}_slow.lib || exit 1; \
	done

# The same on the partitions of the 1,125 MHz grade and of its revision 2
# $(call views_order_grade,GRADE)
views_order_grade = $(foreach block,$(PARTITIONS),\
	  views=$(call level_dir,$(call grade_folder,$(block),$(1)))/abstract/$(block); \
	  $(PYTHON) scripts/views_order.py --level $(call grade_folder,$(block),$(1)) \
	    --fast $${views}_fast.lib --typical $${views}_typical.lib --slow $${views}_slow.lib || exit 1;) true

.PHONY: views-order-grade views-order-r2
views-order-grade: $(foreach block,$(PARTITIONS),abstract-$(call grade_folder,$(block),1125))
	@$(call views_order_grade,1125)

views-order-r2: $(foreach block,$(PARTITIONS),abstract-$(call grade_folder,$(block),1125r2))
	@$(call views_order_grade,1125r2)

views-order-selftest: $(addprefix abstract-,$(PARTITIONS))
	@BUILD_DIR=$(abspath $(BUILD_DIR)) PYTHON=$(PYTHON) scripts/views_order_selftest.sh

# Hold repair to ECO_HOLD_MARGIN ps as an ECO on a finished level, routed
# incrementally into build/LEVEL/eco_hold. It leaves the level's own results as
# they are, so the sign-off runs are not affected: it shows whether such an
# edit routes, and at what cost.
ECO_HOLD_MARGIN ?= 15
.PHONY: $(addprefix eco-hold-,$(LEVELS))
$(addprefix eco-hold-,$(LEVELS)): eco-hold-%: finish-%
	@mkdir -p $(call level_dir,$*)/eco_hold
	@log=$(call level_dir,$*)/eco_hold/eco.log; echo "$* eco: running, log $$log"; \
	ECO_DIR=$(call level_dir,$*)/eco_hold ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) \
	  $(call flow,$*) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=eco run \
	  > $$log 2>&1; status=$$?; \
	grep -E '^eco |^\[(ERROR|WARNING) FLW' $$log || tail -n 20 $$log; exit $$status

# CI builds the partitions to placement only, so the top reads their placed
# views there.
ci-early:
	$(MAKE) --no-print-directory ABSTRACT_FROM=place early-tue_bank early-tue_norm early-tue_top \
	  views-order views-order-selftest

# Layout checks of the placed tap bank, the main partition
ci-layout: place-tue_bank
	$(MAKE) --no-print-directory -f scripts/checks/checks.mk BUILD_DIR=$(BUILD_DIR) \
	  selftest check-tue_bank check-placed-tue_bank
	$(MAKE) --no-print-directory -f tests/scan/scan_shift.mk BUILD_DIR=$(BUILD_DIR) \
	  scan-chains-selftest scan-shift scan-shift-cut LEVEL=tue_bank
	$(MAKE) --no-print-directory equiv-placed-selftest equiv-placed-tue_bank

# The README's test command
ci: check-tools grade-source-selftest bench bench-$(GRADE_TOP) \
  bench-$(R2_TOP) mutants design-grade design-r2 sim-four-state ci-layout ci-early

# ============================================================================
# Whole sign-off
# ============================================================================
# Every level of every grade to GDS, then the sign-off command on each, one
# run at a time, partitions first, and the project's own checks of every
# level.
TOPS          := tue_top $(GRADE_TOP) $(R2_TOP)
GRADE_LEVELS  := $(tue_bank_folder_1125) $(tue_norm_folder_1125) $(GRADE_TOP)
SIGNOFF_NAMES := $(LEVELS) $(GRADE_LEVELS) $(R2_FOLDERS)

.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_NAMES)) scan-shift

# A run that renews the figures of runs/signoff.csv is made with
# SIGNOFF_FLAGS=--record, and the release run with SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=

signoff-tue_bank signoff-tue_norm: signoff-%: finish-%
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$*

signoff-tue_bank_1125 signoff-tue_norm_1125: signoff-%: finish-% grade-source
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$*

signoff-tue_top: finish-tue_top signoff-tue_bank signoff-tue_norm
	$(SIGNOFF) run signoff/tue_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/tue_top

signoff-$(GRADE_TOP): finish-$(GRADE_TOP) grade-source signoff-tue_bank_1125 signoff-tue_norm_1125
	$(SIGNOFF) run signoff/$(GRADE_TOP).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$(GRADE_TOP)

signoff-tue_bank_1125_r2 signoff-tue_norm_1125_r2: signoff-%: finish-% r2-source
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$*

signoff-$(R2_TOP): finish-$(R2_TOP) r2-source signoff-tue_bank_1125_r2 signoff-tue_norm_1125_r2
	$(SIGNOFF) run signoff/$(R2_TOP).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/$(R2_TOP)

# Scan shift through every chain. The released grade's levels are read as
# placed. Every level with spare cells is read from its final database, so
# that its spare flops are on it, and a top of the grade takes its
# partitions' netlists from the same databases.
scan_odb = $(if $(filter $(SPARE_FOLDERS),$(1)),results/6_final.odb,results/3_place.odb)

# $(call scan_partition_odb,FOLDER): database of the partitions that a top reads
scan_partition_odb = $(call scan_odb,$(call grade_folder,tue_bank,$(grade_$(1))))

scan-shift: $(addprefix place-,$(FLOW_FOLDERS)) $(addprefix finish-,$(filter $(SPARE_FOLDERS),$(FLOW_FOLDERS)))
	$(MAKE) --no-print-directory -f tests/scan/scan_shift.mk BUILD_DIR=$(BUILD_DIR) \
	  scan-chains-selftest LEVEL=tue_bank
	$(foreach level,$(SIGNOFF_NAMES),\
	  $(MAKE) --no-print-directory -f tests/scan/scan_shift.mk BUILD_DIR=$(BUILD_DIR) \
	    scan-shift scan-shift-cut LEVEL=$(level) SCAN_ODB=$(call scan_odb,$(level)) \
	    PARTITION_ODB=$(call scan_partition_odb,$(level)) &&) true

# The released partitions are checked against their lists again at the
# end, after every stage of the run. The SLVT share is held on the final
# databases, after the repairs that follow placement; CI measures it at
# placement.
signoff: $(addprefix signoff-,$(TOPS)) frozen-views frozen-grade \
  views-order views-order-grade views-order-r2 views-order-selftest flat-timing clock-tree clock-tree-selftest \
  gds-partitions gds-partitions-selftest scan-shift sim-four-state frozen-views-selftest grade-source-selftest \
  spare-map crosstalk-selftest crosstalk \
  crosstalk-judge crosstalk-judge-selftest clock-rule clock-rule-selftest overflow-$(R2_TOP) overflow-selftest \
  spare-map-r2
	$(MAKE) --no-print-directory -f scripts/checks/checks.mk BUILD_DIR=$(BUILD_DIR) \
	  $(foreach level,$(SIGNOFF_NAMES),CHECK_ODB_$(level)=$(call scan_odb,$(level))) \
	  selftest $(addprefix check-floorplan-,$(SIGNOFF_NAMES)) $(addprefix check-placed-,$(SIGNOFF_NAMES)) \
	  $(addprefix check-vt-final-,$(SIGNOFF_NAMES))

# ============================================================================
# Partitions in the tops' GDS
# ============================================================================
# The partitions of both grades have the same pins and outline, so the cells
# that the GDS merge put into each top must be held to its grade's partition
# GDS.
GDS_CHECK_DIR = $(abspath $(BUILD_DIR))/checks/gds_partitions

# $(call gds_partitions,TOP_FOLDER,GRADE,LOG)
gds_partitions = $(PYTHON) scripts/checks/gds_partitions.py --top $(call level_dir,$(1))/results/6_final.gds \
  --top-cell tue_top $(foreach block,$(PARTITIONS),--partition $(block)=$(call level_dir,$(call grade_folder,$(block),$(2)))/results/6_final.gds) \
  --count tue_bank=4 --count tue_norm=1 > $(3) 2>&1

.PHONY: gds-partitions gds-partitions-selftest
gds-partitions:
	@mkdir -p $(GDS_CHECK_DIR)
	@$(foreach top,$(TOPS),\
	  $(call gds_partitions,$(top),$(grade_$(top)),$(GDS_CHECK_DIR)/$(top).log); status=$$?; \
	  cat $(GDS_CHECK_DIR)/$(top).log; [ $$status -eq 0 ] || exit 1;) true

# The grade's top must fail against the released partitions' GDS.
gds-partitions-selftest:
	@mkdir -p $(GDS_CHECK_DIR)
	@if $(call gds_partitions,$(GRADE_TOP),1062,$(GDS_CHECK_DIR)/selftest.log); then \
	  cat $(GDS_CHECK_DIR)/selftest.log; echo "ERROR gds-partitions-selftest: the released partitions went unnoticed"; exit 1; \
	fi; grep '^FAIL' $(GDS_CHECK_DIR)/selftest.log; echo "gds-partitions-selftest: the released partitions were found"

# ============================================================================
# Flat timing
# ============================================================================
# Each top with its grade's partitions, from each level's final netlist and
# SPEF, the partitions' parasitics read at every copy, at the slow and the
# fast corner and the grade's period.
FLAT_DIR = $(abspath $(BUILD_DIR))/flat

.PHONY: flat-timing flat-libs
flat-timing: $(foreach top,$(TOPS),flat-timing-$(top)-slow flat-timing-$(top)-fast)

flat-libs:
	@mkdir -p $(FLAT_DIR)
	@for corner in slow fast; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/tue_bank.mk \
	    PROJECT_ROOT=$(CURDIR) print-$${corner^^}_LIB_FILES \
	    | sed -n 's/^[A-Z_]*: //p' > $(FLAT_DIR)/$$corner.libs; \
	  [ -s $(FLAT_DIR)/$$corner.libs ] || { echo "ERROR: no $$corner Liberty list"; exit 1; }; \
	done

# $(call flat_partition,MODULE,TOP_FOLDER): final views of the top's partition
flat_partition = $(call level_dir,$(call grade_folder,$(1),$(grade_$(2))))/results/6_final

# $(call flat_rules,TOP_FOLDER,CORNER)
define flat_rules
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): flat-libs
	@mkdir -p $(FLAT_DIR)/$(1)
	CORNER=$(2) LIBS="$$$$(cat $(FLAT_DIR)/$(2).libs)" CLK_PERIOD=$(clk_period_$(grade_$(1))) \
	BUDGET_SET=$(budget_set_$(grade_$(1))) \
	TOP_NETLIST=$(call level_dir,$(1))/results/6_final.v TOP_SPEF=$(call level_dir,$(1))/results/6_final.spef \
	BANK_NETLIST=$(call flat_partition,tue_bank,$(1)).v BANK_SPEF=$(call flat_partition,tue_bank,$(1)).spef \
	NORM_NETLIST=$(call flat_partition,tue_norm,$(1)).v NORM_SPEF=$(call flat_partition,tue_norm,$(1)).spef \
	TOP_SDC=$(CURDIR)/constraints/tue_top.sdc \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)/$(2).log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL) |^flat_timing' $(FLAT_DIR)/$(1)/$(2).log || tail -n 20 $(FLAT_DIR)/$(1)/$(2).log; \
	  exit $$$$status
endef

$(foreach top,$(TOPS),$(foreach corner,slow fast,$(eval $(call flat_rules,$(top),$(corner)))))

# ============================================================================
# Crosstalk bound
# ============================================================================
# A static bound, reported and not judged: every coupling capacitance counts
# twice on late paths and not at all on early ones, read from sign-off's own
# parasitics of each shipped level, and flat across each shipped top. The
# same sessions at factor 1 give the reference. Sign-off's runs and the flat
# timing come first. See scripts/crosstalk/bound.py.
CROSSTALK_DIR    = $(abspath $(BUILD_DIR))/crosstalk
CROSSTALK_JOBS  ?= 8
CROSSTALK_FLAT_JOBS ?= 4
CROSSTALK_TOPS  := $(TOPS)
CROSSTALK_LEVELS := tue_bank tue_norm $(tue_bank_folder_1125) $(tue_norm_folder_1125) \
                    $(filter-out $(R2_TOP),$(R2_FOLDERS)) $(CROSSTALK_TOPS)
crosstalk_parasitics = $(abspath $(BUILD_DIR))/signoff/$(1)/parasitics
crosstalk_buses = --bus bin_bus=u_bank*/fwd_in* --bus bin_bus=u_bank*/fwd_out* \
  --bus tap_return=u_bank*/ret_out* --bus tap_return=u_bank*/pass_in* --bus tap_return=u_bank*/pass_out*

# $(call crosstalk_level,FOLDER): a partition, or a top with its grade's views
crosstalk_level = BUDGET_SET=$(budget_set_$(grade_$(1))) \
  $(PYTHON) scripts/crosstalk/bound.py --name $(1) --module $(module_$(1)) \
  --netlist $(call level_dir,$(1))/results/6_final.v --spef =$(call crosstalk_parasitics,$(1)) \
  --libs slow=$(FLAT_DIR)/slow.libs --libs fast=$(FLAT_DIR)/fast.libs \
  $(if $(filter tue_top,$(module_$(1))),\
    $(foreach block,$(PARTITIONS),$(foreach corner,slow fast,\
      --view $(corner)=$(call level_dir,$(call grade_folder,$(block),$(grade_$(1))))/abstract/$(block)_$(corner).lib)) \
    $(crosstalk_buses),--partition-level) \
  --sdc $(CURDIR)/constraints/$(module_$(1)).sdc --period $(clk_period_$(grade_$(1))) \
  --signoff $(abspath $(BUILD_DIR))/signoff/$(1)/report.json \
  --out $(CROSSTALK_DIR)/$(1) --jobs $(CROSSTALK_JOBS)

# $(call crosstalk_flat,TOP_FOLDER): the top with its partitions' netlists,
# each partition's parasitics read at every copy
crosstalk_flat = BUDGET_SET=$(budget_set_$(grade_$(1))) \
  $(PYTHON) scripts/crosstalk/bound.py --name flat-$(1) --module tue_top \
  --netlist $(call flat_partition,tue_bank,$(1)).v --netlist $(call flat_partition,tue_norm,$(1)).v \
  --netlist $(call level_dir,$(1))/results/6_final.v --spef =$(call crosstalk_parasitics,$(1)) \
  $(foreach bank,0 1 2 3,--spef u_bank$(bank)=$(call crosstalk_parasitics,$(call grade_folder,tue_bank,$(grade_$(1))))) \
  --spef u_norm=$(call crosstalk_parasitics,$(call grade_folder,tue_norm,$(grade_$(1)))) \
  --partitions u_bank0 u_bank1 u_bank2 u_bank3 u_norm --bus-nets $(CROSSTALK_DIR)/$(1)/bus_nets.tsv \
  --libs slow=$(FLAT_DIR)/slow.libs --libs fast=$(FLAT_DIR)/fast.libs \
  --sdc $(CURDIR)/constraints/tue_top.sdc --period $(clk_period_$(grade_$(1))) \
  --flat-log slow=$(FLAT_DIR)/$(1)/slow.log --flat-log fast=$(FLAT_DIR)/$(1)/fast.log \
  --out $(CROSSTALK_DIR)/flat-$(1) --jobs $(CROSSTALK_FLAT_JOBS)

.PHONY: crosstalk crosstalk-selftest $(addprefix crosstalk-,$(CROSSTALK_LEVELS)) $(addprefix crosstalk-flat-,$(CROSSTALK_TOPS))

$(foreach level,$(CROSSTALK_LEVELS),$(eval crosstalk-$(level): flat-libs ; @$$(call crosstalk_level,$(level)) > $(CROSSTALK_DIR)/$(level).log 2>&1; status=$$$$?; cat $(CROSSTALK_DIR)/$(level).log; exit $$$$status))
$(foreach top,$(CROSSTALK_TOPS),$(eval crosstalk-flat-$(top): crosstalk-$(top) flat-timing-$(top)-slow flat-timing-$(top)-fast ; @$$(call crosstalk_flat,$(top)) > $(CROSSTALK_DIR)/flat-$(top).log 2>&1; status=$$$$?; cat $(CROSSTALK_DIR)/flat-$(top).log; exit $$$$status))

$(addprefix crosstalk-,$(CROSSTALK_LEVELS)) $(addprefix crosstalk-flat-,$(CROSSTALK_TOPS)): | $(CROSSTALK_DIR)
$(CROSSTALK_DIR):
	@mkdir -p $@

crosstalk: $(addprefix crosstalk-,$(CROSSTALK_LEVELS)) $(addprefix crosstalk-flat-,$(CROSSTALK_TOPS))
	@cat $(foreach level,$(CROSSTALK_LEVELS) $(addprefix flat-,$(CROSSTALK_TOPS)),$(CROSSTALK_DIR)/$(level)/report.txt) \
	  > $(CROSSTALK_DIR)/report.txt
	@echo "crosstalk: bound of $(words $(CROSSTALK_LEVELS) $(CROSSTALK_TOPS)) levels in $(CROSSTALK_DIR)/report.txt"

# Revision 2's hold rows at FF are judged: every level and the flat top must
# meet hold in func and shift under the bound.
CROSSTALK_JUDGED := $(R2_FOLDERS) flat-$(R2_TOP)

.PHONY: crosstalk-judge crosstalk-judge-selftest
crosstalk-judge: crosstalk
	@$(PYTHON) scripts/crosstalk/judge.py $(foreach level,$(CROSSTALK_JUDGED),--report $(CROSSTALK_DIR)/$(level)/report.txt)

# The judge must fail on release 1.3's top, which misses hold under the
# bound, and on a report without its shift row.
crosstalk-judge-selftest:
	@for case in top_hold_missed shift_row_missing; do \
	  if $(PYTHON) scripts/crosstalk/judge.py --report tests/cases/crosstalk/$$case.txt > /dev/null 2>&1; then \
	    echo "ERROR crosstalk-judge-selftest: $$case was taken"; exit 1; \
	  fi; \
	  echo "crosstalk-judge-selftest: $$case refused: $$($(PYTHON) scripts/crosstalk/judge.py --report tests/cases/crosstalk/$$case.txt | grep -m1 FAIL)"; \
	done

# The bound must refuse the bank's parasitics with every coupling capacitance
# taken out.
crosstalk-selftest: | $(CROSSTALK_DIR)
	@mkdir -p $(CROSSTALK_DIR)/selftest/parasitics
	@for corner in SS FF; do \
	  awk '/^\*CAP/ {cap = 1; print; next} /^\*(RES|END)/ {cap = 0} !(cap && NF == 4)' \
	    $(call crosstalk_parasitics,tue_bank)/$$corner.spef > $(CROSSTALK_DIR)/selftest/parasitics/$$corner.spef; \
	done
	@if $(PYTHON) scripts/crosstalk/bound.py --name selftest --module tue_bank \
	     --netlist $(call level_dir,tue_bank)/results/6_final.v --spef =$(CROSSTALK_DIR)/selftest/parasitics \
	     --libs slow=$(FLAT_DIR)/slow.libs --libs fast=$(FLAT_DIR)/fast.libs --partition-level \
	     --sdc $(CURDIR)/constraints/tue_bank.sdc --period $(clk_period_1062) \
	     --out $(CROSSTALK_DIR)/selftest/out --jobs 1 > $(CROSSTALK_DIR)/selftest/selftest.log 2>&1; then \
	  echo "ERROR crosstalk-selftest: parasitics without coupling were taken"; exit 1; \
	fi; grep -m1 '^FAIL' $(CROSSTALK_DIR)/selftest/selftest.log; \
	echo "crosstalk-selftest: parasitics without coupling were refused"

# ============================================================================
# Clock spacing rule
# ============================================================================
# Revision 2 routes every clock net to a rule of at least twice the minimum
# spacing on each layer that carries its wires. The check traces the clock
# nets of each final DEF from its clock ports through buffers, inverters and
# clock gates to the register, register file and partition clock pins, with
# the LEF files that the flow reads for the folder. It reads the final DEFs as
# they stand and builds nothing.
CLOCK_RULE_DIR     ?= $(abspath $(BUILD_DIR))/checks/clock_rule
CLOCK_RULE_FOLDERS ?= tue_bank_1125_r2 tue_norm_1125_r2 tue_top_1125_r2

clock_rule_ports_tue_bank := clk
clock_rule_ports_tue_norm := clk
clock_rule_ports_tue_top  := clk aclk

# $(call clock_rule_lefs,FOLDER) lists the folder's LEF files in FOLDER.lefs.
clock_rule_lefs = [ -n "$(module_$(1))" ] || { echo "ERROR clock-rule: $(1) has no module in flow/grades.mk"; exit 1; }; \
  $(call flow,$(1)) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS > $(CLOCK_RULE_DIR)/$(1).lefs 2>&1 \
    && grep -q '^TECH_LEF: .' $(CLOCK_RULE_DIR)/$(1).lefs \
    || { cat $(CLOCK_RULE_DIR)/$(1).lefs; echo "ERROR clock-rule: no LEF list from the flow for $(1)"; exit 1; }

# $(call clock_rule,NAME,DEF,FOLDER,PORTS,LOG)
clock_rule = $(PYTHON) scripts/checks/clock_rule.py --name $(1) --def $(2) \
  --tech-lef "$$(awk '/^TECH_LEF:/ {print $$2}' $(CLOCK_RULE_DIR)/$(3).lefs)" \
  $$(awk '/^(SC_LEF|ADDITIONAL_LEFS):/ {for (i = 2; i <= NF; i++) printf "--lef %s ", $$i}' $(CLOCK_RULE_DIR)/$(3).lefs) \
  $(addprefix --clock-port ,$(4)) > $(5) 2>&1

.PHONY: clock-rule clock-rule-selftest
clock-rule:
	@mkdir -p $(CLOCK_RULE_DIR)
	@failed=0; \
	$(foreach folder,$(CLOCK_RULE_FOLDERS),\
	  $(call clock_rule_lefs,$(folder)); \
	  $(call clock_rule,$(folder),$(call level_dir,$(folder))/results/6_final.def,$(folder),$(clock_rule_ports_$(module_$(folder))),$(CLOCK_RULE_DIR)/$(folder).log) \
	    || failed=1; \
	  cat $(CLOCK_RULE_DIR)/$(folder).log;) \
	exit $$failed

# The hand-written gated tree must pass with its four clock nets, and so must
# the partition's final DEF. The same DEF with the rule taken off every other
# ruled net, or with the rule cut to the minimum spacing, must fail, and a
# DEF without nets must stop the check.
CLOCK_RULE_SELFTEST_FOLDER ?= tue_norm_1125_r2
CLOCK_RULE_SELFTEST_DEF    ?= $(call level_dir,$(CLOCK_RULE_SELFTEST_FOLDER))/results/6_final.def
CLOCK_RULE_SELFTEST_PORTS   = $(clock_rule_ports_$(module_$(CLOCK_RULE_SELFTEST_FOLDER)))
CLOCK_RULE_WORK             = $(CLOCK_RULE_DIR)/selftest
CLOCK_RULE_CASES           := tests/cases/clock_rule

# $(call clock_rule_expect,NAME,DEF,PORTS,STATUS,PATTERN)
define clock_rule_expect
	@$(call clock_rule,$(1),$(2),$(CLOCK_RULE_SELFTEST_FOLDER),$(3),$(CLOCK_RULE_WORK)/$(1).log); status=$$?; \
	if [ $$status -ne $(4) ] || ! grep -q -E '$(5)' $(CLOCK_RULE_WORK)/$(1).log; then \
	  cat $(CLOCK_RULE_WORK)/$(1).log; \
	  echo "ERROR clock-rule-selftest: $(1) ended with status $$status, expected $(4) and '$(5)'"; exit 1; \
	fi; \
	grep -m1 -E '^(PASS|FAIL) ' $(CLOCK_RULE_WORK)/$(1).log; echo "clock-rule-selftest: $(1) ended as expected"
endef

clock-rule-selftest:
	@mkdir -p $(CLOCK_RULE_WORK)
	@$(call clock_rule_lefs,$(CLOCK_RULE_SELFTEST_FOLDER))
	$(call clock_rule_expect,gated_tree,$(CLOCK_RULE_CASES)/gated_tree.def,clk,0,4 clock nets from clk to 4 sinks. 4 with a rule)
	@sed '/^NETS/,/^END NETS/d' $(CLOCK_RULE_CASES)/gated_tree.def > $(CLOCK_RULE_WORK)/no_nets.def
	$(call clock_rule_expect,no_nets,$(CLOCK_RULE_WORK)/no_nets.def,clk,2,has no NETS section)
	$(call clock_rule_expect,final,$(CLOCK_RULE_SELFTEST_DEF),$(CLOCK_RULE_SELFTEST_PORTS),0,^PASS )
	@awk '/^NETS / {nets = 1} nets && / \+ NONDEFAULTRULE / && ruled++ % 2 == 0 {sub(/ \+ NONDEFAULTRULE [^ ]+/, "")} 1' \
	  $(CLOCK_RULE_SELFTEST_DEF) > $(CLOCK_RULE_WORK)/rule_removed.def
	$(call clock_rule_expect,rule_removed,$(CLOCK_RULE_WORK)/rule_removed.def,$(CLOCK_RULE_SELFTEST_PORTS),1,clock nets carry no rule)
	@sed -f $(CLOCK_RULE_CASES)/minimum_spacing.sed $(CLOCK_RULE_SELFTEST_DEF) > $(CLOCK_RULE_WORK)/minimum_spacing.def
	$(call clock_rule_expect,minimum_spacing,$(CLOCK_RULE_WORK)/minimum_spacing.def,$(CLOCK_RULE_SELFTEST_PORTS),1,below 2)

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, Liberty of each corner, netlist, SPEF, the scan chain table
# traced from the final database and one SDC a mode and corner of every
# level, in one folder a level, the LEF and Liberty from the routed
# abstracts. The SPEF is sign-off's own extraction, which serves every
# corner, because timing on the layout flow's parasitics differs from
# sign-off's by more than the check allows. Each SDC is written by OpenSTA
# from the committed constraints on these views with its corner alone loaded.
# Its port budgets count from the register that sign-off's constraints of the
# same mode and corner name, because sign-off picks a register for each corner
# and no one register stays within 1 ps of all three on every layout. The
# check then times every level, mode and corner with its own SDC and holds it
# to sign-off's slack within 1 ps, and only then is the manifest written. The
# sign-off runs of every level (make signoff) must come first.
# Each speed grade is handed off in a folder of its own, HANDOFF_GRADE
# selecting it, with the levels' own file names.
HANDOFF_GRADE      ?= 1062
handoff_name_1062  := handoff
handoff_name_1125  := handoff_1125
handoff_name_1125r2 := handoff_1125_r2
HANDOFF_DIR         = $(abspath $(BUILD_DIR))/$(handoff_name_$(HANDOFF_GRADE))
HANDOFF_WORK        = $(abspath $(BUILD_DIR))/$(handoff_name_$(HANDOFF_GRADE))_check
HANDOFF_PERIOD      = $(clk_period_$(HANDOFF_GRADE))
HANDOFF_SIGNOFF     = $(abspath $(BUILD_DIR))/signoff
HANDOFF_MODES      := func shift
HANDOFF_SPEF_CORNER = SS
HANDOFF_CORNERS    := slow typical fast

# Sign-off's name of each corner
handoff_signoff_corner_slow    = SS
handoff_signoff_corner_typical = TT
handoff_signoff_corner_fast    = FF

handoff_lib_lists = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_WORK)/$(corner).libs)

# Each level comes from its grade's folders under build/ and sign-off's run
# of that folder's configuration. The released top is ECO 1.
handoff_from = $(call grade_folder,$(1),$(HANDOFF_GRADE))

# At the top the partitions are read as macros, from their hand-off Liberty.
handoff_partition_libs = $(if $(filter tue_top,$(1)),$(foreach block,$(PARTITIONS),$(HANDOFF_DIR)/$(block)/$(block)_$(2).lib))

.PHONY: handoff handoff-grade handoff-libs handoff-check handoff-selftest

# The kit's Liberty of each corner, with the register file's typical view
handoff-libs:
	@mkdir -p $(HANDOFF_WORK); \
	for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/tue_bank.mk \
	    PROJECT_ROOT=$(CURDIR) print-$${corner^^}_LIB_FILES \
	    | sed -n 's/^[A-Z_]*: //p' > $(HANDOFF_WORK)/$$corner.libs; \
	  [ -s $(HANDOFF_WORK)/$$corner.libs ] || { echo "ERROR: no $$corner Liberty list"; exit 1; }; \
	done

define handoff_rules
.PHONY: handoff-views-$(1)
handoff-views-$(1): abstract-$(call handoff_from,$(1)) handoff-libs $(if $(filter tue_top,$(1)),$(addprefix handoff-views-,$(PARTITIONS)))
	@[ -f $(HANDOFF_SIGNOFF)/$(call handoff_from,$(1))/parasitics/$(HANDOFF_SPEF_CORNER).spef ] \
	  || { echo "ERROR: $(1) has no sign-off extraction, run make signoff first"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(call level_dir,$(call handoff_from,$(1)))/results/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(call level_dir,$(call handoff_from,$(1)))/results/6_final.v   $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(HANDOFF_SIGNOFF)/$(call handoff_from,$(1))/parasitics/$(HANDOFF_SPEF_CORNER).spef $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(call level_dir,$(call handoff_from,$(1)))/abstract/$(1).lef \
	   $(foreach corner,$(HANDOFF_CORNERS),$(call level_dir,$(call handoff_from,$(1)))/abstract/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	DESIGN_ODB=$(call level_dir,$(call handoff_from,$(1)))/results/6_final.odb CHAINS=$(HANDOFF_DIR)/$(1)/$(1)_chains.txt \
	  $(call layout_script,scripts/scan_chains.tcl) > $(HANDOFF_WORK)/$(1)/chains.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/$(1)/chains.log; exit 1; }
	@commit=$$$$($(PYTHON) scripts/handoff/manifest.py --commit) || exit 1; \
	for mode in $(HANDOFF_MODES); do \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	  log=$(HANDOFF_WORK)/$(1)/write_$$$${mode}_$(corner).log; \
	  LEVEL=$(1) MODE=$$$$mode CORNER=$(corner) COMMIT=$$$$commit SDC=$(abspath $(CONSTRAINTS_DIR))/$(1).sdc \
	  CLK_PERIOD=$(HANDOFF_PERIOD) BUDGET_SET=$(budget_set_$(HANDOFF_GRADE)) \
	  NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  LIBS="$$$$(cat $(HANDOFF_WORK)/$(corner).libs) $(call handoff_partition_libs,$(1),$(corner))" \
	  SIGNOFF_SDC=$(HANDOFF_SIGNOFF)/$(call handoff_from,$(1))/timing/$$$$mode/$(handoff_signoff_corner_$(corner))/effective.sdc \
	  OUT=$(HANDOFF_DIR)/$(1)/$(1)_$$$${mode}_$(corner).sdc \
	    sta -no_init -exit scripts/handoff/write_sdc.tcl > $$$$log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL) ' $$$$log || tail -n 20 $$$$log; \
	  [ $$$$status -eq 0 ] || exit 1;) \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

handoff:
	$(MAKE) --no-print-directory handoff-grade HANDOFF_GRADE=1062
	$(MAKE) --no-print-directory handoff-grade HANDOFF_GRADE=1125
	$(MAKE) --no-print-directory handoff-grade HANDOFF_GRADE=1125r2

handoff-grade: $(addprefix handoff-views-,$(LEVELS))
	$(MAKE) --no-print-directory handoff-check HANDOFF_GRADE=$(HANDOFF_GRADE)
	$(PYTHON) scripts/handoff/manifest.py $(HANDOFF_DIR)

handoff-check: handoff-libs
	$(PYTHON) scripts/handoff/check.py --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) \
	  --work $(HANDOFF_WORK)/check --result $(HANDOFF_WORK)/check.txt \
	  --constraints $(abspath $(CONSTRAINTS_DIR)) --levels $(LEVELS) --partitions $(PARTITIONS) \
	  $(foreach level,$(LEVELS),--signoff-name $(level)=$(call handoff_from,$(level))) \
	  $(addprefix --libs ,$(handoff_lib_lists)) --jobs $(THREADS)

# Bad inputs from tests/cases/handoff, applied to the bank's hand-off views
handoff-selftest: handoff-libs
	HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_DIR=$(HANDOFF_SIGNOFF) SELFTEST_DIR=$(HANDOFF_WORK)/selftest \
	CONSTRAINTS_DIR=$(abspath $(CONSTRAINTS_DIR)) \
	LIB_LISTS="$(handoff_lib_lists)" JOBS=$(THREADS) PYTHON=$(PYTHON) \
	  scripts/handoff/selftest.sh

# ============================================================================
# Clock trees
# ============================================================================
# Insertion delay and skew at every sink of each level, the register files'
# and, at each top, its grade's partition registers included, at the slow
# corner. The top's tree was balanced on the released partitions' insertion
# delays, so each partition of the 1,125 MHz grade must keep the released
# one's, first and last sink, within CLOCK_TOLERANCE ps. The top's port
# budgets count from the mean clock arrival at each partition's port
# registers, so that mean, late and early, must also stay within
# CLOCK_TOLERANCE ps of the released partition's at the slow and the fast
# corner. Each corner is timed in a run of its own, with its libraries alone.
#
# The chip's own port budgets, in the top's constraints, count from the mean
# clock arrival at the top's own registers, without the partitions', which
# sign-off reads as macros. That mean, late and early, is logged for each top
# at both corners, and revision 2's top must keep it within CLOCK_TOLERANCE
# ps of the grade's shipped top, while its first and last sink may move.
# Revision 2's partitions have no reference, because its top is laid out
# anew on them.
CLOCK_TOLERANCE ?= 10
CLOCK_REVISION_FOLDERS := $(R2_FOLDERS)
CLOCK_FOLDERS := $(LEVELS) $(GRADE_LEVELS) $(CLOCK_REVISION_FOLDERS)
CLOCK_PORT_FOLDERS := $(foreach folder,$(CLOCK_FOLDERS),$(if $(filter $(PARTITIONS),$(module_$(folder))),$(folder)))
CLOCK_TOP_FOLDERS  := $(foreach folder,$(CLOCK_FOLDERS),$(if $(filter tue_top,$(module_$(folder))),$(folder)))

clock_corner_slow := SS
clock_corner_fast := FF

clock_reference_tue_bank_1125   := tue_bank
clock_reference_tue_norm_1125   := tue_norm
clock_reference_tue_top_1125_r2 := $(GRADE_TOP)

$(foreach block,$(CLOCK_PORT_FOLDERS),$(eval clock_netlists_$(block) = $(call level_dir,$(block))/results/6_final.v))
$(foreach block,$(CLOCK_PORT_FOLDERS),$(eval clock_spefs_$(block) = =$(call level_dir,$(block))/results/6_final.spef))
$(foreach top,$(CLOCK_TOP_FOLDERS),$(eval clock_netlists_$(top) = $(call flat_partition,tue_bank,$(top)).v \
  $(call flat_partition,tue_norm,$(top)).v $(call level_dir,$(top))/results/6_final.v))
$(foreach top,$(CLOCK_TOP_FOLDERS),$(eval clock_spefs_$(top) = =$(call level_dir,$(top))/results/6_final.spef \
  $(foreach bank,0 1 2 3,u_bank$(bank)=$(call flat_partition,tue_bank,$(top)).spef) \
  u_norm=$(call flat_partition,tue_norm,$(top)).spef))

# $(call clock_log,FOLDER,CORNER)
clock_log = $(FLAT_DIR)/clock_$(1)$(if $(filter fast,$(2)),_fast).log

# $(call clock_tree,FOLDER,CORNER,LOG,REFERENCE_LOG)
define clock_tree
	LEVEL=$(module_$(1)) CORNER=$(clock_corner_$(2)) LIBS="$$(cat $(FLAT_DIR)/$(2).libs)" \
	CLK_PERIOD=$(clk_period_$(grade_$(1))) BUDGET_SET=$(budget_set_$(grade_$(1))) \
	NETLISTS="$(clock_netlists_$(1))" SPEFS="$(clock_spefs_$(1))" \
	REFERENCE_LOG=$(4) TOLERANCE_PS=$(CLOCK_TOLERANCE) \
	SDC=$(CURDIR)/constraints/$(module_$(1)).sdc \
	  sta -no_init -exit scripts/clock_tree.tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) |^clock_tree' $(3) || tail -n 20 $(3)
endef

# $(call clock_tree_run,FOLDER,CORNER): against the reference level's log
# of the same corner, where the folder has one
clock_tree_run = $(call clock_tree,$(1),$(2),$(call clock_log,$(1),$(2)),$(if $(clock_reference_$(1)),$(call clock_log,$(clock_reference_$(1)),$(2))))

.PHONY: clock-tree clock-tree-selftest
# Every level is measured before the check fails, so that one run shows every
# miss.
clock-tree: flat-libs
	@failed=; \
	$(foreach level,$(CLOCK_FOLDERS),\
	  $(call clock_tree_run,$(level),slow); [ $$status -eq 0 ] || failed="$$failed $(level)@SS";) \
	$(foreach level,$(CLOCK_PORT_FOLDERS) $(CLOCK_TOP_FOLDERS),\
	  $(call clock_tree_run,$(level),fast); [ $$status -eq 0 ] || failed="$$failed $(level)@FF";) \
	if [ -n "$$failed" ]; then echo "ERROR clock-tree: failed at$$failed"; exit 1; fi

# Each bad reference must fail its own rule, for each clock, and no other:
# one 20 ps later than the bank's at the first and last sink, one whose
# port-register means are 20 ps later, at each corner, and one of the grade's
# top whose means are 20 ps later, at each corner, checked on that top
# itself. The top's case is made from the top's own log of the clock-tree
# run, every time 20 ps later, so it is late at the first and last sink too,
# which a top is not held to.
# $(call clock_selftest,FOLDER,CORNER,REFERENCE,RULE,CLOCKS)
define clock_selftest
	@log=$(FLAT_DIR)/clock_selftest_$(basename $(notdir $(3)))_$(2).log; \
	$(call clock_tree,$(1),$(2),$$log,$(if $(filter /%,$(3)),$(3),$(CURDIR)/tests/cases/clock/$(3))); \
	if [ $$status -eq 0 ] || [ $$(grep -c -E '$(4).*exceeded$$' $$log) -ne $(5) ] \
	   || [ $$(grep -c 'exceeded$$' $$log) -ne $(5) ]; then \
	  echo "ERROR clock-tree-selftest: $(3) at $(clock_corner_$(2)) went unnoticed or failed another rule"; exit 1; \
	fi; echo "clock-tree-selftest: $(3) at $(clock_corner_$(2)) was found"
endef

clock-tree-selftest: flat-libs
	$(call clock_selftest,tue_bank_1125,slow,reference_late.log,at the first sink,1)
	$(call clock_selftest,tue_bank_1125,slow,reference_port_late.log,port registers at SS,1)
	$(call clock_selftest,tue_bank_1125,fast,reference_port_late.log,port registers at FF,1)
	@for corner in slow fast; do \
	  measured=$(FLAT_DIR)/clock_$(GRADE_TOP)$$( [ $$corner = fast ] && echo _fast).log; \
	  grep -q '^PASS clock_tree\|^FAIL clock_tree' $$measured 2>/dev/null \
	    || { echo "ERROR clock-tree-selftest: no clock-tree log of $(GRADE_TOP) at $$corner, run make clock-tree first"; exit 1; }; \
	  awk '{ for (i = 1; i < NF; i++) if ($$(i + 1) ~ /^(ps|to)/ && $$i ~ /^-?[0-9.]+$$/) $$i = sprintf("%.1f", $$i + 20); print }' \
	    $$measured > $(FLAT_DIR)/reference_top_late_$$corner.log; \
	done
	$(call clock_selftest,$(GRADE_TOP),slow,$(FLAT_DIR)/reference_top_late_slow.log,top registers at SS,2)
	$(call clock_selftest,$(GRADE_TOP),fast,$(FLAT_DIR)/reference_top_late_fast.log,top registers at FF,2)
