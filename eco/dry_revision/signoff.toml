# ============================================================================
# signoff.toml
# Sign-off of the metal revision dry run
# ============================================================================

include = ["signoff/tacna_cie.toml"]
name = "eco_dry_revision"

# Cells, fill and the supply straps stay as the release left them.
[frozen]
start = "build/base/tacna_cie/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["TopMetal2", "TopVia2"]
reason = "a metal-only change moves the nets of one revision bit between its ties"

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
