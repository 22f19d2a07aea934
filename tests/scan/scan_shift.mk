# ----------------------------------------------------------------------------
# scan_shift.mk : scan shift simulation of a level's netlist
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include tools/tools.mk
include flow/grades.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
LEVEL     ?= tue_bank
SEED      ?= 1

# Database under build/LEVEL, a folder of flow/grades.mk, with the module and
# grade given there. A level with spare cells is read from its final
# database, which holds the spare flops.
DESIGN    := $(module_$(LEVEL))
GRADE     := $(grade_$(LEVEL))
SCAN_ODB  ?= results/3_place.odb
ifeq ($(DESIGN),)
  $(error LEVEL $(LEVEL) is not one of $(FOLDERS))
endif

OPENROAD_EXE := $(patsubst OPENROAD_EXE=%,%,$(filter OPENROAD_EXE=%,$(PNR_TOOL_VARS)))

level_dir := $(abspath $(BUILD_DIR))/$(LEVEL)
design    := $(level_dir)/$(SCAN_ODB)
scan_dir  := $(level_dir)/scan/$(basename $(notdir $(SCAN_ODB)))
netlist   := $(scan_dir)/$(DESIGN).v
chains    := $(scan_dir)/chains.txt

# The top instantiates its grade's partitions, whose netlists are written by
# their own runs first, from PARTITION_ODB: the final databases for a grade
# whose partitions hold spare cells.
PARTITION_ODB ?= results/3_place.odb
partition_scan := scan/$(basename $(notdir $(PARTITION_ODB)))
macro_models := rtl/macro/fakeregfile_128x64.sv \
  $(if $(filter tue_top,$(DESIGN)),$(foreach block,tue_bank tue_norm,$(abspath $(BUILD_DIR))/$(call grade_folder,$(block),$(GRADE))/$(partition_scan)/$(block).v))

# $(call bench,FOLDER,OPTIONS)
bench = python3 tests/scan/scan_shift.py --level $(DESIGN) --netlist $(netlist) \
  --chains $(chains) --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
  $(addprefix --macro ,$(macro_models)) --out $(1) $(2)

.PHONY: netlist chains scan-shift scan-shift-cut scan-chains-selftest

netlist:
	@mkdir -p $(scan_dir)
	DESIGN_ODB=$(design) NETLIST=$(netlist) \
	  $(OPENROAD_EXE) -exit -no_init tests/scan/write_netlist.tcl > $(scan_dir)/netlist.log 2>&1 \
	  || { tail -n 20 $(scan_dir)/netlist.log; exit 1; }

# Chain table traced from the same database as the netlist
chains:
	@mkdir -p $(scan_dir)
	@DESIGN_ODB=$(design) CHAINS=$(chains) \
	  $(OPENROAD_EXE) -exit -no_init scripts/scan_chains.tcl > $(scan_dir)/chains.log 2>&1; \
	  status=$$?; grep -E '^(ERROR )?scan_chains' $(scan_dir)/chains.log || tail -n 20 $(scan_dir)/chains.log; \
	  exit $$status

scan-shift: netlist chains
	$(call bench,$(scan_dir)/shift)
	cd $(scan_dir)/shift && $(call simulate,files.f,scan_shift_tb,$(SEED)) > sim.log 2>&1; \
	  status=$$?; grep 'scan shift' sim.log || tail -n 20 sim.log; exit $$status

# The first chain loses its last link in a copy of the netlist. The run
# passes only if the simulation fails on exactly that chain.
scan-shift-cut: netlist chains
	$(call bench,$(scan_dir)/shift_cut,--cut)
	cd $(scan_dir)/shift_cut && $(call simulate,files.f,scan_shift_tb,$(SEED)) > sim.log 2>&1; \
	  status=$$?; grep 'scan shift' sim.log; \
	  wrong=$$(grep -c 'pattern bits wrong' sim.log); \
	  if [ $$status -ne 0 ] && [ $$wrong -eq 1 ]; then \
	    echo "scan shift: the cut chain was found"; \
	  else \
	    echo "ERROR scan shift: the cut chain went unnoticed (exit $$status, $$wrong chains wrong)"; exit 1; \
	  fi

# Edited copies of the database from tests/cases/scan, each of which the
# tracer must refuse or trace with one chain's inversion changed
scan-chains-selftest:
	OPENROAD_EXE=$(OPENROAD_EXE) DESIGN_ODB=$(design) SELFTEST_DIR=$(level_dir)/scan/selftest \
	  scripts/scan_chains_selftest.sh
