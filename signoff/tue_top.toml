# ----------------------------------------------------------------------------
# tue_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/tue_top.limits.toml"
design  = "designs/tue_top.json"

# aclk is clk divided by two from one source, rising edges aligned
related_clocks = [["clk", "aclk"]]

# ============================================================================
# Files
# ============================================================================
# The layout is given as DEF, because the router's database format is its own.

[files]
synth = "build/tue_top/synth/synth.v"
def   = "build/tue_top/results/6_final.def"
gds   = "build/tue_top/results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tue_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tue_top.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, asserted asynchronously, synchronized in tue_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["aresetn"]
modes  = ["func"]
reason = "AXI4-Lite reset pin, asserted asynchronously, synchronized in tue_reset_sync"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties them off"
