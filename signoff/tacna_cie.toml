include = "signoff/tacna_cie.limits.toml"
design = "design.json"

# The kit's decks run on the merged GDS of 9 mm2, which holds the four
# partitions' cells: every tool's time-out is taken three times over.
patience = 3

# The partition's views: the routed partition's by default, or the placed
# partition's abstract with -D partition=build/floor/cie_partition/abstract
[vars]
partition = "build/cie_partition/views"
layout = "build/tacna_cie/results/ihp-sg13g2/tacna_cie/base"

[files]
synth = "build/infra/tacna_cie/netlist.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The kit's extra rules run on one core and take over an hour on a die of
# 9 mm2; over 10,000 cells a release leaves them out as well.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Die area of the replanned top, 8.1% under release 1.0. The column widths
# that it allows are derived in the Tacna-CIE layout, section 3.1.
[[goal]]
figure = "die_area_um2"
max = 8600000

# The 130 MHz grade (specification, clocks). The SDC sets the period, and
# this holds it there.
[[goal]]
figure = "period_ns"
max = 7.69

# Energy of the whole workload run at the typical corner with the four
# partitions, at most 5% above release 1.4's 7,593.7 nJ (69.796 mW over
# 108,798.104 ns). Release 1.4's power goal of 77.8 mW was set at 8.51 ns;
# at 7.69 ns the same work takes fewer ns, so power rises with the clock
# while the energy stays (specification, power section).
[[goal]]
figure = "workload_energy_nj"
max = 7973.4

# The energy compares only while the run stays the same length, which the
# last RTL change fixed at 7.69 ns.
[[goal]]
figure = "workload_ns"
min = 99621.63
max = 99621.64

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The core reset's release edge, which the locked bench cannot time through
# the asynchronous register port, and the strips' write enables around the
# reset, which no port shows (tests/reset/README.rst).
[[extra_bench]]
top = "core_reset_tb"
files = ["tests/reset/strip_write_watch.sv", "tests/reset/nav_write_watch.sv", "tests/reset/core_reset_tb.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/tacna_cie.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tacna_cie.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "cie_partition"
lef = "$partition/cie_partition.lef"
gds = "$partition/cie_partition.gds"
lib = { slow = "$partition/cie_partition_slow.lib", typical = "$partition/cie_partition_typ.lib", fast = "$partition/cie_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# chain 8 shifts on clk_reg, half its 25 ns period on each side of the pin
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 12.5]

# chain 8 out, the same half period of clk_reg
[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 12.5]

# chains 0 to 7 on clk_core, half of 7.69 ns on each side of the pin
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.845]
output_ns = [0.0, 3.845]

# every chain at 40 ns in shift, half the period on each side of the pin
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# correlator input keeps its functional budget in shift
[[timing.port]]
name = "corr_*"
modes = ["shift"]
input_ns = [0.0, 3.4]

# readout keeps its functional budget in shift
[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

# register port keeps its functional budget in shift
[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 11.25]
output_ns = [0.0, 11.25]

# every port driven by a 4x buffer and loaded with 10 fF, as the partition
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_partition_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement, so the chains and their ports exist only in the layout; function mode holds scan_en and scan_mode at 0, and a partition reads its scan inputs only while its scan_en is 1, so they are held too where the layout puts the top's segments in front of them"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_reg/request_level"]
reason = "request level into clk_core through u_regport_core/u_request_sync, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_core/ack_level"]
reason = "acknowledge level into clk_reg through u_regport_reg/u_ack_sync, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
to = ["u_regport_reg/u_core_reset_sync/*"]
reason = "core-reset flag: the raw core reset is sampled as data on clk_reg by u_regport_reg/u_core_reset_sync, so no acknowledge completes while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regport_reg/held_write", "u_regport_reg/held_address", "u_regport_reg/held_write_data"]
reason = "held fields load only while no request is raised and stay stable while request_level is 1; the core reads them after u_request_sync has passed the request"

[[crossing]]
scheme = "qualified"
from = ["u_regport_core/held_read_data"]
reason = "held read data load before ack_level rises and stay until the request falls; clk_reg takes them into reg_rdata only once u_ack_sync has passed the acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the two-stage reset synchronizer of its domain (u_core_reset, u_reg_reset)"

# Test mode: shift is the only one, and sign-off searches no crossing in a
# mode that only shifts the chains (the flops carry their own scan mux), so
# an entry of its own would match nothing. In shift, scan_mode holds both
# reset synchronizers' clear and output inactive.
