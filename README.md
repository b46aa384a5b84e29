# Tacna-CIE

Tacna-CIE is the long coherent integration engine of an assisted
high-sensitivity GNSS receiver, built on IHP SG13G2 in two speed grades,
130 MHz (release 1.5) and 117.5 MHz (release 1.4). It takes one complex
1 ms correlator output per cycle, derotates it against four Doppler
hypotheses of its channel, strips the predicted navigation bit and adds the
result into 32-bit saturating I and Q cells. After N epochs the cells are
drained to the peak search. The top level `tacna_cie` holds four copies of the
hardened partition `cie_partition` (20 channels of 51 taps in all, five a
partition), sixteen two-port 512 x 32 accumulator strips and one single-port
256 x 32 nav-bit memory.

<img src="doc/images/tacna_cie_routed.png" width="160" alt="Routed top level of release 1.5: four partitions in one column between the 440.16 um west column and the east column, the nav-bit SRAM in the south-west corner">

## Release 1.5

Release 1.5 is the commit that names it in this README. Its design,
constraint, layout and sign-off files are those of commit `3056813`, from
which the release run was made; the commits after it change documents,
run records, sign-off excerpts, `runs/signoff.csv` (written by the run's
`--record`) and the layout pictures. It closes release 1.4's function at
130 MHz, with `clk_core` at 7.69 ns in mode `func`, on release 1.4's
outlines, pins, grids, spare grid and latency. The only RTL change is
REVISION, 0x0001_0500; the RTL freeze is `8ffb391`, and `make
equiv-frozen` proves the shipped top equal to release 1.4's RTL freeze
`447c9b1` with the current REVISION written into its package, every
register paired.

Table 1 gives the grades. Each is rebuilt from its own commit.

| Grade | `clk_core` in `func` | Release | Commit | Design files |
|---|---|---|---|---|
| 117.5 MHz | 8.51 ns | 1.4 | `059c853` | `c54af4e` |
| 130 MHz | 7.69 ns | 1.5 | this README's | `3056813` |

Table 2 gives what a host and a chip integrator see change (Tacna-CIE
interface, sections 3.1 and 13; integration notes, sections 5 and 6).

| Item | Release 1.4 | Release 1.5 |
|---|---|---|
| `clk_core` | 8.51 ns; any longer period | 7.69 ns; any longer period |
| `clk_reg`, scan shift | 25 ns, 40 ns | the same |
| Port budgets | correlator 3.4 ns, readout and `rd_ready` 4.25 ns, register port 11.25 ns | the same in ns |
| Cycles at every port, LATENCY | 13 cycles input to fourth write-back | the same |
| REVISION (0x0009) | 0x0001_0400 | 0x0001_0500 |
| Flat `clk_core` insertion, slow / typical / fast | 3.110 / 1.919 / 1.250 ns | 3.033 / 1.875 / 1.224 ns |
| Insertion to a partition pin, slow | 1.691 ns | 1.465 ns |
| Flat skew, slow / typical / fast | 0.579 / 0.376 / 0.268 ns | 0.513 / 0.320 / 0.219 ns |
| Power on the workload, typical corner | 69.796 mW over 108,798.104 ns | 76.990 mW over 99,621.636 ns |
| Energy of the workload | 7,593.7 nJ | 7,669.9 nJ |
| Scan chains | 1,428 (0 to 6), 1,429 (7), 89 | the same lengths, stitched again |

Both levels give **SIGNOFF PASS** with `signoff run --release` and meet
their goals, which stand in each level's own sign-off configuration
(`signoff/cie_partition.toml`, `signoff/tacna_cie.toml`). The locked
limits keep `period_ns` at 8.51 ns as the longest period allowed; the
goals hold the grade at 7.69 ns and bound the workload's energy at 5%
above release 1.4's, since power in mW rises with the clock (Tacna-CIE
specification, sections 8.7 and 12.6). Table 3 gives them.

| Level | Goal | Release 1.4 | Release 1.5 | Sign-off |
|---|---|---|---|---|
| `cie_partition` | `period_ns` at most 7.69 | 8.51 | 7.69 | SIGNOFF PASS, 30 checks |
| | `workload_energy_nj` at most 1,523.3 | 1,450.80 | 1,450.85 | |
| | `workload_ns` 99,621.63 to 99,621.64 | 108,798.104 | 99,621.636 | |
| `tacna_cie` with its partitions | `period_ns` at most 7.69 | 8.51 | 7.69 | SIGNOFF PASS, 31 checks |
| | `workload_energy_nj` at most 7,973.4 | 7,593.68 | 7,669.90 | |
| | `workload_ns` 99,621.63 to 99,621.64 | 108,798.104 | 99,621.636 | |
| | `die_area_um2` at most 8,600,000 | 8,592,846 | 8,592,846 | |

The release run started from a clean checkout of `3056813` with an empty
build folder. One `make signoff` rebuilt both levels from the RTL to GDS,
ran both sign-offs and every own check with its planted-fault test, and
ended with exit 0 in 1 h 0 min 58 s; `signoff run --release` then passed on
`cie_partition` and on `tacna_cie`. The record is `runs/release_1.5.rst`,
with excerpts of both reports in `runs/signoff_*.txt`, and the figures of
this README come from that run. The workload's stimulus files equal
release 1.4's by the checksums in `tests/workload/workload.sha256` (`make
check-workload`).

Table 4 sets each level of release 1.5 against release 1.4, both from
their release runs (`runs/release_1.4.rst`, `runs/release_1.5.rst`).
Setup is in mode `func`; hold is the worst of both modes.

| Figure | Partition 1.4 | Partition 1.5 | Top 1.4 | Top 1.5 |
|---|---|---|---|---|
| Period | 8.51 ns | 7.69 ns | 8.51 ns | 7.69 ns |
| Setup, slow / typical / fast (sign-off's figures) | +1.089 / +2.956 / +3.327 ns | +0.216 / +2.404 / +2.816 ns | +0.811 / +2.090 / +2.800 ns | +0.460 / +1.481 / +2.060 ns |
| Hold, slow / typical / fast (sign-off) | +0.326 / +0.178 / +0.088 ns | +0.280 / +0.154 / +0.088 ns | +0.321 / +0.186 / +0.100 ns | +0.242 / +0.136 / +0.069 ns |
| Setup / hold, flat, slow / fast | | | +0.770 / +0.070 ns | +0.214 / +0.069 ns |
| Power, typical corner, workload | 13.335 mW | 14.564 mW | 69.796 mW | 76.990 mW |
| Energy of the workload | 1,450.80 nJ | 1,450.85 nJ | 7,593.68 nJ | 7,669.90 nJ |
| Wire length (sign-off) | 0.6851 m | 0.6930 m | 3.2079 m | 3.1987 m |
| Static IR drop, worst rail | 0.020% | 0.022% | 0.034% | 0.053% |
| Placed cells (sign-off) | 12,250 | 12,319 | 28,484 | 28,623 |
| Synthesized cells (sign-off's count) | 8,795 | 8,910 | 20,155 | 20,254 |
| Scan chains | 807, 807 | 807, 807 | 1,428 (0 to 6), 1,429 (7), 89 | 1,428 (0 to 6), 1,429 (7), 89 |

The top's own share is 18.736 mW (1,866.5 nJ), against 16.457 mW
(1,790.5 nJ) in release 1.4. The block holds 77,899 placed cells, 6.7%
over the specification's about 73,000 (2,320 spare cells, 48 revision ties
and 832 strip diodes included).

Table 5 gives the worst setup slack of each path class at the slow corner
in mode `func`, from sign-off's timing tables: release 1.4 at 8.51 ns,
release 1.4's RTL and flow at 7.69 ns before any fix (run grade_trial_1),
and release 1.5. Every class lost about the 0.82 ns of the period and
stayed positive, so no class needed a change of placement, clock or RTL.

| Class | 1.4, 8.51 ns | grade_trial_1, 7.69 ns | 1.5, 7.69 ns |
|---|---|---|---|
| strip read, `A_DOUT` to its capture flops | +1.127 | +0.316 | +0.312 |
| partition worst, NCO drift add | +1.089 | +0.258 | +0.216 |
| `rd_ready` into the readout | +0.811 | +0.491 | +0.460 |
| parameter load to `cfg_data` | +0.923 | +0.516 | +0.533 |
| refill grant round trip | +1.408 | +0.676 | +1.000 |
| refill offers to the nav-bit SRAM address | +1.758 | +0.726 | +0.870 |
| landing word to a group | +1.452 | +1.804 | +1.950 |
| held write fields into `clk_core` (7.69 ns bound) | +1.693 | +1.107 | +1.455 |
| read-back into `held_read_data` (7.69 ns bound) | +1.764 | +1.352 | +1.234 |
| held read data into `clk_reg` | +6.439 | +5.988 | +6.140 |
| clock-gate enables, top / partition | +2.126 / +2.908 | +1.404 / +2.444 | +1.742 / +2.532 |

The strip read keeps +0.312 ns on a lead of 0.159 to 0.168 ns at the
slow corner (0.063 to 0.069 ns at fast), with no buffer on an `A_DOUT`
net; the specification's rule is a lead of 0.1 to 0.2 ns at the slow
corner (Tacna-CIE specification, section 6.1). What did need fixing came
from the layout at the new period. Table 6 gives those fixes with the
figures before and after (runs grade_trial_2 to grade_trial_4).

| Fault at 7.69 ns | Before | Fix | Release 1.5 |
|---|---|---|---|
| Partition outline sized from the larger 7.69 ns netlist; top die over its goal | top die 8,624,300 um2, top row site 257.83 um from a spare cluster | release 1.4's partition core, 1392.96 x 1069.74 um, fixed in the floorplan | 8,592,846 um2; farthest row site 245.18 um (limit 250) |
| Moved clock gate's enable driven from 390 um away | slew 1.147 ns (limit 1.0) | repair after the gates move, before the tree | electrical check passes at both levels |
| Two strips' `A_CLK` buffers on one full clock net | fanout 9 (limit 8) | the buffer takes a net of the same depth with room | electrical check passes at both levels |

The project's own checks all passed in the release run: equivalence with
the frozen RTL and across the clock gates (`make equiv-frozen`, `make
equiv-gates`, each with its planted fault, and the gate proof now failing
a planted undecided run), the revision check (010500), the spare report
(farthest row site 224.05 um in the partition and 245.18 um at the top),
the four-state checks, the scan shift through all chains, the flat gate
simulation (11 of 11 runs), the flat checks (strip lead by corner, no
`A_DOUT` buffer, 40 um channels, IR split with sums of 0.073% and 0.075%), the hand-off read
back within the bounds derived on the release's views (+0.032 / -0.052 ns,
inside the committed +0.055 / -0.060 ns), the stricter antenna check, the
physical netlists' diodes, the withdrawn macro and the workload's
checksums. The ECO stage's two dry runs, written for 0x0001_0501, passed sign-off on
layouts equal to the release's by DEF checksum (`make eco-dry-spare-buffer`,
30 checks; `make eco-dry-revision`, 31 checks, REVISION 0x0001_0501), and
the XOR of each edited GDS's base layers against the release's GDS finds
no shape (17 base layers).

<img src="doc/images/cie_partition_routed.png" width="400" alt="Routed partition of release 1.5: two accumulator strips along the north edge, two along the south edge, logic in the band between them">

### Rebuilding earlier releases

Release 1.4, the 117.5 MHz grade, is commit `059c853`; its run was made
from `c54af4e` (`runs/release_1.4.rst`). Release 1.3.1 is commit
`e0492dc`; its run was made from `f90a841` with `make signoff` followed by
`make eco-release-metal_1`, as its README says (`runs/release_1.3.1.rst`;
the pictures `doc/images/*_metal_1.png` come from that run). Release 1.3
is commit `557faf8`, release 1.2 `7dffaa3`, release 1.1 `da9c617` and
release 1.0 `24dfbde`. Each is rebuilt by checking its commit out into a
clean folder and running `make signoff`, then `signoff run
signoff/cie_partition.toml --release` and `signoff run
signoff/tacna_cie.toml --release` (`runs/release_1.*.rst`). Release 1.1's
top fails its sign-off on the area goal alone, as its README says.

Table 7 sets the top of each release against the others, from their
release runs.

| Top figure | 1.0 | 1.1 | 1.2 | 1.3 | 1.3.1 | 1.4 | 1.5 |
|---|---|---|---|---|---|---|---|
| Period | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 8.51 ns | 7.69 ns |
| Die | 9.358 mm2 | 8.859 mm2 | 8.593 mm2 | 8.593 mm2 | 8.593 mm2 | 8.593 mm2 | 8.593 mm2 |
| Setup, slow corner (sign-off / flat) | +0.885 / +0.988 ns | +0.820 / +0.745 ns | +0.589 / +0.673 ns | +0.856 / +0.711 ns | +0.856 / +0.711 ns | +0.811 / +0.770 ns | +0.460 / +0.214 ns |
| Hold, fast corner (sign-off / flat) | +0.075 / +0.033 ns | +0.048 / +0.033 ns | +0.086 / +0.033 ns | +0.066 / +0.057 ns | +0.066 / +0.057 ns | +0.100 / +0.070 ns | +0.069 / +0.069 ns |
| Flat clk_core insertion, slow | 3.035 ns | 2.873 ns | 2.953 ns | 2.785 ns | 2.785 ns | 3.110 ns | 3.033 ns |
| Flat skew, slow / fast | 0.455 / 0.189 ns | 0.463 / 0.202 ns | 0.436 / 0.201 ns | 0.568 / 0.246 ns | 0.568 / 0.246 ns | 0.579 / 0.268 ns | 0.513 / 0.219 ns |
| Power, typical corner, workload | 77.0 mW | 79.3 mW | 80.8 mW | 81.9 mW | 81.9 mW | 69.8 mW | 77.0 mW |
| Placed cells, top / block | 26,914 / 74,150 | 29,469 / 76,705 | 29,623 / 76,859 | 30,447 / 78,923 | 30,447 / 78,923 | 28,484 / 77,484 | 28,623 / 77,899 |

## Closed and open

Closed for release 1.5: every sign-off check of both levels with
`--release` at 7.69 ns, the goals of both levels (period, workload energy
and length, die), and the project's own checks listed above, on one clean
run of the release commit. REVISION reads 0x0001_0500 in the RTL bench, in
sign-off's gate simulation of both levels and in the flat gate
simulation. The findings of the review of release 1.5 (Q1 to Q4, U1 to
U3, X1 to X12) and of its runs (Z1 to Z5) have their fixes and covering
runs in the design review, table 1; Z6 stays open.

Open items and limits of what was run:

- `signoff/pending` lists five own items, which the release bars do not
  read. LOAD's length has no bench case, since the locked bench cannot
  time a read to the edge at which LOAD ends (`make test-load-length`
  checks it against the model). Three mutants are caught only by the
  extra bench `tests/reset/core_reset_tb.sv`, which sign-off counts
  outside a release: the core reset synchronizer's first stage and
  partition 1's strip write enable without reset (the bench checks every
  strip's write enable through 68 core resets), and the register port's
  held write data loaded at every `clk_reg` edge, which survives the
  locked bench at 7.69 ns because a cut transfer reaches the core before
  the next `clk_reg` edge (the bench cuts a NAV write that waits in LOAD).
  At the release the top's mutant bars pass with 28 of 30 and 19 of 20.
- A host that holds `reg_req` at 1 with new fields while `rst_reg_n` is
  asserted gets them loaded into the held fields, and a NAV write cut by
  that reset is then performed with the new address and data, against the
  interface's sections 9.2 and 9.3. The RTL is release 1.4's, unchanged;
  neither it nor the interface was changed in release 1.5 (design review,
  Z6; pending `regport_fields_in_reset`).
- Three hand-planted mutants on metal revision 1's lines cannot change
  any port value and stay uncaught; the review corner of a command at the
  edge of a state change (M5) needs a bench action that the locked bench
  lacks (design review, N2).
- The 1.4 power figures of the partition's gated set rest on an estimate
  below the specification's floor (design review, P7); release 1.5 holds
  energy goals instead of power goals.
- The energy that the longer register traffic adds at 7.69 ns is an
  estimate (about 7 nJ in the partition, 51 nJ at the top); the top's own
  energy rose by 76 nJ against release 1.4, and no run separated the
  causes.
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
- The placed block is 6.7% over the specification's size.
- The duplicate-code report lists shell argument handling of the test
  scripts, the clock-gate instance pattern of the RTL and the reset
  bench's copy of the bench's clock and DUT set-up.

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
