# ============================================================================
# tacna_cie.toml
# Sign-off of the top in metal revision 1
# ============================================================================

include = ["signoff/tacna_cie.toml"]
name = "eco_metal_1"

# Cells, fill and the TopMetal2 straps stay as release 1.3 left them.
[frozen]
start = "build/base/tacna_cie/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["TopMetal2", "TopVia2"]
reason = "a metal-only change gates the input drop by two spare gates and moves one revision bit between its ties"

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
