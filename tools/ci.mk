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
ci_previous_goal := $(.DEFAULT_GOAL)

SIM_DIR      = $(abspath $(BUILD_DIR))/sim
SIM_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: sim-four-state
sim-four-state:
	@mkdir -p $(SIM_DIR)
	@python3 -c 'import json, os; d = json.load(open("designs/tue_top.json")); \
	  print("\n".join(os.path.abspath(f) for f in d["files"] + ["rtl/macro/fakeregfile_128x64.sv"] + d["bench"]["files"]))' \
	  > $(SIM_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("designs/tue_top.json"))["bench"]["plusargs"]))' \
	  > $(SIM_DIR)/runs.txt
	@failed=0; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | tr ' +=' '___'); \
	  ( cd $(SIM_DIR) && $(POPPY) sim -f files.f -v $(SIM_CELLS) --top tue_tb --timescale 1ns/1ps \
	      $$run +period_ns=0.941 > $$name.log 2>&1 ); status=$$?; \
	  last=$$(tail -n 1 $(SIM_DIR)/$$name.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS four-state $$run"; \
	  else echo "FAIL four-state $$run: $$last"; failed=1; fi; \
	done < $(SIM_DIR)/runs.txt; \
	[ -s $(SIM_DIR)/runs.txt ] || { echo "FAIL four-state: no run listed"; failed=1; }; \
	exit $$failed

.DEFAULT_GOAL := $(ci_previous_goal)

# ============================================================================
# Equivalence of the patched top
# ============================================================================
# $(call equiv_eco,LEVEL,DATABASE[,--changed]) proves a patched database equal
# to the level's synthesis in functional mode.
ci_previous_goal := $(.DEFAULT_GOAL)

equiv_eco = BUILD_DIR=$(abspath $(BUILD_DIR)) LAYPNR=$(LAYPNR) EQCHECK=$(EQCHECK) THREADS=$(THREADS) \
  EQUIV_WALL=$(EQUIV_WALL) bash tools/equiv_eco.sh $(1) $(2) $(3)

.DEFAULT_GOAL := $(ci_previous_goal)
