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

Both levels are **signed off**. `cie_partition` gives **SIGNOFF PASS** (28
checks, layout run back_partition_12, `build/signoff/cie_partition`) and
`tacna_cie` gives **SIGNOFF PASS** (30 checks, layout run back_top_10,
`build/signoff/tacna_cie`), with every check run, the kit's DRC deck
included, and `signoff/pending` empty. The project's own checks across the
hierarchy pass on the same layouts (flat timing in both modes at both
corners, clock insertion, skew and strip offsets, channels, IR split,
scan shift through all nine chains, four-state reset). The RTL is frozen
at commit `9c41e6e`; `rtl/` has not changed since.

The figures below were read at commit `d880093` from the runs named
beside them (records in `runs/`, report excerpts in `runs/signoff_*.txt`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input to fourth write-back | at most 14 cycles | 13 | bench `+test=workload`, sign-off of both levels |
| Epoch at full rate | at most 1024 cycles | 1024 | bench `+test=workload` |
| Readout against the reference model | every word and cycle | 11 of 11 runs match, RTL and gate level | sign-off bench and gatesim of both levels |
| clk_core setup, slow corner, OCV | 8.51 ns | partition +1.007 ns; top +1.042 ns; flat +0.953 ns | back_partition_12; back_top_10; back_top_10 flat |
| Hold, fast corner | 0 ns | partition +0.060 ns; top +0.081 ns; flat +0.064 ns | back_partition_12; back_top_10; back_top_10 flat |
| clk_core insertion, flat | 5.1 ns (2.0 top, 2.6 partition) | 2.63 ns; pin to partition 1.48 ns | back_top_10 flat |
| clk_core skew, flat | 0.7 ns | 0.43 ns over every register and SRAM clock pin | back_top_10 flat |
| Strip clock ahead of capture flops | 0 to 0.2 ns | 0.157 to 0.163 ns, all 16 strips | back_top_10 flat |
| Static IR drop | 2.0% partition, 1.0% top | 0.021% partition, 0.066% top | back_partition_12, back_top_10 |
| Partition outline and utilization | 1.3:1, 52% | 1.298:1, 53.8% after routing | back_partition_12 |
| Channels between partitions | at most 50 um | 40 um | back_top_10 |
| DRC and LVS | clean, no waiver | clean at both levels, kit deck without its extra rules | back_partition_12, back_top_10 |
| Withdrawn two-port 1024 x 32 macro | absent | absent from kit copy, netlists, DEFs and views | `make check-kit`, flow guards |
| Cells, partition / top | plan 15,000 / 13,000 | 8,238 / 16,713 synthesized; 10,907 / 24,173 placed | trial_synthesis, back_partition_12, back_top_10 |
| Mutants caught | 26 of 30, 14 of 20 control | top 29 of 30, 20 of 20; partition 30 of 30, 15 of 20 | whole sign-off of both levels |
| Coverage | 90% lines and branches | top 99.8% / 99.8%; partition 100% / 100% | whole sign-off of both levels |
| Sign-off | SIGNOFF PASS at every level | PASS at both levels | see above |

The kit's extra DRC rules are left out at both levels, as sign-off does at
a release for a design of over 10,000 cells, and its density rules were not
run. The GDS holds no metal fill, which is left to chip integration
(Tacna-CIE integration notes, section 4). Sign-off times the top against the
partition's Liberty views; the flat checks time both levels' netlists
together. The surviving mutants and why none of them changes the ports are
listed in the Tacna-CIE verification document, section 3.

The planned partition size was 15,000 cells; the partition synthesizes to
about half that at any channel count from 3 to 5, so C stays at the planned 4
(the trial synthesis record in `runs/`).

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
