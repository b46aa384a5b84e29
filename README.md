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

<img src="doc/images/tacna_cie_routed.png" width="160" alt="Routed top level of release 1.3: four partitions in one column between the 440.16 um west column and the east column, the nav-bit SRAM in the south-west corner">

## Release 1.3.1

Release 1.3.1 is the first metal revision of release 1.3. It is the
commit that names it in this README; its design, constraint, layout and
ECO files are those of commit `f90a841`, from which the release run was
made. The commits after it change documents and run records, add a report
of the layers that the change's wires use (`make eco-layers-metal_1`),
move the base-failure lines out of the ECO's build folder and list two
own open items in `signoff/pending`; none changes a design, constraint,
layout, edit or sign-off file. Release 1.3.1 changes the metal and via
masks of both levels and leaves every
base layer, cell and placement of release 1.3 as it was. `rtl/`, the
scripts and the cases of this repository stay at release 1.3, so that
`make` rebuilds release 1.3's databases; the change is the ECO
`eco/metal_1/`: a patch of the RTL, reference model and cases, an edit
script and a sign-off configuration for each level, and the lists of the
spare cells and register pins that the edit uses (Tacna-CIE
specification, section 12.4).

What a host sees change is given in table 1 (Tacna-CIE interface,
sections 4.3, 6.2, 10 and 13).

| Item | Release 1.3 | Release 1.3.1 |
|---|---|---|
| REVISION (0x0009) | 0x0001_0300 | 0x0001_0301 |
| DROPS | every sample that the input stage refuses, in any state, and every drop at a partition queue | samples that the input stage refuses in RUN, and every drop at a partition queue in any state; cleared at START, held to the next START |
| Missed-step flag (STATUS bit 10) | set when a partition's pending step count passes 7, so a partition with no sample for eight epochs sets it | set when a sample takes a step count that passed 7; an idle partition sets nothing |
| BITPTR written in LOAD | taken by the integration being loaded, live | the same; host rule: write BITPTR (and every other parameter) in IDLE, or once STATUS shows ARMED. The reference model refuses such a write. The hardware fix waits for the next base release |
| FINISH and ABORT in LOAD | as the interface states (FINISH ignored) | the same, now covered by cases `finish_9`, `abort_5` and `abort_7` |

The edit uses spare cells of one cluster at each level and no other cell
(table 2). Nothing is added, removed or moved: sign-off's frozen check
holds the base layers, ports, pins and outline of each level to release
1.3's final DEF, and the supply layers above the signal layers (TopMetal1
in the partition, TopMetal2 at the top).

| Level | Cluster | Spare cells used | Nets cut and joined |
|---|---|---|---|
| `cie_partition` | `spare_band_c0_r01`, 30 um from `u_slot/ev_missed` | `sdfrbp_0` as the new register `overflow`, `inv_0`, `nand2_0`, `nand2_1`, `a21oi_0`, `nor2_0`, and `buf_0` for a scan enable | `ev_missed` D from the marker overflow to the new gate; `overflow` on the core reset, a scan enable leaf and its clk_core leaf; chain 0 cut once, `ev_missed` to `overflow` to `parameter_address[0]` |
| `tacna_cie` | `spare_west_c1_r09`, 28 um from the drop register's driver | `nor2_0`, `inv_0` | A input of the drop register's driver from the acceptance to acceptance or not RUN; REVISION bit 0 from its low tie to its high tie |

Table 3 gives the wiring that changed, from the release run.

| Level | Nets added / rewired | Moved by the router | Layers whose wires changed | Held |
|---|---|---|---|---|
| `cie_partition` | 8 / 11 | 0 | Metal1 to Metal5, Via1 to Via4 | base layers, TopVia1, TopMetal1 |
| `tacna_cie` | 2 / 6 | 5 | Metal1 to Metal5, Via1 to Via4 | base layers, TopVia2, TopMetal2 |

Table 4 sets each level of release 1.3.1 against release 1.3, both from
their release runs.

| Figure | Partition 1.3 | Partition 1.3.1 | Top 1.3 | Top 1.3.1 |
|---|---|---|---|---|
| Setup, slow corner (sign-off) | +1.131 ns | +1.131 ns | +0.856 ns | +0.856 ns |
| Hold, fast corner (sign-off) | +0.061 ns | +0.061 ns | +0.066 ns | +0.066 ns |
| Power, typical corner, workload | 15.28 mW | 15.28 mW | 81.9 mW | 81.9 mW |
| Wire length (sign-off) | 0.6858 m | 0.6861 m | 3.2427 m | 3.2431 m |
| Static IR drop, worst rail | 0.020% | 0.020% | 0.045% | 0.045% |
| Timed endpoints (sign-off) | 7,110 | 7,115 | 24,061 | 24,061 |
| Synthesized cells (sign-off's count) | 8,827 | 8,890 | 20,918 | 20,845 |
| Scan chains | 806, 806 | 807, 806 | 8 x 1,427 and 89 | 1,428 (chains 0, 2, 4, 6), 1,427 (1, 3, 5, 7), 89 |

Flat timing across both levels gives, for release 1.3.1, setup and hold of +0.711 / +0.057 ns, an insertion of 2.785 ns and a skew of 0.568 / 0.246
ns, the same as release 1.3, since the worst paths and clock pins
lie away from the edits. The synthesized counts are those of each
release's own RTL; the placed cells are unchanged. At the joined register
pins (`make report-edit-paths`), the least setup slack is +4.531 ns (the
top's drop register, slow corner) and the least hold slack +0.164 ns
(the spliced scan link into `parameter_address[0]`, shift mode, fast
corner).

Both levels of the change give **SIGNOFF PASS** with `signoff run
--release` (`eco/metal_1/cie_partition.toml`, 31 checks;
`eco/metal_1/tacna_cie.toml`, 32 checks, whose levels check reads the
edited partition's run), in the patched copy that `make eco-metal-1`
builds. The release run started from a clean checkout of `f90a841` with
an empty build folder: one `make signoff` rebuilt release 1.3, whose
final layouts and netlists equal release 1.3's by checksum, built and
signed off the change at both levels, ran every own check on it and
ended with exit 0 in 1 h 46 min; `make eco-release-metal_1` then gave
both verdicts. The record is `runs/release_1.3.1.rst`, with excerpts of
both reports in `runs/signoff_metal_1_*.txt`. The figures of this README
come from that run. Release 1.3 is rebuilt by the same `make signoff`,
or from its own commit `557faf8`, and earlier releases from theirs, as
the next section says.

<img src="doc/images/cie_partition_metal_1.png" width="400" alt="Partition edit of release 1.3.1: the nets of the overflow register and its gates in cluster spare_band_c0_r01, highlighted">

## Release 1.3

Release 1.3 is commit `557faf8`. Its design, constraint and layout files
are those of commit `0c03ffb`, from which its release run was made. The
RTL, scripts and cases of this repository are still release 1.3's, and
`make signoff` rebuilds its databases before it builds release 1.3.1. Release 1.3 is a new base on all layers that can take a late fix
on the metal and via masks alone:

- A read-only register REVISION at 0x0009 reads 0x0001_0300: base release
  1.3, metal revision 0. Its 24 bits come from pairs of tie cells, so a
  metal-only change sets them (Tacna-CIE specification, section 12.1).
- Both levels carry spare cell clusters on a grid that leaves no row site
  more than 250 um from a cluster: 18 in each partition and 44 at the top,
  each of two scan flip-flops, ten gates, two antenna diodes and their
  ties (section 12.2).
- The ECO stage (`make eco-NAME`, `eco/`) edits a routed database, routes
  the changed nets and signs the build off in full against the same
  limits, with its base layers held to the release's layout (section
  12.3). Its two dry runs on the release 1.3 layouts pass sign-off.

Outlines, pins, pin sides, grids, budgets and the locked limits are those
of release 1.2, and the function changes only by REVISION.

- `cie_partition` gives **SIGNOFF PASS** with `signoff run --release`.
- `tacna_cie` gives **SIGNOFF PASS** with `signoff run --release`, with
  nothing left in `signoff/pending`.
- The RTL freeze moved from `af02784` to `a95e9bb` with REVISION. `make
  equiv-frozen` proves a copy of the shipped top netlist, with every
  revision bit moved to its low tie, equivalent to the netlist of the RTL
  frozen at `af02784`, with every register paired (Tacna-CIE verification,
  section 5).

The release run started from a clean checkout of `0c03ffb` with an empty
build folder. One `make signoff` rebuilt both levels from the RTL to GDS,
proved the equivalence, ran both sign-offs and every own check with its
planted-fault test, and ended with exit 0. `signoff run --release` then
passed on `cie_partition` and on `tacna_cie`. The record is
`runs/release_1.3.rst`, with excerpts of both sign-off reports in
`runs/signoff_*.txt`.

Table 5 gives each target against the release run's figure.

| Target | Limit | Release 1.3 | Check |
|---|---|---|---|
| Latency, input to fourth write-back | at most 14 cycles | 13 | bench `+test=workload`, RTL and gate level |
| Epoch at full rate | at most 1,024 cycles | 1,020 (4 x 5 x 51 samples) | bench `+test=workload` |
| Readout against the reference model | every word and cycle | 11 of 11 runs on RTL; 22 of 22 gate runs at each level; 11 of 11 on both levels' final netlists | sign-off bench and gatesim, `make gatesim-flat` |
| REVISION | reads 0x0001_0300, from tie pairs | read in the registers and reset runs on RTL, both levels' netlists and the flat final netlists; 48 ties and 24 bit nets in the synthesized and final top | bench, `make check-revision` |
| Equivalence with the frozen RTL | proven, registers paired | EQUIVALENT, 5,057 flip-flops and 100 clock gates paired, revision bits on their low ties | `make equiv-frozen` |
| Spare cells | 2 to 3% of each level, every row site within 250 um | partition 360 (3.0%), farthest site 224.88 um; top 880 (2.9%), 245.68 um | `make report-spares` |
| clk_core setup, slow corner | 8.51 ns period | partition +1.131 ns, top +0.856 ns, flat +0.711 ns | sign-off, flat timing |
| Hold, fast corner | 0 ns | partition +0.061 ns, top +0.066 ns, flat +0.057 ns | sign-off, flat timing |
| clk_core insertion, flat | 5.1 ns (2.0 top, 2.6 partition) | 2.785 ns; 1.465 ns to a partition pin | flat timing |
| clk_core skew, flat | 0.7 ns | 0.568 ns slow, 0.246 ns fast | flat timing |
| Strip clock ahead of capture flops | 0 to 0.2 ns | all 16 strips inside | flat timing, partition clock tree check |
| Static IR drop | 2.0% partition, 1.0% top | 0.020% partition, 0.045% top | sign-off, IR split |
| Partition outline | 1.48 to 1.54 mm2 of die | 1.5089 mm2, core 1.302:1 | sign-off goal |
| Top outline | at most 8.6 mm2 of die | 8.593 mm2 | sign-off goal |
| Channels between partitions | at most 50 um | 40 um | flat channels check |
| Global route before detailed routing | no overflow, tightest at most 95% (top) | 0 at both levels; tightest 95% partition, 89% top | layout logs |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off |
| Antenna across the partition edge | ratio at most 220 (limit 200) | none over 200 | `make antenna-strict` |
| Withdrawn two-port 1024 x 32 macro | absent | absent from kit copy, netlists, DEFs and hand-off | flow guards, `make handoff` |
| Cells, partition / top | plan 11,700 / 27,500 | 8,827 / 20,918 synthesized, 12,119 / 30,447 placed (sign-off's counts) | sign-off size and placement |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30 of 30, 15 of 20; top 30 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | partition 100% / 100%; top 99.8% / 99.8% | sign-off |
| Power, typical corner, workload | recorded | partition 15.28 mW, top with partitions 81.9 mW | sign-off |
| Hand-off views read back | within the bounds derived on the release's views, +0.042 and -0.062 ns | 12 of 12 cases; largest +0.025 / -0.038 ns (top); both GDS match their LEF | `make derive-read-bounds`, `make read-handoff` |
| Sign-off | SIGNOFF PASS with `--release` | PASS at both levels | `signoff run --release` |

Table 6 sets the top of release 1.3 against releases 1.0 to 1.2. The
figures are those of each release run.

| Top figure | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| Die | 2,108.64 x 4,437.72 um, 9.358 mm2 | 1,996.32 x 4,437.72 um, 8.859 mm2 | 1,936.32 x 4,437.72 um, 8.593 mm2 | 1,936.32 x 4,437.72 um, 8.593 mm2 |
| Side columns, west + east | 580 + 120 um | 500.16 + 87.84 um | 440.16 + 87.84 um | 440.16 + 87.84 um |
| Peak nets across the west column (placed) | 712 | 674 | 620 | 648 |
| Global route: overflow, tightest area | 0, 99% | 0, 95% | 0, 92% | 0, 89% |
| Wire length (sign-off, routed) | 2.42 m | 3.25 m | 3.22 m | 3.24 m |
| Setup, slow corner (sign-off / flat) | +0.885 / +0.988 ns | +0.820 / +0.745 ns | +0.589 / +0.673 ns | +0.856 / +0.711 ns |
| Hold, fast corner (sign-off / flat) | +0.075 / +0.033 ns | +0.048 / +0.033 ns | +0.086 / +0.033 ns | +0.066 / +0.057 ns |
| Flat clk_core insertion, slow | 3.035 ns | 2.873 ns | 2.953 ns | 2.785 ns |
| Flat skew, slow / fast | 0.455 / 0.189 ns | 0.463 / 0.202 ns | 0.436 / 0.201 ns | 0.568 / 0.246 ns |
| Power, typical corner, workload | 77.0 mW | 79.3 mW | 80.8 mW | 81.9 mW |
| Placed cells, top / block | 26,914 / 74,150 | 29,469 / 76,705 | 29,623 / 76,859 | 30,447 / 78,923 |
| Synthesized cells, top (sign-off's count) | 19,042 | 19,042 | 20,683 | 20,918 |

Table 7 sets each level of release 1.3 against release 1.2.

| Figure | Partition 1.2 | Partition 1.3 | Top 1.2 | Top 1.3 |
|---|---|---|---|---|
| Placed cells (sign-off) | 11,809 | 12,119 | 29,623 | 30,447 |
| Spare cells: flip-flops, gates, diodes, ties | none | 36, 180, 36, 90 | none | 88, 440, 88, 220 |
| REVISION ties | none | none | none | 48 |
| Utilization (sign-off, macros included) | 97.5% | 98.2% | 77.9% | 78.0% |
| Tightest global-route area, overflow | 96%, 0 | 95%, 0 | 92%, 0 | 89%, 0 |
| Setup, slow corner (sign-off) | +1.135 ns | +1.131 ns | +0.589 ns | +0.856 ns |
| Hold, fast corner (sign-off) | +0.033 ns | +0.061 ns | +0.086 ns | +0.066 ns |
| Power, typical corner, workload | 14.59 mW | 15.28 mW | 80.8 mW | 81.9 mW |

The spare cells and their ties add 360 cells to each partition and 880 to
the top, and the 48 revision ties and the read decode's new inputs add 235
synthesized cells to the top. The spare flip-flops are sinks of the
free-running clock tree, which the tree builder balances with the other
registers; joined to built leaves or given leaf buffers of their own, they
had arrived up to 0.62 ns late and taken the flat skew to 0.697 ns (run
record back_top_53). The flat skew rose from 0.436 to 0.568 ns with the
extra sinks and the changed tree, within the 0.7 ns limit. Setup at the
top rose from +0.589 to +0.856 ns: the readout's port registers now stand
in a region beside the `rd_*` pins, which removes the 1.5 mm of wire that
the `rd_ready` budget path crossed (Tacna-CIE layout, section 3.2; finding
E2 in `runs/release_1.3.rst`). Power rises by the spare flip-flops'
clock load and the moved readout. The peak of nets across the west column
rose from 620 to 648 (at y = 2,800 um), and the global route's tightest
area still fell from 92% to 89%.

Release 1.2 is commit `7dffaa3`, release 1.1 commit `da9c617` and release
1.0 commit `24dfbde`; no tag is kept in the repository. Each is rebuilt by
checking its commit out into a clean folder and running `make signoff`,
then `signoff run signoff/cie_partition.toml --release` and `signoff run
signoff/tacna_cie.toml --release` (`runs/release_1.2.rst`,
`runs/release_1.1.rst`, `runs/release_1.0.rst`). Release 1.1's top fails
its sign-off on the area goal alone, as its README says.

## Closed and open

Closed for release 1.3.1: every sign-off check of both levels of the
change, and the project's own checks on the change's databases in the
patched copy (`ECO_CHECKS_metal_1`): the revision check (010301, and a
failure on release 1.3's top), setup and hold at the joined pins, the
cone check of the netlist difference against release 1.3 with its
planted fault, the diodes of the physical hand-off netlists, the spare
report with the list of used spares, the scan shift through the new chain
lengths with a planted spare taken into a chain, the four-state check on
RTL and on the final netlists, flat timing with insertion, skew, strips,
channels and the IR split, the flat gate simulation of the patched cases,
the hand-off read back within bounds derived on the change's views, the
stricter antenna check and the withdrawn macro. Each fixed case fails on
release 1.3's RTL and final netlists (`make eco-base-fails-metal-1`), the
rebuilt base equals release 1.3's layouts and netlists by checksum, and
CI applies the patch and checks that the patched model writes the patched
cases and agrees with the RTL on LOAD's length (`make check-eco-patch`).
Release 1.3 stays closed as its run record says.

Open items and limits of what was run:

- K2: a BITPTR (or other parameter) write performed in LOAD still reaches
  the integration being loaded. Release 1.3.1 states the host rule and
  the model refuses such a BITPTR write; the hardware fix waits for the
  next base release. The model does not refuse the other parameter
  writes in LOAD (design review, M2).
- The scan stitcher's test of a synchronizer's first stage finds a tie or
  a flip-flop of another clock, but not a reset reached through repair
  inverters (run record back_top_53); the release layouts pass sign-off's
  crossings check.
- `signoff/pending` lists two own items, which sign-off's release bars do
  not read: LOAD's length has no bench case, since the locked bench
  cannot time a read to the edge at which LOAD ends (`make
  test-load-length` checks it against the model instead), and the top
  mutant that leaves the core reset synchronizer's first stage without
  reset survives the patched cases (caught at release 1.3 through DROPS;
  the mutant bars still pass, 29 of 30).
- Three hand-planted mutants on the changed lines are not caught, each
  masked by the sticky flag or by START's clear (Tacna-CIE verification,
  section 7), and a few corner cases of the review have no case: an
  overflowed count taken in FLUSH, five drops at one edge, a command at
  the edge of a state change (design review, M4, M5, M13).
- The ECO's base layers are held by sign-off's frozen check (cells,
  places, fill) and by DRC and LVS of the merged GDS; no XOR of the base
  layers against release 1.3's GDS was run.
- The cone check sweeps every compare point, but the sweep's decisions do
  not pass the equivalence tool's certificate check, and `make
  equiv-frozen` still reports only the first differing points it finds
  (run record of the cone check).
- The partition cluster `spare_band_c0_r01` has used its NAND2, AOI and
  buffer, so the nearest unused cell of those types is up to 289.65 um
  from a row site; the 250 um rule holds per cluster (224.88 um).
- Not run: the kit's density rules and extra DRC rules, which a release
  over 10,000 cells leaves out, and the metal fill that the chip must add.
- The placed block holds 78,923 cells, 8.1% over the specification's size
  of about 73,000; 2,320 of them are spare cells and 48 revision ties.
- Duplicates left in the change: the argument handling of the LOAD length
  and revision bit tests, and one planting loop of the spare report's
  tests.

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
chains, proves its placed netlist equal to the RTL, runs the early
sign-off of both levels, and applies the metal revision's patch to a copy,
where the patched model must write the patched cases. `make signoff` proves the top equivalent to the
frozen RTL (`make equiv-frozen`, with its planted-fault test), rebuilds
both levels to GDS and their hand-off folder, runs both sign-offs, the
partition's clock tree check, the top's crossing and long-path reports,
the revision check, the spare report, the floorplan check of the top, the
flat checks across the hierarchy (timing, insertion, skew, strip offsets,
channels, IR split), the four-state reset check, the scan shift
simulation, the flat gate simulation, the derivation of the read-back
bounds, the hand-off read back and the stricter antenna check, each with
its test on planted faults, and the ECO stage's own tests. It then
builds release 1.3.1: it checks the patch in a copy (`make
check-eco-patch`), runs the fixed cases on release 1.3
(`make eco-base-fails-metal-1`), and runs `make eco-metal-1`, which
applies `eco/metal_1/patch` to a copy of the committed files beside the
project folder, synthesizes the patched RTL, edits the partition, writes
its views again, signs it off, edits the top on those views, signs it
off and runs the copy's own checks on the edited layouts of both levels. `make eco-dry-revision` and
`make eco-dry-spare-buffer` run the ECO stage's dry runs outside `make
signoff`; each builds a patched copy beside the project folder, since
sign-off compares the locked files from the folder beside the one that it
runs in (Tacna-CIE integration notes, section 7). `make handoff` collects the GDS, LEF, Liberty at
the slow, typical and fast corners, netlist, physical netlist with the
antenna diodes, SPEF of each corner and the
self-contained SDC of each mode of both levels into `build/handoff/`, and
fails if the withdrawn macro appears in any of them.

Release 1.3 is `make signoff` followed by `signoff run
signoff/NAME.toml --release` for `cie_partition` and then `tacna_cie`,
since the top's sign-off reads the partition's report. Release 1.3.1 is
the same `make signoff` followed by `make eco-release-metal_1`, which runs
`signoff run --release` on both levels of the change in its copy.
`make eco-layers-metal_1` gives the layers on which the change's wires
differ from release 1.3's, and `make eco-images-metal_1` draws the edits
(`doc/images/*_metal_1.png`).
