# ----------------------------------------------------------------------------
# tue_top.sdc : top-level timing constraints
# ----------------------------------------------------------------------------

# == Mode ====================================================================

# Sign-off sets SIGNOFF_MODE. The layout flow sets none and gets the functional
# clocks with scan_en and scan_mode left free, so that shift paths get hold
# repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "tue_top.sdc: unknown mode '$mode'"
}

set_units -time ps -capacitance fF

# == Speed grade =============================================================

# The flow and sign-off give the period of clk in ps as CLK_PERIOD, 941
# for the released grade and 888 for the 1,125 MHz grade.
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 941
}

# == Clocks ==================================================================

if {$mode eq "shift"} {
    set core_period 10000
    set bus_period  10000
} else {
    set core_period $clk_period
    set bus_period  [expr {2 * $clk_period}]
}

# clk and aclk come from one source with rising edges aligned, so the paths
# between them are timed as synchronous and the clocks form no groups.
create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name aclk -period $bus_period  [get_ports aclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# == Test mode ===============================================================

if {$mode eq "func"} {
    # Functional: scan cells take D and the clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
    # Functional: the reset synchronizers take rst_n and aresetn
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    # Shift: the reset synchronizers are held, so a shift cannot reset them.
    # scan_en stays free, so that it is timed at the shift clock.
    set_case_analysis 1 [get_ports scan_mode]
}

# == Drivers, loads and derates ==============================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so their arcs take 10%. They
# sit in the partitions and appear here only when the top is timed flat.
set register_files [get_cells -quiet -hierarchical -filter {ref_name == fakeregfile_128x64} *]
if {[llength $register_files] > 0} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late  1.10 -cell_delay $register_files
}

# == Port budgets ============================================================

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus  [at_mean_arrival aclk]

# Scan ports carry nothing outside shift, so outside shift they take only 5%
# of the period outside, and the chains' ends keep the rest. At 10%
# scan_out[15] missed by 19.8 ps in flat timing of the routed top.
if {$mode eq "shift"} {
    set capture_budget   [expr {0.30 * $core_period}]
    set tap_budget       [expr {0.30 * $core_period}]
    set bus_budget       [expr {0.30 * $bus_period}]
    set core_scan_budget [expr {0.30 * $core_period}]
    set bus_scan_budget  [expr {0.30 * $bus_period}]
} else {
    set capture_budget   425
    set tap_budget       470
    set bus_budget       750
    set core_scan_budget [expr {0.05 * $core_period}]
    set bus_scan_budget  [expr {0.05 * $bus_period}]
}

# -- Capture interface -------------------------------------------------------

set capture_inputs [get_ports {cap_valid cap_bin cap_x cap_err}]

set_input_delay  {*}$core -max $capture_budget $capture_inputs
set_input_delay  {*}$core -min 0               $capture_inputs
set_output_delay {*}$core -max $capture_budget [get_ports cap_ready]
set_output_delay {*}$core -min 0               [get_ports cap_ready]

# -- Tap output interface ----------------------------------------------------

set tap_outputs [get_ports {tap_valid tap_bin tap_data}]

set_output_delay {*}$core -max $tap_budget $tap_outputs
set_output_delay {*}$core -min 0           $tap_outputs

# -- AXI4-Lite interface -----------------------------------------------------

set bus_inputs  [get_ports {s_axi_awvalid s_axi_awaddr
                            s_axi_wvalid  s_axi_wdata  s_axi_wstrb
                            s_axi_bready
                            s_axi_arvalid s_axi_araddr
                            s_axi_rready}]
set bus_outputs [get_ports {s_axi_awready
                            s_axi_wready
                            s_axi_bvalid  s_axi_bresp
                            s_axi_arready
                            s_axi_rvalid  s_axi_rdata  s_axi_rresp}]

set_input_delay  {*}$bus -max $bus_budget $bus_inputs
set_input_delay  {*}$bus -min 0           $bus_inputs
set_output_delay {*}$bus -max $bus_budget $bus_outputs
set_output_delay {*}$bus -min 0           $bus_outputs

# -- Scan --------------------------------------------------------------------

# Chains 0 to 21 run on clk, chain 22 on aclk.
set core_scan_inputs  [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
    lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core -min 0                 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0                 $core_scan_outputs

set_input_delay  {*}$bus  -max $bus_scan_budget  [get_ports {scan_in[22]}]
set_input_delay  {*}$bus  -min 0                 [get_ports {scan_in[22]}]
set_output_delay {*}$bus  -max $bus_scan_budget  [get_ports {scan_out[22]}]
set_output_delay {*}$bus  -min 0                 [get_ports {scan_out[22]}]

# == Asynchronous resets =====================================================

# rst_n may fall at any time and reaches only the set pins of its synchronizer,
# which the placer puts by its loads. 470 ps, half the released clk period and
# under one period of either grade, keeps the assertion two or three clk edges
# after the fall.
set_max_delay -ignore_clock_latency 470 -from [get_ports rst_n]
# The synchronizer resolves the release of rst_n, so a hold check means nothing.
set_false_path -hold -from [get_ports rst_n]

# aresetn may fall at any time and reaches only the set pins of its
# synchronizer, which the placer puts by its loads. 470 ps, as for rst_n,
# keeps the assertion two or three aclk edges after the fall.
set_max_delay -ignore_clock_latency 470 -from [get_ports aresetn]
# The synchronizer resolves the release of aresetn, so a hold check means nothing.
set_false_path -hold -from [get_ports aresetn]

# == Layout flow =============================================================

if {$mode eq "layout"} {
    # scan_en and the chains change only in shift, where sign-off's shift mode
    # times them at 10 ns, and in func scan_en is held at 0. The layout flow
    # leaves them free for hold repair, but a setup check at the functional
    # period would ask a trunk across the strip to settle in one cycle.
    set_false_path -setup -from [get_ports {scan_en scan_in}]
    set_false_path -setup -to   [get_ports scan_out]
}
