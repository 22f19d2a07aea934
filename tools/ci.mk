# ----------------------------------------------------------------------------
# ci.mk : equivalence checks and four-state simulation
# ----------------------------------------------------------------------------

# The targets here must not become the default goal of the including file.
ci_previous_goal := $(.DEFAULT_GOAL)

BUILD_DIR  ?= build
EQUIV_WALL ?= 900

# The database comes from PLACED_ODB when it is given, else from
# build/LEVEL/results/3_place.odb.
equiv_placed = BUILD_DIR=$(abspath $(BUILD_DIR)) PLACED_ODB=$(PLACED_ODB) \
  GATESYN=$(GATESYN) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) THREADS=$(THREADS) \
  EQUIV_WALL=$(EQUIV_WALL) bash tools/equiv_placed.sh

.PHONY: equiv-placed-selftest $(addprefix equiv-placed-,tue_bank tue_norm tue_top)

equiv-placed-tue_bank equiv-placed-tue_norm equiv-placed-tue_top: equiv-placed-%:
	@$(equiv_placed) $*

# A copy of the tap bank netlist with one gate changed must be found unequal.
equiv-placed-selftest:
	@$(equiv_placed) tue_bank --changed

.DEFAULT_GOAL := $(ci_previous_goal)

# ============================================================================
# Four-state simulation of the RTL
# ============================================================================
# Every run of the top-level bench in the simulator, which starts every
# register and memory unknown. The kit's clock-gate cell takes its model from
# the platform's sequential cell library.
# $(call four_state,DESIGN_FILE,FOLDER) runs the bench of one design file.
ci_previous_goal := $(.DEFAULT_GOAL)

SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

define four_state
	@mkdir -p $(2)
	@python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(os.path.abspath(f) for f in d["files"] + ["rtl/macro/fakeregfile_128x64.sv"] + d["bench"]["files"]))' \
	  $(1) > $(2)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(1) > $(2)/runs.txt
	@python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
	  $(1) > $(2)/period.txt
	@failed=0; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | tr ' +=' '___'); \
	  ( cd $(2) && $(POPPY) sim -f files.f -v $(SIM_CELLS) --top tue_tb --timescale 1ns/1ps \
	      $$run +period_ns=$$(cat $(2)/period.txt) > $$name.log 2>&1 ); status=$$?; \
	  last=$$(tail -n 1 $(2)/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS four-state $(notdir $(1)) $$run"; \
	  else echo "FAIL four-state $(notdir $(1)) $$run: $$last"; failed=1; fi; \
	done < $(2)/runs.txt; \
	[ -s $(2)/runs.txt ] || { echo "FAIL four-state: no run listed in $(1)"; failed=1; }; \
	exit $$failed
endef

.DEFAULT_GOAL := $(ci_previous_goal)

# ============================================================================
# Equivalence of the patched top
# ============================================================================
# $(call equiv_eco,MODULE,FOLDER,DESIGN_FILE,DATABASE[,--changed]) proves a
# patched database equal to the synthesis in build/FOLDER in functional mode.
ci_previous_goal := $(.DEFAULT_GOAL)

equiv_eco = BUILD_DIR=$(abspath $(BUILD_DIR)) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) THREADS=$(THREADS) \
  EQUIV_WALL=$(EQUIV_WALL) bash tools/equiv_eco.sh $(1) $(2) $(3) $(4) $(5)

.DEFAULT_GOAL := $(ci_previous_goal)
