# ----------------------------------------------------------------------------
# tue_top_eco1.toml : sign-off configuration of the top after ECO 1
# ----------------------------------------------------------------------------

include = "signoff/tue_top_eco1.limits.toml"
design  = "build/tue_top_eco1/source/designs/tue_top_eco1.json"

# aclk is clk divided by two from one source, rising edges aligned
related_clocks = [["clk", "aclk"]]

# ============================================================================
# Files
# ============================================================================
# The layout is given as DEF, because the router's database format is its own.

[files]
synth = "build/tue_top_eco1/synth/synth.v"
def   = "build/tue_top_eco1/results/6_final.def"
gds   = "build/tue_top_eco1/results/6_final.gds"

# ============================================================================
# Frozen base
# ============================================================================
# ECO 1 is made on the frozen top's routed database. The names under except
# are the routed cells of the replaced cones, from the comparison of the two
# syntheses that the ECO makes before it patches
# (build/tue_top_eco1/eco/cells_removed.txt), which the ECO holds to this
# list.

[frozen]
start  = "build/tue_top/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_09802_", "_09803_", "_09804_", "_09805_", "_11766_", "_11768_",
  "_11769_", "_11770_", "_11771_", "_11772_", "_11773_", "_11774_",
  "_11965_", "rebuffer1828", "rebuffer3219", "rebuffer3238", "rebuffer3240", "rebuffer3699",
]
reason = "the ECO removes the routed cells of the cones that it replaces"

# ============================================================================
# Bounds of the ECO
# ============================================================================
# No kept cell may move or change its size, because the ECO locks every cell
# outside the replaced cones.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The comparison of the two syntheses names 18 routed cells in the replaced
# cones, the except list above.
[[goal]]
figure = "cells_removed"
max = 18

# 50 cells of the patch and 17 buffers of the repair of the changed nets
# (release 1.1, run P28)
[[goal]]
figure = "cells_added"
max = 67

# The changed nets and the neighbours that the router moves to make room for
# them (release 1.1, run P28)
[[goal]]
figure = "nets_rerouted"
max = 367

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
# Port budgets
# ============================================================================

# Scan ports carry nothing outside shift, where the limits give their budgets
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.047]
output_ns = [0.0, 0.047]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# The partitions, each from its routed database and its own sign-off run
[[macro]]
name   = "tue_bank"
lef    = "build/tue_bank/abstract/tue_bank.lef"
gds    = "build/tue_bank/results/6_final.gds"
lib    = { slow = "build/tue_bank/abstract/tue_bank_slow.lib", typical = "build/tue_bank/abstract/tue_bank_typical.lib", fast = "build/tue_bank/abstract/tue_bank_fast.lib" }
report = "build/signoff/tue_bank/report.json"

[[macro]]
name   = "tue_norm"
lef    = "build/tue_norm/abstract/tue_norm.lef"
gds    = "build/tue_norm/results/6_final.gds"
lib    = { slow = "build/tue_norm/abstract/tue_norm_slow.lib", typical = "build/tue_norm/abstract/tue_norm_typical.lib", fast = "build/tue_norm/abstract/tue_norm_fast.lib" }
report = "build/signoff/tue_norm/report.json"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["tap_bin[7]", "tap_bin[15]"]
reason = "lane 0 carries the bins with bin[7] = 0 and lane 1 those with bin[7] = 1, by the capture interface's rule"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, as the interface specification's response table says"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "address bits [1:0] are ignored, because every register and tap is a 32-bit word"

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
