# missing_cell.toml : [frozen] that leaves out one removed cell

[frozen]
start  = "build/base/tue_top/results/6_final.def"
keep   = ["placement"]
except = ["_00001_", "_00002_"]
reason = "cells of the replaced cones"
