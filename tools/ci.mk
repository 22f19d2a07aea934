# ----------------------------------------------------------------------------
# ci.mk : equivalence of the placed levels against their RTL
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
