# Tacna-CIE

Tacna-CIE is the long coherent integration engine of an assisted
high-sensitivity GNSS receiver, built on IHP SG13G2 at 117.5 MHz. It takes one
complex 1 ms correlator output per cycle, derotates it against four Doppler
hypotheses of its channel, strips the predicted navigation bit and adds the
result into 32-bit saturating I and Q cells. After N epochs the cells are
drained to the peak search. The top level `tacna_cie` holds four copies of the
hardened partition `cie_partition`, sixteen two-port 512 x 32 accumulator
strips and one single-port 256 x 32 nav-bit memory.

<img src="doc/images/tacna_cie_placed.png" width="160" alt="Placed top level: four partitions in one column, west and east columns">

## Status

The design is **not signed off**. Both levels are placed at 8.51 ns with
positive setup slack; clock trees, routing, GDS and the full sign-off are
open. Figures below come from commit `HEAD` of this file's last edit and the
runs named beside them (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, input to fourth write-back | at most 14 cycles | 13 | bench `+test=workload` |
| Epoch at full rate | at most 1024 cycles | 1024 | bench `+test=workload` |
| Readout against the reference model | every word and cycle | 11 of 11 bench runs match | `signoff --only bench` |
| clk_core setup, slow corner, partition | 8.51 ns | +0.82 ns placed | floor_partition_2 |
| clk_core setup, slow corner, top | 8.51 ns | +0.18 ns placed (partition by abstract, estimate) | floor_top_8 |
| Hold, fast corner | 0 ns | -0.09 ns partition, +0.145 ns top, before the clock tree | floor_partition_2, floor_top_8 |
| Partition outline and utilization | 1.3:1, 52% | 1.298:1, 53.0% | floor_partition_2 |
| Channels between partitions | at most 50 um | 40 um | floor_top_8 |
| clk_core insertion and skew | 5.1 ns, 0.7 ns | open | - |
| Static IR drop | 2.0% partition, 1.0% top | open | - |
| Withdrawn two-port 1024 x 32 macro | absent | absent from kit copy, netlists and DEFs | `make check-kit` |
| Cells, partition / top | plan 15,000 / 13,000 | 8,242 / 16,718 synthesized; 10,340 / 21,027 placed | trial_synthesis, floor runs |
| Mutants caught | 26 of 30, 14 of 20 control | 24 of 30 | `signoff --only mutants` |
| Coverage | 90% lines and branches | pass | `signoff --only coverage` |
| Sign-off | SIGNOFF PASS at every level | open | - |

Open items with their figures are listed in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases that the reference model writes |
| `model/` | bit-exact, cycle-exact reference model and case generator |
| `constraints/` | constraints by level and mode |
| `flow/` | kit set-up, floorplan, grid, scan, placement and later stages by level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/`, `design.json` | sign-off configuration |
| `doc/` | specification, interface, integration notes, layout, design review |
| `runs/` | run table and run records |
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
sign-off of both levels. Other targets: `make synth`, `make place-cie_partition`,
`make place-tacna_cie`, `make xcheck`, `make scan-shift`, `make check`.
