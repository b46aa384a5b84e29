# Tacna-CIE

Tacna-CIE is the long coherent integration engine of an assisted
high-sensitivity GNSS receiver, built on IHP SG13G2 at 117.5 MHz. It takes one
complex 1 ms correlator output per cycle, derotates it against four Doppler
hypotheses of its channel, strips the predicted navigation bit and adds the
result into 32-bit saturating I and Q cells. After N epochs the cells are
drained to the peak search. The top level `tacna_cie` holds four copies of the
hardened partition `cie_partition` (20 channels of 51 taps in all, five a
partition), sixteen two-port 512 x 32 accumulator strips and one single-port
256 x 32 nav-bit memory.

<img src="doc/images/tacna_cie_routed.png" width="160" alt="Routed top level of release 1.4: four partitions in one column between the 440.16 um west column and the east column, the nav-bit SRAM in the south-west corner">

## Release 1.4

Release 1.4 is the commit that names it in this README. Its design,
constraint, layout and sign-off files are those of commit `c54af4e`,
from which the release run was made; the commits after it change documents
and run records only. It is a new base on all layers, built from release
1.3's RTL with metal revision 1 folded in, on release 1.3's outlines, pins,
grids, spare grid and budgets. The RTL freeze is `447c9b1`, and `make
equiv-frozen` proves the shipped top netlist equal to it with every register
paired.

Table 1 gives what a host sees change (Tacna-CIE interface, sections 4.3,
10 and 13; integration notes, section 2.1).

| Item | Release 1.3.1 | Release 1.4 |
|---|---|---|
| Parameter write (EPOCHS, SPE, SPACING, DRIFT, DOPPLER, RATE, BITPTR) taken in LOAD | stored and taken live by the integration being loaded; host rule: write none between START and ARMED | not stored; the transfer completes in its usual time and the integration takes every parameter as it stood at START |
| STATUS bit 12, refused write | reads 0 | set at the edge that takes a refused write, sticky, cleared by a START taken in IDLE and by the core reset |
| Host check | none possible | after START, poll until the state is not LOAD and read bit 12 in that word; if set, write every parameter again or read them back |
| REVISION (0x0009) | 0x0001_0301 | 0x0001_0400 |
| DROPS and the missed-step flag (STATUS bit 10) | metal revision 1 | the same, now in the RTL |

Both levels give **SIGNOFF PASS** with `signoff run --release` and meet
their power goals, which stand in each level's own sign-off configuration
(`signoff/cie_partition.toml`, `signoff/tacna_cie.toml`). Table 2 gives
them.

| Level | Power goal | Release 1.3.1 | Release 1.4 | Sign-off |
|---|---|---|---|---|
| `cie_partition` | at most 14.5 mW | 15.276 mW | 13.335 mW | SIGNOFF PASS, 30 checks |
| `tacna_cie` with its partitions | at most 77.8 mW | 81.893 mW | 69.796 mW | SIGNOFF PASS, 31 checks |
| top's own share | at most 19.8 mW | 20.79 mW | 16.457 mW | from the two runs |

The release run started from a clean checkout of `c54af4e` with an empty
build folder. One `make signoff` rebuilt both levels from the RTL to GDS,
ran both sign-offs and every own check with its planted-fault test, and
ended with exit 0 in 1 h 10 min 37 s; `signoff run --release` then passed on
`cie_partition` and on `tacna_cie`. The record is `runs/release_1.4.rst`,
with excerpts of both reports in `runs/signoff_*.txt`, and the figures of
this README come from that run.

Power is sign-off's at the typical corner over the workload case. Its
stimulus files (stream, setup, actions, ready) equal release 1.3.1's by
the checksums in `tests/workload/workload.sha256` (`make check-workload`,
which fails on a planted change), and each level's `workload_ns` is
108,798.104 ns, as in release 1.3.1, held by a goal of each level's
sign-off configuration.

Table 3 gives each level's power by group (mW), from sign-off's figures of
the release runs of 1.3.1 and 1.4 (`runs/power_1.3.1.rst`,
`runs/release_1.4.rst`).

| Group | Partition 1.3.1 | Partition 1.4 | Top 1.3.1 (own) | Top 1.4 (own) |
|---|---|---|---|---|
| Clock | 2.440 | 1.720 | 9.188 | 6.732 |
| Sequential | 3.529 | 2.322 | 10.344 | 8.526 |
| Combinational | 0.727 | 0.713 | 1.202 | 1.141 |
| Macro (SRAM) | 8.580 | 8.580 | 0.056 | 0.057 |
| Leakage | 0.004 | 0.004 | 0.008 | 0.008 |
| Total | 15.276 | 13.335 | 20.79 | 16.457 |

Table 4 gives the measures, each with the saving that the breakdown
estimated and what working runs measured with sign-off's power check
(`runs/power_1.4_trials.rst`, `runs/runs.rst`). The release run
measures their sum.

| Measure | Level | Estimated | Measured on working runs |
|---|---|---|---|
| Clock gates on registers that load rarely: 13 gates on 376 flip-flops in the partition, 14 gates on 422 at the top | both | 1.13 mW a partition, 1.60 mW at the top | partition 14.978 mW, release 1.3.1's RTL rebuilt (back_partition_20), to 13.130 mW with the first gate set (back_partition_24) |
| Clock gates moved to the centre of their registers | both | none; found in the tree, where one gate stood 2.3 mm from its registers | partition 13.130 to 13.008 mW (back_partition_24 to 25), top's own 13.537 to 13.318 mW and balance target 3.45 to 2.84 ns (back_top_65 to 66) |
| Shared clock-balance lifts at the top | top | most of the 2.38 mW in 978 balance cells | top's own 24.081 to 20.619 mW on release 1.3.1's RTL (back_top_57 to 59), 16.285 to 13.537 mW on the first release 1.4 RTL (back_top_64 to 65) |
| Tree builder's buffers limited to sg13g2_buf_4 and sg13g2_buf_8 | partition | none | 14.978 to 15.051 mW (back_partition_21), not kept |
| SRAM accesses | none | none: every enable is asserted only when the macro is accessed | none |

The strips' held read data, the readout word buffer, the partitions'
track stages, the readout's output register and the load addresses stay
ungated: the first because the layout clocks them from leaves behind each
strip's A_CLK buffer, the next two because sign-off's RTL readers took
arrays written from a gate's clock for each entry for memories that they
cannot map, and the last two because their gated subtrees arrived late
enough to take the flat skew to 0.869 ns (`release_1.4_trial1`). The spare
flip-flops stay balanced sinks of the free-running tree (specification,
section 12.2).

Table 5 sets each level of release 1.4 against release 1.3.1, both from
their release runs (`runs/release_1.3.1.rst`, `runs/release_1.4.rst`).

| Figure | Partition 1.3.1 | Partition 1.4 | Top 1.3.1 | Top 1.4 |
|---|---|---|---|---|
| Setup, slow corner (sign-off) | +1.131 ns | +1.089 ns | +0.856 ns | +0.811 ns |
| Hold, fast corner (sign-off) | +0.061 ns | +0.088 ns | +0.066 ns | +0.100 ns |
| Power, typical corner, workload | 15.276 mW | 13.335 mW | 81.893 mW | 69.796 mW |
| Wire length (sign-off) | 0.6861 m | 0.6851 m | 3.2431 m | 3.2079 m |
| Static IR drop, worst rail | 0.020% | 0.020% | 0.045% | 0.034% |
| Placed cells (sign-off) | 12,119 | 12,250 | 30,447 | 28,484 |
| Synthesized cells (sign-off's count) | 8,890 | 8,795 | 20,845 | 20,155 |
| Clock gates (synthesized) | 17 | 30 | 100 | 114 |
| Scan chains | 807, 806 | 807, 807 | 1,428 (0, 2, 4, 6), 1,427 (1, 3, 5, 7), 89 | 1,428 (0 to 6), 1,429 (7), 89 |

Flat timing across both levels (`make flat-checks`) gives setup and hold
of +0.770 / +0.070 ns (slow / fast corner), a clk_core insertion of
3.110 ns with 1.691 ns to a partition pin (limits 5.1 and 2.0 ns), a skew
of 0.579 / 0.268 ns (limit 0.7 ns), every strip clock 0 to 0.2 ns ahead
of its capture flops, 40 um channels and an IR split of 0.020% in the
partition and 0.034% at the top. Release 1.3.1 gave +0.711 / +0.057 ns,
2.785 ns, 1.465 ns and 0.568 / 0.246 ns. Insertion grew with the gated
branches, whose deeper subtrees the balance follows; the block holds
77,484 placed cells, 6.1% over the specification's about 73,000 (2,320
spare cells, 48 revision ties and 832 strip diodes included).

The project's own checks all passed in the release run: equivalence with
the frozen RTL and across the clock gates (`make equiv-frozen`, `make
equiv-gates`, each with its planted fault), the revision check (010400),
the spare report (farthest row site 223.71 um in the partition and
246.44 um at the top), the four-state checks, the scan shift through all
chains, the flat gate simulation (11 of 11 runs), the hand-off read back
within the bounds derived on the release's views (+0.055 / -0.060 ns),
the stricter antenna check, the physical netlists' diodes, the withdrawn
macro and the workload's checksums. The ECO stage's two dry runs were
written again for the new base: `make eco-dry-spare-buffer` and `make
eco-dry-revision` (REVISION 0x0001_0401) pass sign-off on layouts equal
to the release's by DEF checksum, and the XOR of each edited GDS's base
layers against the release's GDS finds no shape (17 base layers).

<img src="doc/images/cie_partition_routed.png" width="400" alt="Routed partition of release 1.4: two accumulator strips along the north edge, two along the south edge, logic in the band between them">

### Rebuilding earlier releases

Release 1.3.1 is commit `e0492dc`; its run was made from `f90a841` with
`make signoff` followed by `make eco-release-metal_1`, as its README says
(`runs/release_1.3.1.rst`; the pictures `doc/images/*_metal_1.png` come
from that run). Release 1.3 is commit `557faf8`, release 1.2 `7dffaa3`,
release 1.1 `da9c617` and release 1.0 `24dfbde`. Each is rebuilt by
checking its commit out into a clean folder and running `make signoff`,
then `signoff run signoff/cie_partition.toml --release` and `signoff run
signoff/tacna_cie.toml --release` (`runs/release_1.*.rst`). Release 1.1's
top fails its sign-off on the area goal alone, as its README says.

Table 6 sets the top of each release against the others, from their
release runs.

| Top figure | 1.0 | 1.1 | 1.2 | 1.3 | 1.3.1 | 1.4 |
|---|---|---|---|---|---|---|
| Die | 9.358 mm2 | 8.859 mm2 | 8.593 mm2 | 8.593 mm2 | 8.593 mm2 | 8.593 mm2 |
| Setup, slow corner (sign-off / flat) | +0.885 / +0.988 ns | +0.820 / +0.745 ns | +0.589 / +0.673 ns | +0.856 / +0.711 ns | +0.856 / +0.711 ns | +0.811 / +0.770 ns |
| Hold, fast corner (sign-off / flat) | +0.075 / +0.033 ns | +0.048 / +0.033 ns | +0.086 / +0.033 ns | +0.066 / +0.057 ns | +0.066 / +0.057 ns | +0.100 / +0.070 ns |
| Flat clk_core insertion, slow | 3.035 ns | 2.873 ns | 2.953 ns | 2.785 ns | 2.785 ns | 3.110 ns |
| Flat skew, slow / fast | 0.455 / 0.189 ns | 0.463 / 0.202 ns | 0.436 / 0.201 ns | 0.568 / 0.246 ns | 0.568 / 0.246 ns | 0.579 / 0.268 ns |
| Power, typical corner, workload | 77.0 mW | 79.3 mW | 80.8 mW | 81.9 mW | 81.9 mW | 69.8 mW |
| Placed cells, top / block | 26,914 / 74,150 | 29,469 / 76,705 | 29,623 / 76,859 | 30,447 / 78,923 | 30,447 / 78,923 | 28,484 / 77,484 |

## Closed and open

Closed for release 1.4: every sign-off check of both levels with
`--release`, the power goals of both levels, and the project's own checks
listed above, on one clean run of the release commit. The K2 cases
(`registers_4` to `registers_15`) fail on release 1.3.1's RTL and pass on
1.4's; REVISION reads 0x0001_0400 in the RTL bench, in sign-off's gate
simulation of both levels and in the flat gate simulation.

Open items and limits of what was run:

- `signoff/pending` lists two own items, which the release bars do not
  read. LOAD's length has no bench case, since the locked bench cannot
  time a read to the edge at which LOAD ends (`make test-load-length`
  checks it against the model). The top mutant that leaves the core
  reset synchronizer's first stage without reset is caught by the extra
  bench `tests/reset/core_reset_tb.sv`, which sign-off counts outside a
  release only. At the release the top's mutant bars pass with 28 of 30
  and 20 of 20; the other survivor leaves the partitions' strip write
  enable without reset, whose spurious write at reset CLEAR overwrites,
  so no port shows it.
- Three hand-planted mutants on metal revision 1's lines cannot change
  any port value and stay uncaught; the review corner of a command at the
  edge of a state change (M5) needs a bench action that the locked bench
  lacks (design review, N2).
- The partition's gated set is estimated at 1.13 mW, under the 1.2 mW
  floor that the specification set for it (design review, P7); the
  partition's goal holds with 1.17 mW to spare.
- The equivalence proof across the clock gates accepts a group run that
  ends without an answer when every point it names lies behind that
  group's own gate (Tacna-CIE verification, section 8.7).
- The cone check of an ECO still does not pass the equivalence tool's
  certificate check, and `make equiv-frozen` reports only the first
  differing points it finds.
- Not run: the kit's density rules and extra DRC rules, which a release
  over 10,000 cells leaves out, and the metal fill that the chip must add.
- The placed block is 6.1% over the specification's size.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases that the reference model writes |
| `model/` | bit-exact, cycle-exact reference model and case generator |
| `constraints/` | constraints by level and mode |
| `flow/` | kit set-up and the layout hooks of each level, from floorplan to GDS and views |
| `eco/` | the ECO stage's dry runs, each an edit, a sign-off configuration and a patch where it changes files |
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

It runs the function checks of the top in sign-off (bench with the core
reset bench, coverage and mutants), checks that the reference model
writes the committed cases, runs the model's own tests (parameter writes
in LOAD, LOAD's length), the power breakdown's and the workload check's
tests, the base-layer XOR's test and the scan stitcher's first-stage
test, places the partition, checks its constraints, floorplan and scan
chains, proves its placed netlist equal to the RTL and runs the early
sign-off of both levels.

`make signoff` proves the top equivalent to the frozen RTL (`make
equiv-frozen`) and each level's gated netlist equal to the netlist of the
RTL before its clock gates outside the listed groups (`make equiv-gates`),
each with its planted-fault test; rebuilds both levels to GDS and their
hand-off folder; runs both sign-offs; and runs the partition's clock tree
check, the top's crossing and long-path reports, the revision check, the
spare report, the floorplan check of the top, the flat checks across the
hierarchy (timing, insertion, skew, strip offsets, channels, IR split),
the four-state reset check, the scan shift simulation, the flat gate
simulation, the derivation of the read-back bounds, the hand-off read
back, the stricter antenna check, the diodes of the physical netlists,
the workload's checksums and the ECO stage's own tests, each own check
with its test on planted faults. A release is `make signoff` followed by
`signoff run signoff/cie_partition.toml --release` and then `signoff run
signoff/tacna_cie.toml --release`, since the top's sign-off reads the
partition's report. `make power-breakdown-cie_partition` and `make
power-breakdown-tacna_cie` sum a sign-off run's power by unit, cell class
and register group.

`make eco-dry-revision` and `make eco-dry-spare-buffer` run the ECO
stage's dry runs outside `make signoff`; each builds a patched copy beside
the project folder, edits the release's routed database, routes the
changed nets, signs the copy off with the locked limits and compares the
base layers of the edited GDS with the release's (Tacna-CIE integration
notes, section 7). `make handoff` collects the GDS, LEF, Liberty at the
slow, typical and fast corners, netlist, physical netlist with the
antenna diodes, SPEF of each corner and the self-contained SDC of each
mode of both levels into `build/handoff/`, and fails if the withdrawn
macro appears in any of them.
