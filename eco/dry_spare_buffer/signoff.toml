# ============================================================================
# signoff.toml
# Sign-off of the spare buffer dry run
# ============================================================================

include = ["signoff/cie_partition.toml"]
name = "eco_dry_spare_buffer"

# Cells, fill and the grid above the signal layers stay as the base layout
# left them, and the logic differs by one buffer.
[frozen]
start = "build/base/cie_partition/6_final.def"
keep = ["base_layers", "logic", "ports", "pins", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change joins one spare buffer into one net"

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
