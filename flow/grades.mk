# ----------------------------------------------------------------------------
# grades.mk : build folders and clock of each speed grade
# ----------------------------------------------------------------------------

# ============================================================================
# Grades
# ============================================================================
# Every grade shares the modules, constraints and flow settings. GRADE selects
# the folders that a level reads and writes and the clk period in ps, which
# reaches the constraints as CLK_PERIOD (aclk is clk divided by two). 1125r2
# is revision 2 of the 1,125 MHz grade, laid out anew at the same period.
GRADES := 1062 1125 1125r2

tue_bank_folder_1062 := tue_bank
tue_norm_folder_1062 := tue_norm
tue_top_folder_1062  := tue_top
clk_period_1062      := 941

tue_bank_folder_1125 := tue_bank_1125
tue_norm_folder_1125 := tue_norm_1125
tue_top_folder_1125  := tue_top_1125
clk_period_1125      := 888

tue_bank_folder_1125r2 := tue_bank_1125_r2
tue_norm_folder_1125r2 := tue_norm_1125_r2
tue_top_folder_1125r2  := tue_top_1125_r2
clk_period_1125r2      := 888

# ============================================================================
# Settings of a grade entry
# ============================================================================
# Revision 2 runs at release 1.3's period, so what differs goes by entry and
# reaches the constraints and the spare stage beside CLK_PERIOD. An entry
# that sets nothing takes release 1.3's values: budgets chosen by period, no
# rule on the clock nets below the tree builder's own, spare flops on any
# leaf, clusters on the grid and at the anchors alone.
#   budget_set     partition port budgets, BUDGET_SET in the constraints
#   clock_rule     spacing of every clock net, in multiples of the minimum
#   spare_ungated  1: a spare flop joins only a leaf with no clock gate above
#   spare_regions  extra clusters of the grade's top, NAME=X0,Y0,X1,Y1:COUNT
#                  in um, spread along the region's long side
#   top_clock_root_delay   CLOCK:CELL:COUNT, delay cells after a top's clock port
budget_set_1125r2    := r2
clock_rule_1125r2    := 2
spare_ungated_1125r2 := 1
spare_regions_1125r2 := port_strip=1.08,1.08,10.0,84.92:2 service_channel=10.0,80.0,438.92,84.92:4
top_clock_root_delay_1125r2 := aclk:BUFx2_ASAP7_75t_R:2

# ============================================================================
# Build folders
# ============================================================================
# Module and grade of each folder under build/. Every top is laid out from
# its grade's sources through the whole flow: tue_top from rtl/, and
# tue_top_1125 and tue_top_1125_r2 from the 1,125 MHz grade's patched copy.
FOLDERS := tue_bank tue_norm tue_top tue_bank_1125 tue_norm_1125 tue_top_1125 \
           tue_bank_1125_r2 tue_norm_1125_r2 tue_top_1125_r2

module_tue_bank      := tue_bank
module_tue_norm      := tue_norm
module_tue_top       := tue_top
module_tue_bank_1125 := tue_bank
module_tue_norm_1125 := tue_norm
module_tue_top_1125  := tue_top
module_tue_bank_1125_r2  := tue_bank
module_tue_norm_1125_r2  := tue_norm
module_tue_top_1125_r2   := tue_top

grade_tue_bank      := 1062
grade_tue_norm      := 1062
grade_tue_top       := 1062
grade_tue_bank_1125 := 1125
grade_tue_norm_1125 := 1125
grade_tue_top_1125  := 1125
grade_tue_bank_1125_r2  := 1125r2
grade_tue_norm_1125_r2  := 1125r2
grade_tue_top_1125_r2   := 1125r2

# $(call grade_folder,MODULE,GRADE): the folder of a module in a grade
grade_folder = $($(1)_folder_$(2))
