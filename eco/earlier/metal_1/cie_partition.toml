# ============================================================================
# cie_partition.toml
# Sign-off of the partition in metal revision 1
# ============================================================================

include = ["signoff/cie_partition.toml"]

# The top's levels check reads the partition's run under its own name.
name = "cie_partition"

# Cells, fill and the TopMetal1 straps stay as release 1.3 left them.
[frozen]
start = "build/base/cie_partition/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change joins spare cells of one cluster into the missed-step logic and one scan chain"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
