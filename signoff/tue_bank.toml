# ----------------------------------------------------------------------------
# tue_bank.toml : sign-off configuration of the tap bank partition
# ----------------------------------------------------------------------------

include = "signoff/tue_bank.limits.toml"
design  = "designs/tue_bank.json"

# ============================================================================
# Files
# ============================================================================
# The layout is given as DEF, because the router's database format is its own.

[files]
synth = "build/tue_bank/synth/synth.v"
def   = "build/tue_bank/results/6_final.def"
gds   = "build/tue_bank/results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tue_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tue_bank.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Derived from the top's floorplan in the partition timing budgets document.

[[timing.port]]
name      = ["fwd_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.550]

[[timing.port]]
name      = ["pass_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.378]

[[timing.port]]
name      = ["rst"]
modes     = ["func"]
input_ns  = [0.0, 0.470]

[[timing.port]]
name      = ["fwd_out*"]
modes     = ["func"]
output_ns = [0.0, 0.163]

[[timing.port]]
name      = ["pass_out*"]
modes     = ["func"]
output_ns = [0.0, 0.335]

[[timing.port]]
name      = ["ret_out*"]
modes     = ["func"]
output_ns = [0.0, 0.540]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_ns   = [0.0, 0.564]
output_ns  = [0.0, 0.564]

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
