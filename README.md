# Tacna-CIE

Tacna-CIE is the long coherent integration engine of an assisted
high-sensitivity GNSS receiver, built on IHP SG13G2 at 117.5 MHz. It takes one
complex 1 ms correlator output per cycle, derotates it against four Doppler
hypotheses of its channel, strips the predicted navigation bit and adds the
result into 32-bit saturating I and Q cells. After N epochs the cells are
drained to the peak search. The top level `tacna_cie` holds four copies of the
hardened partition `cie_partition` (16 channels of 64 taps in all), sixteen
two-port 512 x 32 accumulator strips and one single-port 256 x 32 nav-bit
memory.

<img src="doc/images/tacna_cie_routed.png" width="160" alt="Routed top level: four partitions in one column between the west and east columns">

## Status

The design is **not signed off**. `cie_partition` gives **SIGNOFF PASS**
(29 checks, run back_partition_12, `build/signoff/cie_partition`). `tacna_cie`
is routed to GDS and passed 25 of sign-off's checks in its last whole run
(back_top_7). Its open items are in `signoff/pending`: the top must be laid
out again on the signed-off partition's views (levels, and LVS inside the
partition), the last whole run had scan-enable slew over the partitions'
input limit (cleared in back_top_8, which has had only a partial run), and
the kit's DRC deck had not finished on the 9 mm2 merged GDS after 58
minutes. The RTL is frozen at commit `9c41e6e`; `rtl/` has not changed
since.

The figures below were read at commit `8cdd7c4` from the runs named beside
them (records in `runs/`, report excerpts in
`runs/signoff_*.txt`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input to fourth write-back | at most 14 cycles | 13 | bench `+test=workload`, sign-off of both levels |
| Epoch at full rate | at most 1024 cycles | 1024 | bench `+test=workload` |
| Readout against the reference model | every word and cycle | 11 of 11 runs match, RTL and gate level | sign-off bench and gatesim |
| clk_core setup, slow corner, OCV | 8.51 ns | partition +1.007 ns; top +0.809 ns; flat +0.770 ns | back_partition_12; back_top_8 (partial run); back_top_8 flat |
| Hold, fast corner | 0 ns | partition +0.060 ns; top +0.087 ns; flat +0.058 ns | back_partition_12; back_top_8 (partial run); back_top_8 flat |
| clk_core insertion, flat | 5.1 ns (2.0 top, 2.6 partition) | 2.98 ns; pin to partition 1.47 ns; partition 1.07 ns | back_top_8 flat; back_partition_12 |
| clk_core skew, flat | 0.7 ns | 0.61 ns over every register and SRAM clock pin | back_top_8 flat |
| Strip clock ahead of capture flops | 0 to 0.2 ns | 0.150 to 0.156 ns, all 16 strips | back_partition_12, back_top_8 flat |
| Static IR drop | 2.0% partition, 1.0% top | 0.021% partition, 0.064% top | back_partition_12, back_top_7 |
| Partition outline and utilization | 1.3:1, 52% | 1.298:1, 53.8% after routing | back_partition_12 |
| Channels between partitions | at most 50 um | 40 um | back_top_8 |
| Withdrawn two-port 1024 x 32 macro | absent | absent from kit copy, netlists, DEFs and views | `make check-kit`, flow guards |
| Cells, partition / top | plan 15,000 / 13,000 | 8,238 / 16,718 synthesized; 10,907 / 23,500 after routing | trial_synthesis, back_partition_12, back_top_8 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | top sign-off, back_top_7 |
| Coverage | 90% lines and branches | 99.8% lines, 99.8% branches | bench2 run on commit 0779f89 |
| Sign-off | SIGNOFF PASS at every level | partition PASS; top open | see above |

The planned partition size was 15,000 cells; the partition synthesizes to
about half that at any channel count from 3 to 5, so C stays at the planned 4
(`runs/trial_synthesis.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases that the reference model writes |
| `model/` | bit-exact, cycle-exact reference model and case generator |
| `constraints/` | constraints by level and mode |
| `flow/` | kit set-up and the layout hooks of each level, from floorplan to GDS and views |
| `scripts/`, `tests/` | the project's own checks and their tests on planted faults |
| `signoff/`, `designs/`, `design.json` | sign-off configuration and the open items |
| `doc/` | specification, interface, integration notes with the memory map, layout, verification, design review |
| `runs/` | run table, run records and sign-off excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, the programs named in `tools/README.rst`, and the `signoff`
command, which is the project's sign-off. `build/` may be a link to a cache
folder.

Test command (run by `.ci/run`):

    make ci

It runs the function checks of both levels in sign-off (bench, coverage and
mutants), places the partition, checks its constraints, floorplan and scan
chains, proves its placed netlist equal to the RTL, and runs the early
sign-off of both levels. `make signoff` rebuilds both levels to GDS and runs
both sign-offs, the flat checks across the hierarchy (timing, insertion,
skew, strip offsets, channels, IR split), the four-state reset check and the
scan shift simulation. `make handoff` collects the GDS, LEF, Liberty,
netlist, SPEF and constraints of both levels.
