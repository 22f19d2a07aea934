# ----------------------------------------------------------------------------
# tue_norm.sdc : step normalizer partition timing constraints
# ----------------------------------------------------------------------------

# == Mode ====================================================================

# Sign-off sets SIGNOFF_MODE. The layout flow sets none and gets the functional
# clock with scan_en left free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "tue_norm.sdc: unknown mode '$mode'"
}

set_units -time ps -capacitance fF

# == Speed grade =============================================================

# The flow and sign-off give the functional period in ps as CLK_PERIOD, 941
# for the released grade and 888 for the 1,125 MHz grade.
if {[info exists ::CLK_PERIOD]} {
    set clk_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 941
}

# A grade entry may name a budget set of its own, because revision 2 of the
# 1,125 MHz grade runs at 888 ps too. Without one the period chooses.
if {[info exists ::BUDGET_SET]} {
    set budget_set $::BUDGET_SET
} elseif {[info exists ::env(BUDGET_SET)]} {
    set budget_set $::env(BUDGET_SET)
} else {
    set budget_set ""
}

# == Clock ===================================================================

set period            [expr {$mode eq "shift" ? 10000 : $clk_period}]
set setup_uncertainty 28
set hold_uncertainty  8

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# == Test mode ===============================================================

# scan_mode drives nothing inside the normalizer, so only scan_en is held.
if {$mode eq "func"} {
    # Functional: scan cells take D
    set_case_analysis 0 [get_ports scan_en]
}
# In shift mode scan_en stays free, so that it is timed at the shift clock.

# == Drivers, loads and derates ==============================================

# Timing views are written with TIMING_VIEW set and no input drivers, because
# the model would count the driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has a typical view only, so its arcs take 10%.
set register_files [get_cells -hierarchical -filter {ref_name == fakeregfile_128x64} *]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

# == Port budgets ============================================================

# Budgets count from the mean clock arrival at the normalizer's registers.
source /opt/signoff/sdc.tcl
set registers [at_mean_arrival clk]

# Budgets of each grade, from the partition timing budgets document
if {$budget_set eq "r2"} {
    set pair_in  560
    set pair_out 530
    set reset_in 440
} elseif {$budget_set ne ""} {
    error "tue_norm.sdc: no budget set '$budget_set'"
} elseif {$clk_period == 941} {
    set pair_in  580
    set pair_out 560
    set reset_in 470
} elseif {$clk_period == 888} {
    set pair_in  560
    set pair_out 530
    set reset_in 440
} else {
    error "tue_norm.sdc: no budgets for a period of $clk_period ps"
}

set pair_inputs  [get_ports {in_valid in_k in_x in_err in_mu in_tag}]
set pair_outputs [get_ports {out_valid out_k out_x out_err out_tag}]

# -- Issue stage -------------------------------------------------------------

set_input_delay  {*}$registers -max $pair_in $pair_inputs
set_input_delay  {*}$registers -min 0        $pair_inputs

# -- Crossbar halves ---------------------------------------------------------

set_output_delay {*}$registers -max $pair_out $pair_outputs
set_output_delay {*}$registers -min 0         $pair_outputs

# -- Reset -------------------------------------------------------------------

set_input_delay  {*}$registers -max $reset_in [get_ports rst]
set_input_delay  {*}$registers -min 0         [get_ports rst]

# -- Scan --------------------------------------------------------------------

# The top's own scan budget, plus 470 ps from the scan pins across the strip
set scan_budget [expr {($mode eq "shift" ? 0.30 : 0.10) * $period + 470}]

set_input_delay  {*}$registers -max $scan_budget [get_ports {scan_en scan_mode scan_in}]
set_input_delay  {*}$registers -min 0            [get_ports {scan_en scan_mode scan_in}]
set_output_delay {*}$registers -max $scan_budget [get_ports scan_out]
set_output_delay {*}$registers -min 0            [get_ports scan_out]

# == Shift mode ==============================================================

# In shift every port takes the shift budget, as the top's ports take 30% of
# the shift period. The functional budgets above are replaced here.
if {$mode eq "shift"} {
    set shift_inputs [all_inputs -no_clocks]
    set_input_delay  {*}$registers -max $scan_budget $shift_inputs
    set_input_delay  {*}$registers -min 0            $shift_inputs
    set_output_delay {*}$registers -max $scan_budget [all_outputs]
    set_output_delay {*}$registers -min 0            [all_outputs]
}

# == Layout flow =============================================================

if {$mode eq "layout"} {
    # scan_en and the chains change only in shift, where sign-off's shift mode
    # times them at 10 ns, and in func scan_en is held at 0. The layout flow
    # leaves them free for hold repair, but a setup check at the functional
    # period would ask a trunk across the strip to settle in one cycle.
    set_false_path -setup -from [get_ports {scan_en scan_in}]
    # scan_out keeps its setup check: it leaves a chain's last register, and
    # sign-off times it at the functional scan budget. Unseen, hold repair
    # delayed the bank's scan_out[3] 42 ps past that budget.
}
