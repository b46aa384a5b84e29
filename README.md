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

## Release 1.0

Release 1.0 is commit `24dfbde` (tag `v1.0`). Both levels give **SIGNOFF PASS** with
`signoff run --release`. Every own check of the project passes but one,
the hand-off read back, which stands open in `signoff/pending`: the top's
Liberty view reads back 0.061 ns pessimistic in hold at one port.

The release run started from a clean checkout of commit `48cb6ff` with an
empty build folder. `make signoff` rebuilt both levels from the RTL to GDS
and ran both sign-offs and the own checks, and `signoff run --release`
followed on both levels. The commits after `48cb6ff` change no design,
constraint or layout file. They add the flat gate simulation, which was
run on the release build, let `make signoff` finish every part of a
failing step, and bring the run records and documents up to date. The
record is `runs/release_1.0.rst`, with excerpts of both sign-off reports in
`runs/signoff_*.txt`.

The RTL is frozen at commit `a26e81e` (`CHANNELS = 5` in the sizing
package); `rtl/` has not changed since. The partition's die is 1,400.64 x
1,077.30 um (1.5089 mm2, core 1,392.96 x 1,069.74 um) and the top's die
2,108.64 x 4,437.72 um (9.358 mm2).

Table 1 gives each target against the release run's figure.

| Target | Limit | Release 1.0 | Check |
|---|---|---|---|
| Latency, input to fourth write-back | at most 14 cycles | 13 | bench `+test=workload`, RTL and gate level |
| Epoch at full rate | at most 1,024 cycles | 1,020 (4 x 5 x 51 samples) | bench `+test=workload` |
| Readout against the reference model | every word and cycle | 11 of 11 runs on RTL; 22 of 22 gate runs at each level; 11 of 11 on both levels' final netlists | sign-off bench and gatesim, `make gatesim-flat` |
| clk_core setup, slow corner | 8.51 ns period | partition +1.135 ns, top +0.885 ns, flat +0.988 ns | sign-off, flat timing |
| Hold, fast corner | 0 ns | partition +0.033 ns, top +0.075 ns, flat +0.033 ns | sign-off, flat timing |
| clk_core insertion, flat | 5.1 ns (2.0 top, 2.6 partition) | 3.035 ns; 1.624 ns to a partition pin | flat timing |
| clk_core skew, flat | 0.7 ns | 0.455 ns slow, 0.189 ns fast | flat timing |
| Strip clock ahead of capture flops | 0 to 0.2 ns | all 16 strips inside | flat timing |
| Static IR drop | 2.0% partition, 1.0% top | 0.019% partition, 0.053% top | sign-off, IR split |
| Partition outline | 1.48 to 1.54 mm2 of die | 1.5089 mm2, core 1.302:1 | sign-off goal |
| Channels between partitions | at most 50 um | 40 um | flat channels check |
| Global route before detailed routing | no overflow | 0 at both levels | layout logs |
| DRC and LVS | clean, no waiver | clean at both levels | sign-off |
| Withdrawn two-port 1024 x 32 macro | absent | absent from kit copy, netlists, DEFs and hand-off | flow guards, `make handoff` |
| Cells, partition / top | plan 11,700 / 27,500 | 8,827 / 19,042 synthesized, 11,809 / 26,914 placed (sign-off's counts) | sign-off size |
| Mutants caught | 26 of 30, 14 of 20 control | partition 30 of 30, 15 of 20; top 30 of 30, 20 of 20 | sign-off |
| Coverage | 90% of lines and branches | partition 100% / 100%; top 99.8% / 99.8% | sign-off |
| Power, typical corner, workload | recorded | partition 14.59 mW, top with partitions 77.0 mW | sign-off |
| Hand-off views read back | views match the netlist | 206 of 207 data ports at the slow corner, 207 of 207 at the fast corner; both GDS match their LEF | `make read-handoff` (open, below) |
| Sign-off | SIGNOFF PASS with `--release` | PASS at both levels | `signoff run --release` |

## Closed and open

Every check of sign-off passes at both levels, and so do the project's own
checks but one: flat timing of both netlists in both modes at the slow and
fast corners, clock insertion, skew and strip offsets, channels, the IR
split, the scan shift through all nine chains, the four-state reset check
and the flat gate simulation pass. Both global routes end without
overflow, and the detailed router reports no violation.

Open: reading the hand-off views back (`make read-handoff`), the top's
slow-corner Liberty view gives `corr_valid` a hold slack 0.061 ns below
that of the netlist, against the check's tolerance of 0.05 ns. The other
206 data ports agree within 0.042 ns, and the view is the pessimistic side.
The cause was not found (`runs/handoff_read.rst`).

These are not run, and stand in the integration notes (Tacna-CIE
integration notes, section 6):

- the kit's density rules and extra DRC rules, which a release over 10,000
  cells leaves out, and the metal fill that the chip must add;
- an antenna check across the partition's edge stricter than the kit's
  deck.

Sign-off times the top against the partition's Liberty views. The flat
checks time both levels' netlists together on parasitics extracted at each
corner, with resistance and capacitance scaled together, which is 12% more
pessimistic in resistance than sign-off's own slow corner. The surviving
mutants are listed with their reasons in the Tacna-CIE verification
document, section 3. The placed block holds 4 x 11,809 + 26,914 = 74,150
cells, 1.6% over the specification's size of about 73,000 (the trial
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
both sign-offs, the flat checks across the hierarchy (timing, insertion,
skew, strip offsets, channels, IR split), the four-state reset check, the
scan shift simulation, the flat gate simulation and the hand-off read
back, each with its test on planted faults. It took 56 minutes from a
clean checkout in the release run. `make handoff` collects the GDS, LEF,
Liberty at the slow, typical and fast corners, netlist, SPEF of each
corner and the self-contained SDC of each mode of both levels into
`build/handoff/`, and fails if the withdrawn macro appears in any of them.

A release is `make signoff` followed by `signoff run signoff/NAME.toml
--release` for `cie_partition` and then `tacna_cie`, since the top's
sign-off reads the partition's report.
