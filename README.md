# Tacna-CIE

Tacna-CIE is the long coherent integration engine of an assisted
high-sensitivity GNSS receiver, built on IHP SG13G2 in two speed grades,
130 MHz (release 1.6) and 117.5 MHz (release 1.4). It takes one complex
1 ms correlator output per cycle, derotates it against four Doppler
hypotheses of its channel, strips the predicted navigation bit and adds the
result into 32-bit saturating I and Q cells. After N epochs the cells are
drained to the peak search. The top level `tacna_cie` holds four copies of the
hardened partition `cie_partition` (20 channels of 51 taps in all, five a
partition), sixteen two-port 512 x 32 accumulator strips and one single-port
256 x 32 nav-bit memory.

<img src="doc/images/tacna_cie_routed.png" width="160" alt="Routed top level of release 1.6: four partitions in one column between the 440.16 um west column and the east column, the nav-bit SRAM in the south-west corner">

## Release 1.6

Release 1.6 is the commit that names it in this README. Its design,
constraint, layout and sign-off files are those of commit `59be9be`, from
which the release run was made; the commits after it change documents,
run records, sign-off excerpts, `runs/signoff.csv` (written by the run's
`--record`) and the layout pictures. It is the 130 MHz grade, with
`clk_core` at 7.69 ns in mode `func`, on release 1.5's outlines, pins,
grids, spare grid and latency, and it replaces release 1.5. Two units of
the top change (Tacna-CIE specification, section 12.7):

- `cie_regport_reg` loads the held address, write data and write flag
  only while the `clk_reg` side's synchronized reset is released, so a
  host that holds `reg_req` at 1 through `rst_reg_n` can no longer change
  a NAV write that the core still performs after the cut (interface,
  section 3.3);
- `cie_sequencer` sets the abort mark only in LOAD, ARMED, RUN, FLUSH and
  DRAIN, so an ABORT at the edge that leaves CLEAR is ignored as
  everywhere in CLEAR, and the next integration drains (interface,
  section 7.3).

REVISION reads 0x0001_0600. The RTL freeze is `2ee25a6`, and `make
equiv-frozen` proves the shipped top equal to it with the current
REVISION written into its package, every register paired. The
partition's RTL is unchanged, and its final DEF equals release 1.5's by
MD5.

Table 1 gives the grades. Each is rebuilt from its own commit. Release
1.6 also runs with `clk_core` at 8.51 ns, since its timing holds at any
longer period.

| Grade | `clk_core` in `func` | Release | Commit | Design files |
|---|---|---|---|---|
| 117.5 MHz | 8.51 ns | 1.4 | `059c853` | `c54af4e` |
| 130 MHz | 7.69 ns | 1.6 | this README's | `59be9be` |

Table 2 gives what a host and a chip integrator see change against
release 1.5 (Tacna-CIE interface, sections 3, 7 and 13; integration
notes, sections 2 and 5).

| Item | Release 1.5 | Release 1.6 |
|---|---|---|
| Held fields while `rst_reg_n` is asserted | loaded at every `clk_reg` edge with `reg_req` at 1 | kept |
| ABORT taken at the edge that leaves CLEAR | sets the abort mark; the next integration ends without a drain | ignored |
| REVISION (0x0009) | 0x0001_0500 | 0x0001_0600 |
| Flat `clk_core` insertion, slow / typical / fast | 3.033 / 1.875 / 1.224 ns | 3.022 / 1.869 / 1.220 ns |
| Insertion to a partition pin, slow | 1.465 ns | 1.454 ns |
| Flat skew, slow / typical / fast | 0.513 / 0.320 / 0.219 ns | 0.588 / 0.362 / 0.243 ns |
| Power on the workload, typical corner | 76.990 mW | 77.157 mW |
| Energy of the workload | 7,669.9 nJ | 7,686.5 nJ |
| Clocks, port budgets, cycles at every port, scan chain lengths | release 1.4's at 7.69 ns | the same |

The documents now give figures that hold for both releases: `rst_reg_n`
low for 50 ns or four `clk_core` periods, whichever is longer, a
register transfer of 3 `clk_reg` cycles (NAV 4) at 7.69 ns, the edges
that leave CLEAR and FLUSH, when the slot is free, the order of
EPOCH_TIME's samples and how far a register read may lag the events it
reports (interface, sections 3.4, 6.1, 7, 9.2 and 10).

Both levels give **SIGNOFF PASS** with `signoff run --release` and meet
their goals, which stand in each level's own sign-off configuration
(`signoff/cie_partition.toml`, `signoff/tacna_cie.toml`) and are those
of release 1.5 (Tacna-CIE specification, section 8.7). Table 3 gives
them.

| Level | Goal | Release 1.5 | Release 1.6 | Sign-off |
|---|---|---|---|---|
| `cie_partition` | `period_ns` at most 7.69 | 7.69 | 7.69 | SIGNOFF PASS, 30 checks |
| | `workload_energy_nj` at most 1,523.3 | 1,450.85 | 1,450.85 | |
| | `workload_ns` 99,621.63 to 99,621.64 | 99,621.636 | 99,621.636 | |
| `tacna_cie` with its partitions | `period_ns` at most 7.69 | 7.69 | 7.69 | SIGNOFF PASS, 31 checks |
| | `workload_energy_nj` at most 7,973.4 | 7,669.90 | 7,686.50 | |
| | `workload_ns` 99,621.63 to 99,621.64 | 99,621.636 | 99,621.636 | |
| | `die_area_um2` at most 8,600,000 | 8,592,846 | 8,592,846 | |

The release run started from a clean checkout of `59be9be` with an empty
build folder. One `make signoff` rebuilt both levels from the RTL to GDS,
ran both sign-offs and every own check with its planted-fault test, and
ended with exit 0 in 1 h 54 min 22 s; `signoff run --release` then passed on
`cie_partition` and on `tacna_cie`. The record is `runs/release_1.6.rst`,
with excerpts of both reports in `runs/signoff_*.txt`, and the figures of
this README come from that run. The workload's stimulus files equal
release 1.5's by the checksums in `tests/workload/workload.sha256`
(`make check-workload`).

Table 4 sets the top of release 1.6 against release 1.5, both from their
release runs (`runs/release_1.5.rst`, `runs/release_1.6.rst`). The
partition's figures are release 1.5's in every row. Setup is in mode
`func`; hold is the worst of both modes.

| Figure | Partition 1.5 and 1.6 | Top 1.5 | Top 1.6 |
|---|---|---|---|
| Period | 7.69 ns | 7.69 ns | 7.69 ns |
| Setup, slow / typical / fast (sign-off's figures) | +0.216 / +2.404 / +2.816 ns | +0.460 / +1.481 / +2.060 ns | +0.445 / +1.518 / +2.107 ns |
| Hold, slow / typical / fast (sign-off) | +0.280 / +0.154 / +0.088 ns | +0.242 / +0.136 / +0.069 ns | +0.296 / +0.158 / +0.079 ns |
| Setup / hold, flat, slow / fast | | +0.214 / +0.069 ns | +0.214 / +0.080 ns |
| Power, typical corner, workload | 14.564 mW | 76.990 mW | 77.157 mW |
| Energy of the workload | 1,450.85 nJ | 7,669.90 nJ | 7,686.50 nJ |
| Wire length (sign-off) | 0.6930 m | 3.1987 m | 3.1893 m |
| Static IR drop, worst rail | 0.022% | 0.053% | 0.037% |
| Placed cells (sign-off) | 12,319 | 28,623 | 28,882 |
| Synthesized cells (sign-off's count) | 8,910 | 20,254 | 20,222 |
| Scan chains | 807, 807 | 1,428 (0 to 6), 1,429 (7), 89 | 1,428 (0 to 6), 1,429 (7), 89 |

The top's own share is 18.902 mW (1,883.1 nJ), against 18.736 mW
(1,866.5 nJ) in release 1.5. The block holds 78,158 placed cells, 7.1%
over the specification's about 73,000 (2,320 spare cells, 48 revision
ties and 832 strip diodes included). The top's worst setup path is still
`rd_ready` into the readout's output register (+0.445 ns). The held
write fields reach `clk_core` with +1.734 ns and the read-back with
+1.396 ns under their 7.69 ns bound (+1.455 and +1.234 ns in release
1.5), and the new reset term of the held fields' load leaves their
`clk_reg` inputs +10.840 ns.

The project's own checks all passed in the release run: equivalence with
the frozen RTL and across the clock gates (`make equiv-frozen`, `make
equiv-gates`, each with its planted fault, the gate proof's base taking
the freeze's change of both units), the revision check (010600), the
spare report (farthest row site 224.05 um in the partition and 246.85 um
at the top), the four-state checks, the scan shift through all chains,
the flat gate simulation (11 of 11 runs), the flat checks (strip lead by
corner, no `A_DOUT` buffer, 40 um channels, IR split with sums of 0.058%
and 0.053%), the hand-off read back within the bounds derived on the
release's views (+0.037 / -0.056 ns, inside the committed +0.055 /
-0.060 ns), the stricter antenna check, the physical netlists' diodes, the
withdrawn macro and the workload's checksums. The core reset bench's two
new trials, a request held through `rst_reg_n` and an ABORT at the edge
that leaves CLEAR, pass on release 1.6 and fail on release 1.5's RTL at
7.69 and 8.51 ns (Tacna-CIE verification, section 8.10).
The ECO stage's two dry runs, written for 0x0001_0601, passed sign-off
on layouts equal to the release's by DEF checksum (`make
eco-dry-spare-buffer`, 30 checks; `make eco-dry-revision`, 31 checks,
REVISION 0x0001_0601), and the XOR of each edited GDS's base layers
against the release's GDS finds no shape (17 base layers).

<img src="doc/images/cie_partition_routed.png" width="400" alt="Routed partition of release 1.6, equal to release 1.5's: two accumulator strips along the north edge, two along the south edge, logic in the band between them">

### Earlier ECOs

The ECOs of earlier layouts stay in `eco/earlier/`, outside the build and
CI, with the commit from which each runs (`eco/earlier/README.rst`):
metal revision 1 of release 1.3 (release 1.3.1) runs at `f90a841` with
`make eco-release-metal_1`, and the revision dry run of release 1.5
(0x0001_0501) at `3056813` with `make eco-dry-revision`.

### Rebuilding earlier releases

Release 1.5, the first 130 MHz grade, is commit `9695565`; its run was
made from `3056813` (`runs/release_1.5.rst`). Release 1.4, the 117.5 MHz
grade, is commit `059c853`; its run was made from `c54af4e`
(`runs/release_1.4.rst`). Release 1.3.1 is commit `e0492dc`; its run was
made from `f90a841` with `make signoff` followed by `make
eco-release-metal_1`, as its README says (`runs/release_1.3.1.rst`; the
pictures `doc/images/*_metal_1.png` come from that run). Release 1.3 is
commit `557faf8`, release 1.2 `7dffaa3`, release 1.1 `da9c617` and
release 1.0 `24dfbde`. Each is rebuilt by checking its commit out into a
clean folder and running `make signoff`, then `signoff run
signoff/cie_partition.toml --release` and `signoff run
signoff/tacna_cie.toml --release` (`runs/release_1.*.rst`). Release 1.1's
top fails its sign-off on the area goal alone, as its README says.

Table 5 sets the top of each release against the others, from their
release runs.

| Top figure | 1.0 | 1.1 | 1.2 | 1.3 | 1.3.1 | 1.4 | 1.5 | 1.6 |
|---|---|---|---|---|---|---|---|---|
| Period | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 7.69 ns | 7.69 ns |
| Die | 9.358 mm2 | 8.859 mm2 | 8.593 mm2 | 8.593 mm2 | 8.593 mm2 | 8.593 mm2 | 8.593 mm2 | 8.593 mm2 |
| Setup, slow corner (sign-off / flat) | +0.885 / +0.988 ns | +0.820 / +0.745 ns | +0.589 / +0.673 ns | +0.856 / +0.711 ns | +0.856 / +0.711 ns | +0.811 / +0.770 ns | +0.460 / +0.214 ns | +0.445 / +0.214 ns |
| Hold, fast corner (sign-off / flat) | +0.075 / +0.033 ns | +0.048 / +0.033 ns | +0.086 / +0.033 ns | +0.066 / +0.057 ns | +0.066 / +0.057 ns | +0.100 / +0.070 ns | +0.069 / +0.069 ns | +0.079 / +0.080 ns |
| Flat clk_core insertion, slow | 3.035 ns | 2.873 ns | 2.953 ns | 2.785 ns | 2.785 ns | 3.110 ns | 3.033 ns | 3.022 ns |
| Flat skew, slow / fast | 0.455 / 0.189 ns | 0.463 / 0.202 ns | 0.436 / 0.201 ns | 0.568 / 0.246 ns | 0.568 / 0.246 ns | 0.579 / 0.268 ns | 0.513 / 0.219 ns | 0.588 / 0.243 ns |
| Power, typical corner, workload | 77.0 mW | 79.3 mW | 80.8 mW | 81.9 mW | 81.9 mW | 69.8 mW | 77.0 mW | 77.2 mW |
| Placed cells, top / block | 26,914 / 74,150 | 29,469 / 76,705 | 29,623 / 76,859 | 30,447 / 78,923 | 30,447 / 78,923 | 28,484 / 77,484 | 28,623 / 77,899 | 28,882 / 78,158 |

## Closed and open

Closed for release 1.6: every sign-off check of both levels with
`--release` at 7.69 ns, the goals of both levels (period, workload energy
and length, die), and the project's own checks listed above, on one clean
run of the release commit. REVISION reads 0x0001_0600 in the RTL bench,
in sign-off's gate simulation of both levels and in the flat gate
simulation. The held fields in the register-port reset (design review,
Z6) and the abort mark at the edge that leaves CLEAR (Y1) are fixed in
the RTL, with the core reset bench's trials failing on release 1.5 and
passing on release 1.6; the document findings Y2 to Y8 are corrected.

Open items and limits of what was run:

- `signoff/pending` lists four own items, which the release bars do not
  read. LOAD's length has no bench case, since the locked bench cannot
  time a read to the edge at which LOAD ends (`make test-load-length`
  checks it against the model). Two top mutants are caught only by the
  extra bench `tests/reset/core_reset_tb.sv`, which sign-off counts
  outside a release: the core reset synchronizer's first stage and
  partition 1's strip write enable without reset (the bench checks every
  strip's write enable through 68 core resets). At the release the top's
  mutant bars pass with 28 of 30 and 20 of 20. A mutant that loads the
  held write data at every `clk_reg` edge survives the locked bench at
  7.69 ns, because a cut transfer reaches the core before the next
  `clk_reg` edge; release 1.6's draw holds no such mutant, and the extra
  bench catches it.
- The two trials of release 1.6's changes are in the extra bench alone,
  since the locked bench lowers `reg_req` with every `rst_reg_n` and
  cannot place a CONTROL write on a given `clk_core` edge.
- Three hand-planted mutants on metal revision 1's lines cannot change
  any port value and stay uncaught; the review corner of a command at the
  edge of a state change (M5) needs a bench action that the locked bench
  lacks (design review, N2).
- The 1.4 power figures of the partition's gated set rest on an estimate
  below the specification's floor (design review, P7); releases 1.5 and
  1.6 hold energy goals instead of power goals.
- The energy that the longer register traffic adds at 7.69 ns is an
  estimate (about 7 nJ in the partition, 51 nJ at the top); the top's own
  energy rose by 76 nJ from release 1.4 to 1.5, and no run separated the
  causes. Release 1.6's top uses 16.6 nJ more than release 1.5's.
- The port budgets stay in ns, as the locked limits hold them, so the
  block's share of a 7.69 ns cycle at the correlator and readout ports is
  larger than at 8.51 ns; the neighbours' budgets at 130 MHz are the
  chip's to confirm (integration notes, section 5.2).
- The gate proof's groups decide only through outputs that the proof
  adds on the listed registers, in both netlists' proof copies; the
  check does not require the first port that shows a difference to be
  one of them.
- The cone check of an ECO still does not pass the equivalence tool's
  certificate check, and `make equiv-frozen` reports only the first
  differing points it finds.
- Not run: the kit's density rules and extra DRC rules, which a release
  over 10,000 cells leaves out, and the metal fill that the chip must add.
- The placed block is 7.1% over the specification's size.
- The duplicate-code report lists shell argument handling of the test
  scripts, the clock-gate instance pattern of the RTL, the reset bench's
  copy of the bench's clock and DUT set-up, and in the reset bench the
  held-request trial's copy of the cut NAV write trial's phase search and
  START, which the release's sign-off ran as they are.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and the cases that the reference model writes |
| `model/` | bit-exact, cycle-exact reference model and case generator |
| `constraints/` | constraints by level and mode |
| `flow/` | kit set-up and the layout hooks of each level, from floorplan to GDS and views |
| `eco/` | the ECO stage's dry runs, each an edit, a sign-off configuration and a patch where it changes files; `eco/earlier/` keeps the ECOs of earlier layouts, outside the build |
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
tests, the gate proof's test on a planted undecided run, the base-layer
XOR's test and the scan stitcher's first-stage test, places the partition, checks its constraints, floorplan and scan
chains, proves its placed netlist equal to the RTL and runs the early
sign-off of both levels.

`make signoff` proves the top equivalent to the frozen RTL (`make
equiv-frozen`) and each level's gated netlist equal to the netlist of the
RTL before its clock gates outside the listed groups (`make equiv-gates`),
each with its planted-fault test; rebuilds both levels to GDS and their
hand-off folder; runs both sign-offs; and runs the partition's clock tree
check, the top's crossing and long-path reports, the revision check, the
spare report, the floorplan check of the top, the flat checks across the
hierarchy (timing, insertion, skew, strip leads by corner, buffers on the
strips' read data, channels, IR split),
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
