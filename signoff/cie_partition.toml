# ============================================================================
# cie_partition.toml
# Sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/cie_partition.limits.toml"
design = "designs/cie_partition.json"

[vars]
layout = "build/cie_partition/results/ihp-sg13g2/cie_partition/base"

# The synthesized netlist has no scan, which the layout adds (see
# [[inserted]]). Sign-off reads a DEF written from the final database.
[files]
synth = "build/infra/cie_partition/netlist.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Power on the workload at the typical corner, about 5% under release
# 1.3.1's 15.276 mW (specification, power section).
[[goal]]
figure = "power_mw"
max = 14.5

# Power averages the whole workload run, so its length must stay that of
# release 1.3.1 for the figures to compare.
[[goal]]
figure = "workload_ns"
min = 108798.1
max = 108798.11

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/cie_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cie_partition.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition is tested where it stands, in the top's bench, whose nav-bit
# memory needs its model too.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered on the partition side and gets half a
# clk_core period on each side of the pin, in shift half the 40 ns period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.845]
output_ns = [0.0, 3.845]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"
