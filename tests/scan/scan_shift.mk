# ----------------------------------------------------------------------------
# scan_shift.mk : scan shift simulation of a placed level
# ----------------------------------------------------------------------------

SHELL := /bin/bash

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build
LEVEL     ?= tue_bank
SEED      ?= 1

OPENROAD_EXE := $(patsubst OPENROAD_EXE=%,%,$(filter OPENROAD_EXE=%,$(PNR_TOOL_VARS)))

level_dir := $(abspath $(BUILD_DIR))/$(LEVEL)
scan_dir  := $(level_dir)/scan
netlist   := $(scan_dir)/$(LEVEL)_place.v

# The top instantiates the partitions, whose netlists are written first.
macro_models := rtl/macro/fakeregfile_128x64.sv \
  $(if $(filter tue_top,$(LEVEL)),$(foreach block,tue_bank tue_norm,$(abspath $(BUILD_DIR))/$(block)/scan/$(block)_place.v))

# $(call bench,FOLDER,OPTIONS)
bench = python3 tests/scan/scan_shift.py --level $(LEVEL) --netlist $(netlist) \
  --chains $(scan_dir)/chains.txt --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
  $(addprefix --macro ,$(macro_models)) --out $(1) $(2)

.PHONY: netlist scan-shift scan-shift-cut

netlist:
	@mkdir -p $(scan_dir)
	DESIGN_ODB=$(level_dir)/results/3_place.odb NETLIST=$(netlist) \
	  $(OPENROAD_EXE) -exit -no_init tests/scan/write_netlist.tcl > $(scan_dir)/netlist.log 2>&1 \
	  || { tail -n 20 $(scan_dir)/netlist.log; exit 1; }

scan-shift: netlist
	$(call bench,$(scan_dir)/shift)
	cd $(scan_dir)/shift && $(call simulate,files.f,scan_shift_tb,$(SEED)) > sim.log 2>&1; \
	  status=$$?; grep 'scan shift' sim.log || tail -n 20 sim.log; exit $$status

# The first chain loses its last link in a copy of the netlist. The run
# passes only if the simulation fails on exactly that chain.
scan-shift-cut: netlist
	$(call bench,$(scan_dir)/shift_cut,--cut)
	cd $(scan_dir)/shift_cut && $(call simulate,files.f,scan_shift_tb,$(SEED)) > sim.log 2>&1; \
	  status=$$?; grep 'scan shift' sim.log; \
	  wrong=$$(grep -c 'pattern bits wrong' sim.log); \
	  if [ $$status -ne 0 ] && [ $$wrong -eq 1 ]; then \
	    echo "scan shift: the cut chain was found"; \
	  else \
	    echo "ERROR scan shift: the cut chain went unnoticed (exit $$status, $$wrong chains wrong)"; exit 1; \
	  fi
