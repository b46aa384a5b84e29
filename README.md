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

<img src="doc/images/tacna_cie_routed.png" width="160" alt="Routed top level: four partitions in one column between the west and east columns, the nav-bit SRAM in the south-west corner">

## After release 1.1: channel groups (in progress)

The head of `main` is not a release. After release 1.1 the top's RTL was
changed to place each partition's channel state in one channel group
beside it (Tacna-CIE specification, section 5.2), which is the new RTL
freeze (commit `af02784`), and the top's floorplan is being moved to the
440.16 um west column that the 8.6 mm2 goal allows. What stands at the head:

- `make equiv-frozen` proves the top's netlist equivalent to the frozen
  RTL of `a26e81e` with every register paired one to one, and its test
  catches a planted refill grant by group order (Tacna-CIE verification,
  section 5). The bench passes 11 of 11 on the RTL.
- At 440.16 um the west column's peak of crossing nets fell from 817 to
  about 620 once synthesis kept the groups apart, and the global route
  from 101 to 2 tracks of overflow (tightest area 102%, back_top_44), but
  it does not yet end clean (`runs/back_top_39.rst`). The top at the head has not been taken
  to sign-off, and the figures below are release 1.1's.
- Open: the top's area goal (`signoff/pending`), the global route at
  440.16 um, and the release 1.2 run. The specification's review findings
  for the change are in the review table (B1 to B5, G1 to G10, F1 to F3).

To rebuild release 1.1, check out `da9c617` (below).

## Release 1.1

Release 1.1 is commit `da9c617`. It replans the top by data flow on
a smaller outline and reads every hand-off view back within derived
bounds. The partition, the RTL (frozen at `a26e81e`) and the testbench are
those of release 1.0.

- `cie_partition` gives **SIGNOFF PASS** with `signoff run --release`.
- `tacna_cie` is **not signed off on its area goal** of 8.6 mm2, which
  stands in `signoff/pending`. Its run in `make signoff` gives SIGNOFF
  OPEN with that one item open, and `signoff run --release`, which allows
  nothing open, gives SIGNOFF FAIL on that same item alone. Every other
  check of its sign-off passes (30 with `--release`).

The top's die is 1,996.32 x 4,437.72 um (8.859 mm2), 5.3% under release
1.0 but 3.0% over the goal. Three replanned placements at the 440.16 um
west column that the goal allows crossed the column with 650 to 890 nets
at mid height, and their global routes overflowed. The west column is
500.16 um, the narrowest width at which the router kept 5% of its capacity
in hand (Tacna-CIE layout, section 3.1, and `runs/back_top_29.rst`).

The release run started from a clean checkout of `d65c5f3` with an empty
build folder. `make signoff` rebuilt both levels from the RTL to GDS and
ran both sign-offs and every own check, and `signoff run --release`
followed on both levels. It ended with exit 2 for the open area goal and
for the stricter antenna check's own test, which still took a pin of the
release 1.0 layout. That test was rewritten at `98e189a` and run again on
the release build, where it passes. The commits after `d65c5f3` change no
design, constraint or layout file. The record is `runs/release_1.1.rst`,
with excerpts of both sign-off reports in `runs/signoff_*.txt`.

Table 1 gives each target against the release run's figure.

| Target | Limit | Release 1.1 | Check |
|---|---|---|---|
| Latency, input to fourth write-back | at most 14 cycles | 13 | bench `+test=workload`, RTL and gate level |
| Epoch at full rate | at most 1,024 cycles | 1,020 (4 x 5 x 51 samples) | bench `+test=workload` |
| Readout against the reference model | every word and cycle | 11 of 11 runs on RTL; 22 of 22 gate runs at each level; 11 of 11 on both levels' final netlists | sign-off bench and gatesim, `make gatesim-flat` |
| clk_core setup, slow corner | 8.51 ns period | partition +1.135 ns, top +0.820 ns, flat +0.745 ns | sign-off, flat timing |
| Hold, fast corner | 0 ns | partition +0.033 ns, top +0.048 ns, flat +0.033 ns | sign-off, flat timing |
| clk_core insertion, flat | 5.1 ns (2.0 top, 2.6 partition) | 2.873 ns; 1.486 ns to a partition pin | flat timing |
| clk_core skew, flat | 0.7 ns | 0.463 ns slow, 0.202 ns fast | flat timing |
| Strip clock ahead of capture flops | 0 to 0.2 ns | all 16 strips inside | flat timing |
| Static IR drop | 2.0% partition, 1.0% top | 0.019% partition, 0.051% top | sign-off, IR split |
| Partition outline | 1.48 to 1.54 mm2 of die | 1.5089 mm2, core 1.302:1 | sign-off goal |
| Top outline | at most 8.6 mm2 of die | 8.859 mm2 (**open**) | sign-off goal |
| Channels between partitions | at most 50 um | 40 um | flat channels check |
| Global route before detailed routing | no overflow | 0 at both levels | layout logs |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off |
| Antenna across the partition edge | ratio at most 220 (limit 200) | none over 200 | `make antenna-strict` |
| Withdrawn two-port 1024 x 32 macro | absent | absent from kit copy, netlists, DEFs and hand-off | flow guards, `make handoff` |
| Cells, partition / top | plan 11,700 / 27,500 | 8,827 / 19,042 synthesized, 11,809 / 29,469 placed (sign-off's counts) | sign-off size |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30 of 30, 15 of 20; top 30 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | partition 100% / 100%; top 99.8% / 99.8% | sign-off |
| Power, typical corner, workload | recorded | partition 14.59 mW, top with partitions 79.3 mW | sign-off |
| Hand-off views read back | within 0.039 ns optimistic and 0.048 ns pessimistic | 12 of 12 cases (both levels, three corners, both modes); both GDS match their LEF | `make read-handoff` |
| Sign-off | SIGNOFF PASS with `--release` | partition PASS; top FAIL on the area goal alone | `signoff run --release` |

Table 2 sets the top of release 1.1 against release 1.0.

| Top figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Die | 2,108.64 x 4,437.72 um, 9.358 mm2 | 1,996.32 x 4,437.72 um, 8.859 mm2 |
| Side columns, west + east | 580 + 120 um | 500.16 + 87.84 um |
| Side columns' density (top cell area over their area) | 17.0% | 21.3% |
| Peak nets across the west column (placed) | 712 | 674 |
| Global route: overflow, tightest area | 0, 99% | 0, 95% |
| Wire length (sign-off, routed) | 2.42 m | 3.25 m |
| Setup, slow corner (sign-off / flat) | +0.885 / +0.988 ns | +0.820 / +0.745 ns |
| Hold, fast corner (sign-off / flat) | +0.075 / +0.033 ns | +0.048 / +0.033 ns |
| Flat clk_core insertion, slow | 3.035 ns | 2.873 ns |
| Flat skew, slow / fast | 0.455 / 0.189 ns | 0.463 / 0.202 ns |
| Power, typical corner, workload | 77.0 mW | 79.3 mW |
| Placed cells, top / block | 26,914 / 74,150 | 29,469 / 76,705 |

The smaller die costs wire: the top's logic is spread along the west
column instead of gathered round the correlator pins, which takes the
wire from 2.42 to 3.25 m and the power up by 3%.

Release 1.0 is commit `24dfbde`; no tag is kept in the repository. It is
rebuilt by checking that commit out into a clean folder and running `make
signoff`, then `signoff run signoff/cie_partition.toml --release` and
`signoff run signoff/tacna_cie.toml --release` (`runs/release_1.0.rst`).

## Closed and open

Closed at both levels: every sign-off check (the top's area goal aside),
flat timing of both netlists in both modes at the slow, typical and fast
corners, clock insertion, skew and strip offsets, channels, the IR split,
the scan shift through all nine chains, the four-state reset check, the
flat gate simulation, the floorplan checks, the hand-off read back at
every corner and mode of both levels, and the stricter antenna check on the
merged top. Both global routes end without overflow, and the detailed
router reports no violation.

Open: the top's die-area goal (8.859 mm2 against 8.6 mm2), listed in
`signoff/pending` with its figure and cause.

These are not run, and stand in the integration notes (Tacna-CIE
integration notes, section 6): the kit's density rules and extra DRC
rules, which a release over 10,000 cells leaves out, and the metal fill
that the chip must add.

Sign-off times the top against the partition's Liberty views. The flat
checks time both levels' netlists together on parasitics extracted at each
corner, with resistance and capacitance scaled together, which is 12% more
pessimistic in resistance than sign-off's own slow corner. The surviving
mutants are listed with their reasons in the Tacna-CIE verification
document, section 3. The placed block holds 4 x 11,809 + 29,469 = 76,705
cells, 5.1% over the specification's size of about 73,000 (the trial
synthesis record in `runs/`).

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
both sign-offs, the floorplan check of the top, the flat checks across the
hierarchy (timing, insertion, skew, strip offsets, channels, IR split), the
four-state reset check, the scan shift simulation, the flat gate
simulation, the hand-off read back and the stricter antenna check, each
with its test on planted faults. It took 52 minutes from a clean checkout
in the release 1.1 run. `make handoff` collects the GDS, LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF of each corner and the
self-contained SDC of each mode of both levels into `build/handoff/`, and
fails if the withdrawn macro appears in any of them.

A release is `make signoff` followed by `signoff run signoff/NAME.toml
--release` for `cie_partition` and then `tacna_cie`, since the top's
sign-off reads the partition's report.
