# ----------------------------------------------------------------------------
# tue_top.mk : layout settings of the top level
# ----------------------------------------------------------------------------

export DESIGN_NAME = tue_top

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# ============================================================================
# Partitions
# ============================================================================
# Each partition comes in as its abstract: LEF and one Liberty view a corner,
# from the partition's folder of the grade.
export PARTITIONS      = tue_bank tue_norm
export PARTITION_BUILD = $(abspath $(LEVEL_BUILD_DIR)/..)

partition_dir = $(PARTITION_BUILD)/$(call grade_folder,$(1),$(GRADE))

export ADDITIONAL_LEFS         += $(foreach block,$(PARTITIONS),$(call partition_dir,$(block))/abstract/$(block).lef)
export ADDITIONAL_LIBS         += $(foreach block,$(PARTITIONS),$(call partition_dir,$(block))/abstract/$(block)_slow.lib)
export ADDITIONAL_SLOW_LIBS    += $(foreach block,$(PARTITIONS),$(call partition_dir,$(block))/abstract/$(block)_slow.lib)
export ADDITIONAL_FAST_LIBS    += $(foreach block,$(PARTITIONS),$(call partition_dir,$(block))/abstract/$(block)_fast.lib)
export ADDITIONAL_TYPICAL_LIBS += $(foreach block,$(PARTITIONS),$(call partition_dir,$(block))/abstract/$(block)_typical.lib)
export ADDITIONAL_GDS          += $(foreach block,$(PARTITIONS),$(call partition_dir,$(block))/results/6_final.gds)

# ============================================================================
# Floorplan
# ============================================================================
# A 5:1 strip. From west to east: the port strip, bank 0, a channel, bank 1,
# the west crossbar, the middle column with the normalizer, the east
# crossbar, then banks 2 and 3 mirrored. A service channel runs along the
# north edge. Bank 3 stands at the east edge of the core, where no pin is
# placed.
export DIE_AREA  = 0 0 440 86
export CORE_AREA = 1.08 1.08 438.92 84.92

# Widths in um; the crossbar width is an upper bound, the crossbars take what
# the banks and the middle column leave. place_macro moves each partition up
# to its next pin track, bank 2 by 0.044 um at a 4 um east strip, which made
# the east crossbar 12.02 um (P20). At 4.03 um bank 2 lands one track step
# west and both crossbars stay at 12 um or less.
export TOP_WEST_STRIP      = 10.0
export TOP_BANK_CHANNEL    = 4.0
export TOP_CROSSBAR        = 12.0
export TOP_MIDDLE_COLUMN   = 80.0
export TOP_SERVICE_CHANNEL = 6.0
export TOP_EAST_STRIP      = 4.03

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros_top.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins_top.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn_top.tcl

# ============================================================================
# Clock tree
# ============================================================================
# The partitions' views carry their own clock latency, and the tree builder
# balances the top's registers against it. The partitions keep their own
# hold margin, so the top's own paths need less. At 12 ps, hold repair put
# buffers on every net between neighbouring banks and their channels
# overflowed at global routing.
export HOLD_SLACK_MARGIN = 5

# Slew is repaired to a tighter target in the 1,125 MHz grade's top, because
# sign-off's extraction read 345.6 ps at a hold buffer on u_bank1's
# ret_out[194], over the limit of 320 ps, where the flow's estimate met it
# (run P40, first attempt).
top_slew_margin_1125 := 20
export SLEW_MARGIN = $(top_slew_margin_$(GRADE))

# A grade entry may add delay cells after a clock port, to meet the mean
# clock arrival of the top that it replaces.
export CLOCK_ROOT_DELAY = $(top_clock_root_delay_$(GRADE))

# The scan wires between the ports and the partitions take this buffer
# before global routing (scan_wires_top.tcl), in every grade, because every
# top is laid out through the whole flow. Without it the released grade's top
# missed setup from u_bank3's scan_out[3] to the port scan_out[15] by 11.4 ps
# in func at SS (run P40, first attempt). At 888 ps the wire from scan_in[9]
# to bank 2 missed flat setup by 35.9 ps with BUFx6f, and BUFx12f gives
# +12.1 ps.
top_scan_buffer_1062   := BUFx6f_ASAP7_75t_R
top_scan_buffer_1125   := BUFx12f_ASAP7_75t_R
top_scan_buffer_1125r2 := BUFx6f_ASAP7_75t_R
export TOP_SCAN_BUFFER = $(top_scan_buffer_$(GRADE))

# The capture inputs read 4.5 ps less hold at the chip than in the top
# alone, since the mean clock arrival that their budget counts from takes
# in the partitions' registers there (P14: +0.5 ps flat against +5.4 ps).
# Their port buffers are delay cells. Their setup slack is over 200 ps.
export PORT_DELAY_PORTS = cap_valid cap_bin* cap_x* cap_err*
export PORT_DELAY_CELL  = HB2xp67_ASAP7_75t_R

# ============================================================================
# Routing and reports
# ============================================================================
# M8 and M9 carry power only.
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/scan_wires_top.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc_top.tcl
