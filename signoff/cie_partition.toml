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

# The 130 MHz grade (specification, clocks). The SDC sets the period, and
# this holds it there.
[[goal]]
figure = "period_ns"
max = 7.69

# Energy of the whole workload run at the typical corner, at most 5% above
# release 1.4's 1,450.8 nJ (13.335 mW over 108,798.104 ns). Release 1.4's
# power goal of 14.5 mW was set at 8.51 ns; at 7.69 ns the same work takes
# fewer ns, so power rises with the clock while the energy stays
# (specification, power section).
[[goal]]
figure = "workload_energy_nj"
max = 1523.3

# The energy compares only while the run stays the same length, which the
# last RTL change fixed at 7.69 ns.
[[goal]]
figure = "workload_ns"
min = 99621.63
max = 99621.64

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
