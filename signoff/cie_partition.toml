# ============================================================================
# cie_partition.toml
# Sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/cie_partition.limits.toml"
design = "designs/cie_partition.json"

[files]
synth = "build/infra/cie_partition/netlist.v"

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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every partition port is registered on the partition side and gets half a
# clk_core period on each side of the pin, in shift half the 40 ns period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.255]
output_ns = [0.0, 4.255]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
