# ----------------------------------------------------------------------------
# tue_bank_1125_r2.toml : sign-off of the tap bank partition, grade revision 2
# ----------------------------------------------------------------------------

include = "signoff/tue_bank_1125_r2.limits.toml"
design  = "build/tue_bank_1125_r2/source/designs/tue_bank_1125_r2.json"

# ============================================================================
# Files
# ============================================================================
# The layout is given as DEF, because the router's database format is its own.

[files]
synth = "build/tue_bank_1125_r2/synth/synth.v"
def   = "build/tue_bank_1125_r2/results/6_final.def"
gds   = "build/tue_bank_1125_r2/results/6_final.gds"

# ============================================================================
# Frozen ports
# ============================================================================
# Revision 2 is a drop-in for release 1.3's partition of the grade, so its
# ports, pins, pin order and outline are held to that routed layout.

[frozen]
start  = "build/tue_bank_1125/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the revision's top places the partition in release 1.3's outline and reaches the same pins"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tue_bank.sdc"]
vars = { CLK_PERIOD = "888", BUDGET_SET = "r2" }

[[mode]]
name = "shift"
sdc  = ["constraints/tue_bank.sdc"]
vars = { CLK_PERIOD = "888", BUDGET_SET = "r2" }

# ============================================================================
# Port budgets
# ============================================================================
# Revision 2's budget set, derived at 888 ps from the top's floorplan in the
# partition timing budgets document.

[[timing.port]]
name      = ["fwd_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.520]

[[timing.port]]
name      = ["pass_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.345]

[[timing.port]]
name      = ["rst"]
modes     = ["func"]
input_ns  = [0.0, 0.440]

[[timing.port]]
name      = ["fwd_out*"]
modes     = ["func"]
output_ns = [0.0, 0.140]

[[timing.port]]
name      = ["pass_out*"]
modes     = ["func"]
output_ns = [0.0, 0.315]

[[timing.port]]
name      = ["ret_out*"]
modes     = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_ns   = [0.0, 0.558]
output_ns  = [0.0, 0.558]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_ns   = [0.0, 3.470]
output_ns  = [0.0, 3.470]

[[timing.port]]
name       = ["*"]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["fwd_out[1]"]
reason = "the far valid moves into the near position on fwd_out, and no bank lies beyond the far one, so its own position is always 0"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "scan_mode holds the top's reset synchronizers in shift; a partition has none, and keeps the port so that every level has the same scan ports"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties them off"
