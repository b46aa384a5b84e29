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

<img src="doc/images/tacna_cie_routed.png" width="160" alt="Routed top level of release 1.2: four partitions in one column between the 440.16 um west column and the east column, the nav-bit SRAM in the south-west corner">

## Release 1.2

Release 1.2 is the commit that names it in this README. Its design,
constraint and layout files are those of commit `f9a8c0c`, from which the
release run was made; the commits after it change documents, run records
and one test script (`tests/antenna/cut_diode.py`, folded, and run again on
the release build). Release 1.2 keeps each partition's channel state in a
channel group beside it (Tacna-CIE specification, section 5.2), and puts
the top on its area goal.

- `cie_partition` gives **SIGNOFF PASS** with `signoff run --release`. Its
  netlist, final DEF, LEF, Liberty views and hand-off SDC are the same
  files as in release 1.1, its SPEF the same but for the date line, and its
  GDS the same layout but for the time stamps (compared cell by cell).
- `tacna_cie` gives **SIGNOFF PASS** with `signoff run --release`, with
  nothing left in `signoff/pending`. Its die is 1,936.32 x 4,437.72 um,
  8.593 mm2, under the 8.6 mm2 goal.
- The top's RTL changed after the freeze of `a26e81e`; the new RTL freeze
  is `af02784`. `make equiv-frozen` proves the new top equivalent to the
  frozen RTL with all 5,057 registers paired one to one, and its test
  catches a refill grant by group order (Tacna-CIE verification, section 5,
  and `runs/equiv_frozen.rst`).

The release run started from a clean checkout of `f9a8c0c` with an empty
build folder. One `make signoff` rebuilt both levels from the RTL to GDS,
proved the equivalence, ran both sign-offs and every own check with its
planted-fault test, and ended with exit 0. `signoff run --release` then
passed on `cie_partition` and on `tacna_cie`. The record is
`runs/release_1.2.rst`, with excerpts of both sign-off reports in
`runs/signoff_*.txt`.

Table 1 gives each target against the release run's figure.

| Target | Limit | Release 1.2 | Check |
|---|---|---|---|
| Latency, input to fourth write-back | at most 14 cycles | 13 | bench `+test=workload`, RTL and gate level |
| Epoch at full rate | at most 1,024 cycles | 1,020 (4 x 5 x 51 samples) | bench `+test=workload` |
| Readout against the reference model | every word and cycle | 11 of 11 runs on RTL; 22 of 22 gate runs at each level; 11 of 11 on both levels' final netlists | sign-off bench and gatesim, `make gatesim-flat` |
| Equivalence with the frozen RTL | proven, registers paired | EQUIVALENT in all three steps, 5,057 flip-flops paired | `make equiv-frozen` |
| clk_core setup, slow corner | 8.51 ns period | partition +1.135 ns, top +0.589 ns, flat +0.673 ns | sign-off, flat timing |
| Hold, fast corner | 0 ns | partition +0.033 ns, top +0.086 ns, flat +0.033 ns | sign-off, flat timing |
| clk_core insertion, flat | 5.1 ns (2.0 top, 2.6 partition) | 2.953 ns; 1.571 ns to a partition pin | flat timing |
| clk_core skew, flat | 0.7 ns | 0.436 ns slow, 0.201 ns fast | flat timing |
| Strip clock ahead of capture flops | 0 to 0.2 ns | all 16 strips inside (0.163 to 0.168 ns slow) | flat timing |
| Static IR drop | 2.0% partition, 1.0% top | 0.019% partition, 0.056% top | sign-off, IR split |
| Partition outline | 1.48 to 1.54 mm2 of die | 1.5089 mm2, core 1.302:1 | sign-off goal |
| Top outline | at most 8.6 mm2 of die | 8.593 mm2 | sign-off goal |
| Channels between partitions | at most 50 um | 40 um | flat channels check |
| Global route before detailed routing | no overflow, tightest at most 95% (top) | 0 at both levels; top tightest 92% | layout logs |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off |
| Antenna across the partition edge | ratio at most 220 (limit 200) | none over 200 | `make antenna-strict` |
| Withdrawn two-port 1024 x 32 macro | absent | absent from kit copy, netlists, DEFs and hand-off | flow guards, `make handoff` |
| Cells, partition / top | plan 11,700 / 27,500 | 8,827 / 20,683 synthesized, 11,809 / 29,623 placed (sign-off's counts) | sign-off size and placement |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30 of 30, 15 of 20; top 30 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | partition 100% / 100%; top 99.8% / 99.8% | sign-off |
| Power, typical corner, workload | recorded | partition 14.59 mW, top with partitions 80.8 mW | sign-off |
| Hand-off views read back | within 0.039 ns optimistic and 0.048 ns pessimistic | 12 of 12 cases; largest +0.020 / -0.032 ns (top), +0.016 / -0.019 ns (partition); both GDS match their LEF | `make read-handoff` |
| Sign-off | SIGNOFF PASS with `--release` | PASS at both levels | `signoff run --release` |

Table 2 sets the top of release 1.2 against releases 1.0 and 1.1. The
figures of 1.0 and 1.1 are those of their release runs.

| Top figure | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Die | 2,108.64 x 4,437.72 um, 9.358 mm2 | 1,996.32 x 4,437.72 um, 8.859 mm2 | 1,936.32 x 4,437.72 um, 8.593 mm2 |
| Side columns, west + east | 580 + 120 um | 500.16 + 87.84 um | 440.16 + 87.84 um |
| Side columns' density (top cell area over their area) | 17.0% | 21.3% | 24.4% |
| Peak nets across the west column (placed) | 712 | 674 | 620 |
| Global route: overflow, tightest area | 0, 99% | 0, 95% | 0, 92% |
| Wire length (sign-off, routed) | 2.42 m | 3.25 m | 3.22 m |
| Setup, slow corner (sign-off / flat) | +0.885 / +0.988 ns | +0.820 / +0.745 ns | +0.589 / +0.673 ns |
| Hold, fast corner (sign-off / flat) | +0.075 / +0.033 ns | +0.048 / +0.033 ns | +0.086 / +0.033 ns |
| Flat clk_core insertion, slow | 3.035 ns | 2.873 ns | 2.953 ns |
| Flat skew, slow / fast | 0.455 / 0.189 ns | 0.463 / 0.202 ns | 0.436 / 0.201 ns |
| Power, typical corner, workload | 77.0 mW | 79.3 mW | 80.8 mW |
| Placed cells, top / block | 26,914 / 74,150 | 29,469 / 76,705 | 29,623 / 76,859 |
| Synthesized cells, top (sign-off's count) | 19,042 | 19,042 | 20,683 |
| Clock balance cells | 906 | 1,935 | 1,955 |

Release 1.1 spread the column's logic along the column instead of
gathering it round the correlator pins, which took the wire from 2.42 to
3.25 m and the power up by 3%; the spread registers arrive at more
different clock latencies, and the balance cells rose from 906 to 1,935,
which with the repair buffers of the longer nets raised the placed cells.
Release 1.2 keeps the channel groups apart in synthesis, which costs 1,641
synthesized cells (no decode or mux gate is shared across groups), and
places each group beside its partition, so the wire falls slightly to
3.22 m on a narrower die. The placed cells rise by 154 only, since the
groups' local nets need fewer repair buffers. Power rises by 1.9%, with
the extra logic and the balance cells. The worst setup path at sign-off
is now the `rd_ready` port budget into the readout's word count
(+0.589 ns), whose budget refers to a register clocked 2.69 ns after the
port, so its slack follows the clock balance rather than the column.

The width of the west column rests, as release 1.1's did, on the plan's
own global routes: by the largest ratio of their tightest area to the
average crossing load, 2.22 (release 1.2 run), the 620 peak nets need
1,445 of the column's 1,494 usable tracks with a 5% margin. By release
1.0's ratio of 2.74 the rule would not hold (Tacna-CIE layout, section
3.1).

Release 1.1 is commit `da9c617` and release 1.0 commit `24dfbde`; no tag
is kept in the repository. Either is rebuilt by checking its commit out
into a clean folder and running `make signoff`, then `signoff run
signoff/cie_partition.toml --release` and `signoff run
signoff/tacna_cie.toml --release` (`runs/release_1.1.rst`,
`runs/release_1.0.rst`). Release 1.1's top fails its sign-off on the area
goal alone, as its README says.

## Closed and open

Closed at both levels: every sign-off check, with nothing pending, flat
timing of both netlists in both modes at the slow, typical and fast
corners, clock insertion, skew and strip offsets, channels, the IR split,
the scan shift through all nine chains (eight of 1,427 flops and one of
89), the four-state reset check, the flat gate simulation, the floorplan
checks, the equivalence with the frozen RTL, the hand-off read back at
every corner and mode of both levels, and the stricter antenna check on
the merged top. Both global routes end without overflow, and the detailed
router reports no violation.

Open items and limits of what was run:

- The read-back bounds (0.039 and 0.048 ns) were derived on release 1.1's
  views and were not measured again. The scan pins moved 60 um west with
  the die's edge and the eight scan chain ends got a buffer at their
  partition pin, so the timer and port drive terms at the scan ports may
  differ from that measurement; every case lies inside the bounds with
  0.019 and 0.016 ns to spare.
- Not run, and stated in the integration notes (Tacna-CIE integration
  notes, section 8): the kit's density rules and extra DRC rules, which a
  release over 10,000 cells leaves out, and the metal fill that the chip
  must add.

Sign-off times the top against the partition's Liberty views. The flat
checks time both levels' netlists together on parasitics extracted at each
corner, with resistance and capacitance scaled together, which is 12% more
pessimistic in resistance than sign-off's own slow corner. The surviving
mutants are listed with their reasons in the Tacna-CIE verification
document, section 3. The placed block holds 4 x 11,809 + 29,623 = 76,859
cells, 5.3% over the specification's size of about 73,000 (the trial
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
sign-off of both levels. `make signoff` proves the top equivalent to the
frozen RTL (`make equiv-frozen`, with its planted-fault test), rebuilds
both levels to GDS and their hand-off folder, runs both sign-offs, the
top's crossing and long-path reports, the floorplan check of the top, the
flat checks across the hierarchy (timing, insertion, skew, strip offsets,
channels, IR split), the four-state reset check, the scan shift
simulation, the flat gate simulation, the hand-off read back and the
stricter antenna check, each with its test on planted faults. It took
64 minutes from a clean checkout in the release 1.2 run. `make handoff` collects the GDS, LEF, Liberty at
the slow, typical and fast corners, netlist, SPEF of each corner and the
self-contained SDC of each mode of both levels into `build/handoff/`, and
fails if the withdrawn macro appears in any of them.

A release is `make signoff` followed by `signoff run signoff/NAME.toml
--release` for `cie_partition` and then `tacna_cie`, since the top's
sign-off reads the partition's report.
