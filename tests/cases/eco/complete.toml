# complete.toml : [frozen] that lists every removed cell

[frozen]
start  = "build/base/tue_top/results/6_final.def"
keep   = ["placement"]
except = ["_00001_", "_00002_", "rebuffer3"]
reason = "cells of the replaced cones"
