# ----------------------------------------------------------------------------
# grades.mk : build folders and clock of each speed grade
# ----------------------------------------------------------------------------

# ============================================================================
# Grades
# ============================================================================
# Both grades share the modules, constraints and flow settings. GRADE selects
# the folders that a level reads and writes and the clk period in ps, which
# reaches the constraints as CLK_PERIOD (aclk is clk divided by two).
GRADES := 1062 1125

tue_bank_folder_1062 := tue_bank
tue_norm_folder_1062 := tue_norm
tue_top_folder_1062  := tue_top_eco1
clk_period_1062      := 941

tue_bank_folder_1125 := tue_bank_1125
tue_norm_folder_1125 := tue_norm_1125
tue_top_folder_1125  := tue_top_1125_eco2
clk_period_1125      := 888

# ============================================================================
# Build folders
# ============================================================================
# Module and grade of each folder under build/. tue_top holds the frozen top
# of release 1.0, tue_top_eco1 release 1.1's top made from it by ECO 1,
# tue_top_1125 the 1,125 MHz top made from ECO 1's by a timing ECO, with
# spare cells, and tue_top_1125_eco2 the grade's shipped top, made from it by
# ECO 2 in metal only.
FOLDERS := tue_bank tue_norm tue_top tue_top_eco1 tue_bank_1125 tue_norm_1125 tue_top_1125 \
           tue_top_1125_eco2

module_tue_bank      := tue_bank
module_tue_norm      := tue_norm
module_tue_top       := tue_top
module_tue_top_eco1  := tue_top
module_tue_bank_1125 := tue_bank
module_tue_norm_1125 := tue_norm
module_tue_top_1125  := tue_top
module_tue_top_1125_eco2 := tue_top

grade_tue_bank      := 1062
grade_tue_norm      := 1062
grade_tue_top       := 1062
grade_tue_top_eco1  := 1062
grade_tue_bank_1125 := 1125
grade_tue_norm_1125 := 1125
grade_tue_top_1125  := 1125
grade_tue_top_1125_eco2 := 1125

# $(call grade_folder,MODULE,GRADE): the folder of a module in a grade
grade_folder = $($(1)_folder_$(2))
