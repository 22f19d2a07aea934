# ----------------------------------------------------------------------------
# tue_top_1125_r2.toml : sign-off of the top, grade revision 2
# ----------------------------------------------------------------------------

include = "signoff/tue_top_1125_r2.limits.toml"
design  = "build/tue_top_1125_r2/source/designs/tue_top_1125_r2.json"

# aclk is clk divided by two from one source, rising edges aligned
related_clocks = [["clk", "aclk"]]

# ============================================================================
# Files
# ============================================================================
# The layout is given as DEF, because the router's database format is its own.

[files]
synth = "build/tue_top_1125_r2/synth/synth.v"
def   = "build/tue_top_1125_r2/results/6_final.def"
gds   = "build/tue_top_1125_r2/results/6_final.gds"

# ============================================================================
# Frozen ports
# ============================================================================
# The revision's top is laid out from the grade's patched copy, whose
# synthesis stands above, with the released top's pins and outline.

[frozen]
start  = "build/tue_top/results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the chip places the revision's top in the released top's outline and reaches the same pins"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tue_top.sdc"]
vars = { CLK_PERIOD = "888" }

[[mode]]
name = "shift"
sdc  = ["constraints/tue_top.sdc"]
vars = { CLK_PERIOD = "888" }

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports carry nothing outside shift, where the limits give their budgets
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.044]
output_ns = [0.0, 0.044]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# The grade's partitions, each from its routed database and its own sign-off run
[[macro]]
name   = "tue_bank"
lef    = "build/tue_bank_1125_r2/abstract/tue_bank.lef"
gds    = "build/tue_bank_1125_r2/results/6_final.gds"
lib    = { slow = "build/tue_bank_1125_r2/abstract/tue_bank_slow.lib", typical = "build/tue_bank_1125_r2/abstract/tue_bank_typical.lib", fast = "build/tue_bank_1125_r2/abstract/tue_bank_fast.lib" }
report = "build/signoff/tue_bank_1125_r2/report.json"

[[macro]]
name   = "tue_norm"
lef    = "build/tue_norm_1125_r2/abstract/tue_norm.lef"
gds    = "build/tue_norm_1125_r2/results/6_final.gds"
lib    = { slow = "build/tue_norm_1125_r2/abstract/tue_norm_slow.lib", typical = "build/tue_norm_1125_r2/abstract/tue_norm_typical.lib", fast = "build/tue_norm_1125_r2/abstract/tue_norm_fast.lib" }
report = "build/signoff/tue_norm_1125_r2/report.json"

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
