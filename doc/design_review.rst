==============================================================================
Tacna-CIE design review
==============================================================================

.. Review findings, fixes and covering runs

1. Method
=========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it (ordinary
operation, limits, errors and mode changes, and the budgets) and reported
faults that they could show with a failing case. A second reading of the plan
against the requirements added three cases (S1 to S3), the implementation
added two (D1 and D2), the change to five channels a partition five more
(C1 to C5), and the replanned top floorplan (specification, section 7.2)
five (T1 to T5), from one reviewer who had only the specification and the
requirements. The plan of the channel groups of release 1.2
(specification, sections 5.2 and 7.2) carried five findings (B1 to B5)
into the specification, one reviewer with only the specification and the
requirements added ten (G1 to G10), and F1 to F3 are findings on the
release 1.1 record. The revision word and spare cells of release 1.3
(specification, section 12) carried nine findings (H1 to H9) into the
specification, E1 to E3 are findings on the release 1.2 record, and one
reviewer with only the specification and the requirements added seven
(V1 to V7). K1 to K4 are findings on the function of release 1.3, and the
plan of metal revision 1 (specification, section 12.4) carried five
findings (L1 to L5) into the specification. An independent review of the
documents of release 1.3.1 (interface, specification and integration
notes) gave M1 to M19. N1 to N5 and O1 to O5 come from the review of
release 1.3.1 that preceded the plan of release 1.4, and W1 to W4 from
the trial runs of release 1.4 (run record of release 1.4, section 2).

The documents of release 1.4 (specification, interface and integration
notes) were reviewed before its RTL changes by one reviewer who had only
those documents and the requirements. That review gave P1 to P15, with the
severities that the reviewer gave, read in this table's terms (medium as
moderate, low as minor). The plan was corrected for each, and table 1 keeps
the result. Bench runs are named by their ``+test`` argument.

The documents of release 1.5 (specification, interface and integration
notes), which close release 1.4's function at 130 MHz, were reviewed by
one reviewer who had only those documents and the requirements. That
review gave X1 to X12, with the reviewer's severities read in this
table's terms (must fix as serious, should fix as moderate, note as
minor). Q1 to Q4 are findings on release 1.4's checks, README and run
table, U1 to U3 findings on the plan of release 1.5, and Z1 to Z6 come
from the trial and release runs of release 1.5 (run records grade_trial_2
and release 1.5). Y1 to Y8 are findings on release 1.5 from cases worked
at its ports: a fault of the abort mark at the edge that leaves CLEAR,
and seven statements of the interface documents that those cases
contradicted. Z6 and Y1 are fixed in the RTL of release 1.6.

2. Findings
===========

Table 1 lists every finding with its fix and the test or run that covers it.
The bench runs named there pass on the RTL and on the netlists of both
levels in their whole sign-off runs of the release 1.3 run (clean
checkout of 0c03ffb, run record of release 1.3), at five channels a
partition, which also hold the sign-off checks named for R6 and R7 and the
outline goal named for C5. The clock tree check and the flat timing named
for R7 ran in the same run. Of the checks named for B1 to B5, G1 to G10
and F1 to F3, every one ran on the channel groups in the release 1.2 run
(clean checkout of f9a8c0c, run record of release 1.2) and again in the
release 1.3 run. B4's fallback verdicts were not needed, since the top met
its area goal. Of the checks named for H1 to H9, E1 to E3 and V1 to V7,
every one ran in the release 1.3 run but the ECO dry runs, which ran on
layouts equal to the release's (run record of the ECO dry runs, section
7). V2's pass over unused spares only is in the chain trace of the scan
shift. The tests that plant a used spare (test-scan-shift and
test-report-spares) came later and were not part of the release 1.3 run.
The cases, tests and targets named for K1 to K4, L1 to L5 and M1 to M19
belong to release 1.3.1. At that release CI ran check-eco-patch, and make
signoff ran all of them, the ECO chain and its checks through eco-metal-1
(verification, section 7). Release 1.4 holds the change in its RTL, so
those targets have left both, and release 1.3.1 is rebuilt from its own
commit. Figures named for them come from the trial
eco_metal_1_trial2, the ECO chain on the release 1.3 build. The release
run of release 1.3.1 passed every one of them, and its final DEFs of both
levels equal the trial's byte for byte (run record of release 1.3.1).
The tests, cases and checks named for P1 to P15, N1 to N5, O1 to O5 and
W1 to W4 belong to release 1.4. Those marked as in the release run are
recorded in runs/release_1.4.rst, which gives the figures of the trial
release_1.4_trial2 whose layouts the release run builds again, and the
release run's verdicts once it has ended. The figures of N3 and N4 come from release
1.3.1's layouts and sign-off. The tests and checks named for Q1 to Q4, U1
to U3, X1 to X12 and Z1 to Z6 belong to release 1.5, and those marked as in the
release run are recorded by the run record of release 1.5. The fixes of
Z6 and Y1 belong to release 1.6 and its run record. Figures named
as grade_trial_1's come from that trial, which built release 1.4's RTL and
flow at 7.69 ns. They are trial figures, not those of the release. A row
that says open has no covering test or run.

.. table:: Table 1. Findings

   ====  ===========================================================  ========  ==================================================  ==========================
   ID    Failing case                                                 Severity  Fix                                                 Covered by
   ====  ===========================================================  ========  ==================================================  ==========================
   R1    With a plain valid/ready link across registered ports the    serious   Credit-based drain link: a destructive read only    workload, backpressure
         partition sees ready a cycle late, retires a word the top              for a held credit                                   (every word and cycle
         did not take, and the read has already zeroed the cell                                                                     against the model)
   R2    Only the first sample of an epoch is marked, so after N      serious   Samples-per-epoch register; run ends on the         workload, narrow, finish
         epochs with the stream stopped nothing ends epoch N                    closing sample of epoch N-1 or the strobe of
                                                                                epoch N (short-epoch flag)
   R3    rst_reg_n during a register write: resetting the held        serious   Held fields and read data have no reset and load    reset_reg
         fields can make the core write a mixed address                         only while idle; an access may complete without
                                                                                an acknowledge and the host repeats it
   R4    rst_core_n while an acknowledge is in flight raises          serious   The clk_reg side holds a synchronized core-reset    reset_core
         reg_ack with data from a register being reset                          flag that blocks reg_ack; the pending request is
                                                                                performed after the core leaves reset (see S1)
   R5    Abort collides with in-flight updates and a running          serious   Abort in run flushes before the clear; abort in     abort
         drain: one write lost, a frame without rd_last                         drain takes effect after rd_last
   R6    The top grid does not reach the nav-bit SRAM's Metal4        serious   Metal5 straps over the SRAM crossing its supply     floorplan check (macro
         supply pins                                                            pins, joined to the column's TopMetal1 straps       grid), sign-off grid, macros
                                                                                                                                    and ir of tacna_cie
   R7    The SRAM read margin is 0.95 ns, not 1.1 ns; a capture       serious   Capture flip-flops within about 100 um of the       sign-off slack of
         flip-flop clocked early within the skew limit leaves                   pins; strip clock 0 to 0.2 ns ahead of its          cie_partition; clock tree
         nothing                                                                capture flip-flops                                  check and flat timing
                                                                                                                                    (strip offsets)
   R8    A dropped first sample of a channel makes that channel       minor     Superseded by S2: epoch markers step every          contention
         miss its epoch step for the rest of the integration                    channel in sample order; a dropped sample keeps
                                                                                its steps pending
   R9    rst_core_n during a nav-bit write can corrupt another word   minor     Nav-bit memory contents are undefined after         reset_core (memory written
         inside the SRAM's hold window                                          rst_core_n; the host writes them again              again before the next run)
   S1    rst_core_n clearing reg_ack asynchronously changes it as     serious   reg_ack is a clk_reg register, never reset by       reset_core, and the
         the host samples it, or hides an acknowledge of a                      rst_core_n; a two-stage core-reset flag blocks      bench's check that reg_ack
         finished transfer                                                      it synchronously. A request level held after        moves only after clk_reg
                                                                                reg_ack starts a new transfer, so none hangs        edges
   S2    A short epoch in which some channels get no sample leaves    serious   An epoch marker goes to every partition with each   contention, narrow
         their NCOs a step behind for the rest of the integration;              strobe; every channel of a partition steps
         a tag that wraps escapes the flag                                      together in sample order; pending steps saturate
                                                                                at 7 with the missed-step flag
   S3    A short final epoch never ends the integration when no       serious   FINISH command: run goes through flush to drain,    finish
         further strobe arrives, and abort erases the sums                      keeping the sums, short-epoch flag set
   D1    Four-word buffers per partition cannot cover a credit        minor     One eight-word buffer shared by the partitions,     workload, backpressure
         round trip of about six cycles, so rd_valid drops in                   which are drained in turn; rd_valid stays high
         every drain and readout timing depends on internal delays              from the first to the last word
   D2    The latency and epoch time that the sustained run must       minor     LATENCY and EPOCH_TIME registers measured by the    workload
         report arise inside the partition, where the bench may                 design on each epoch's closing sample
         not probe
   C1    The model maps local channel to global channel as            serious   Global channel 4 x local + p in the model; the      workload (20 Dopplers,
         C x local + p and accepts channel values 20 to 31 and tap              range check ahead of the acceptance rules; C,       all differing), contention
         values 51 to 63, which the RTL drops and counts                        taps and SPE reset read from the sizing package     (out-of-range values)
   C2    Bench and cases sized for C = 4: SPE written as 1024, a      serious   Bench widths from the sizing package, a 5-bit       every run (channels 16 to
         4-bit channel, registers 0x0140 to 0x014F never accessed               channel in the case format, SPE as 4 x C x taps     19), contention, registers
   C3    Interface and integration notes give C = 4 values (SPE       serious   Both documents restated at C = 5, with each         registers (reset values),
         1024, cell = (local x 64 + tap) x 4 + h)                               C-dependent figure as formula and value             workload (drain decode)
   C4    LOAD stated as 35 cycles; at C = 5 it takes 8 x C + 3 = 43   minor     8 x C + 3 cycles in the interface                   abort (START to ARMED)
   C5    README, specification, verification and trial synthesis      minor     Restated after the rerun, the choice of C on        floorplan check, outline
         still say 16 channels of 64 taps and the C = 4 outline                 placed cells (trial synthesis record)               goal in sign-off
   T1    The replanned top's port delays name no clock reference:     serious   Stated: port delays are taken against the mean      sign-off slack and ports
         from an ideal edge, rd_data would need to arrive 4.0 ns                clock arrival at the level's registers, as the      of tacna_cie, both modes
         after the edge while the port registers clock at about                 constraints already set them (specification,
         4.6 ns                                                                 table 12)
   T2    The 440 x 88 um columns and the 40 um channels put the       minor     Columns in whole sites (440.16 and 87.84 um, then   sign-off drc, lvs and
         partitions off the top's site and row grid, so 150 to 240              500.16 um); the 40 um channel of the plan is        routing of tacna_cie;
         partition pins lie off the top's tracks                                kept and the router reaches the pins off-track      router's violation count
   T3    The 8.593 mm2 die leaves 7,154 um2 under the goal, less      minor     The margin is stated; the replanned top could not   die_area_um2 goal in
         than one row across the die                                            meet the goal and stands at 8.859 mm2 (layout,      sign-off (listed open)
                                                                                section 3.1)
   T4    The channels carry no rails, so a buffer placed in one has   minor     The channels stay closed to cells; the nets that    sign-off electrical
         no supply, and the clock and control nets cross 1,430 um               cross them are driven from the columns and held     (slew, capacitance) of
         unbuffered                                                             to the slew limit                                   tacna_cie; flat timing
   T5    The moved scan pins have no port budget in the budget        minor     Budget rows added: half a period of each chain's    sign-off slack in shift
         table, and their routes are long                                       clock on either side of the pin, as the             mode; the CI check for
                                                                                constraints set it                                  unconstrained endpoints
   B1    One refill request bit per group cannot keep the lowest-     serious   Each group offers its lowest pending local index    equiv-frozen (paired); its
         channel grant order: with channels 1 and 4 pending, group              with its pointer and bit offset; the last stage     test plants the group-
         order grants 4 first                                                   takes the smallest index, the lowest group on a     order grant and fails
                                                                                tie (specification, section 5.2)
   B2    The nets that still cross the column also include drift,     minor     Table 6a lists every net of a group, and section    report-crossings on the
         spacing, the refill offers and grant, the landing controls             7.2 the shared nets; the crossing count is          release run's placement
         and the events, about 140 more than a first list                       measured
   B3    A column narrower than the goal needs the SRAM in R90 and    minor     The plan takes 440.16 um with the SRAM in MX and    floorplan check (column
         new register pins and overfills the span beside                        the register pins unchanged (section 7.2)           width, SRAM orientation,
         u_partition_0                                                                                                              pin spans)
   B4    The verdicts of the fallback, should the goal still be       minor     SIGNOFF OPEN in make signoff and SIGNOFF FAIL with  release 1.2 run record
         missed, were not stated                                                --release on the area goal alone; the item stays
                                                                                in the pending list
   B5    The review must come before the RTL change and its freeze    minor     The specification change was reviewed (G1 to G10)   commit order of the change
                                                                                and corrected before the RTL was committed
   G1    The grant that clears a group's request must reach the       serious   The issued access goes back in the same cycle; the  equiv-frozen (paired);
         group in the same cycle, or a channel is read twice; that              grant round trip is listed as a long path (section  sign-off setup of
         round trip was not among the long paths                                7.2)                                                tacna_cie
   G2    During the nav-bit load no rule named the group whose offer  serious   The load counter's channel bits 1:0 pick the group  equiv-frozen; bench
         is taken, so 15 channels would load another channel's                  during the load, and only valid offers enter the    workload and registers
         pointer; invalid offers could win the smallest-index rule              refill rule (section 5.2)
   G3    The read-back starts at a clk_reg held field, yet was given  serious   Section 3 states the crossing bound of one core     sign-off setup of
         one clk_core cycle and no exception                                    period for the held fields, and the read-back path  tacna_cie; crossings
                                                                                rests on it
   G4    No read timing was given for the nav-bit SRAM, where long    minor     Read margin added (5.44 ns, about 2.2 ns left);     sign-off setup of
         paths start and end                                                    the read data are captured beside the pins          tacna_cie
                                                                                (section 6.1)
   G5    The column-width rule was not written as an inequality and   minor     Written as an inequality over 440.16 um;            layout document, section
         not shown to reject the runs that overflowed; no step was              back_top_32 needed 1,664 of 1,494 tracks; a         3.1; release 1.2 run
         given for a failure                                                    failure widens the column and keeps the goal open   record
   G6    Reads past channel 19 and word 3 were undefined in a group,  minor     A group compares all of bits 7:4 and returns 0; a   bench registers; equiv-
         and the group's use of spacing was not stated                          channel above 19 is no parameter address; spacing   frozen
                                                                                feeds cfg_data in the spacing phase
   G7    436.64 um is 436.80 um in whole sites, not 440.16 um         minor     Stated: the column takes the whole 440.16 um that   floorplan check (column
                                                                                the goal leaves                                     width)
   G8    The lookup's return through a selection across the groups    minor     Partition g's distribution register takes group     equiv-frozen (paired);
         is a long path that carries no bit a partition uses                    g's bit, since it loads only for partition g's      bench workload
                                                                                samples
   G9    cfg_valid and cfg_addr run the column's length within the    minor     Both stand in the partition slices with the other   floorplan check (slices);
         partition's half period                                                port registers                                      sign-off ports of
                                                                                                                                    tacna_cie
   G10   The claim that scan behaviour is unchanged conflicts with    minor     The claim is limited to functional behaviour; the   scan-shift through all
         stitching by location                                                  chains are stitched again and the shift simulation  nine chains
                                                                                runs through them
   F1    The release 1.1 run was of d65c5f3 and its make signoff      serious   The release 1.2 run is one make signoff of the      release 1.2 run record
         ended with a failing step, run again outside that run                  release commit from a clean checkout and an empty
                                                                                build
   F2    The replanned top raised wire, power and placed cells        minor     README table of the top at releases 1.0, 1.1 and    README; release 1.2 run
         without an account                                                     1.2, with the changes explained                     record
   F3    The 500.16 um column rested on its own runs' ratios, not on  minor     The ratio that release 1.2 uses is stated with its  layout document, section
         the stated 2.74                                                        runs and margin                                     3.1
   H1    The registers case probes 0x0009 as unmapped, so REVISION    serious   The model takes REVISION from the RTL package; the  bench registers; planted
         there fails the locked bench                                           registers case reads it and its first unmapped      revision bit test
                                                                                probe moves to 0x000A
   H2    Synthesis folds constants into kept modules unless they are  serious   ``cie_revision`` is kept with its ports and its 48  revision check after
         kept with their ports, and removes unread cells; the layout            ties; the layout sets the ties and nets as not to   synthesis and after
         removes dead logic and rebuilds ties                                   be touched before the floorplan (section 12.1)      routing, with its test
   H3    A spare flip-flop that may not be touched stops the clock    serious   Spare flip-flops enter after placement, just        top and partition flows;
         tree builder, and a free one is removed                                before the clock tree, as sinks of the free-        spare report
                                                                                running tree, and are set so once the tree is
                                                                                built, before repair (section 12.2)
   H4    Spares with tied scan pins and in no chain fail the          moderate  The checks pass over unused spares; spare flip-     CI floorplan, constraint
         project's scan and constraint checks, and the stitcher                 flops enter just before the clock tree, after the   and scan checks; scan
         stops on an unclocked scan flip-flop                                   chains are stitched, so the placed database that    shift
                                                                                CI checks holds none
   H5    A spare flip-flop with a tied clock cannot join a leaf in    moderate  CLK joins an ungated ``clk_core`` leaf with room,   spare report; flat skew
         an ECO within the fanout limit of 8 without unbalancing                as a balanced sink (section 12.2)                   and hold
         hold
   H6    Clusters add tied Metal2 pins where the partition's          minor     The partition's clusters stand between the          partition global route
         tightest global-route area (96%) lies                                  TopMetal1 straps                                    (tightest area recorded)
   H7    The router moves neighbouring wires and clock trunks in an   moderate  An ECO build is signed off in full and its record   dry runs (runs record of
         ECO, not only the changed nets                                         names the moved nets (section 12.3)                 the ECO dry runs)
   H8    A metal-only ECO cannot add an antenna diode                 minor     Two diodes in each cluster                          spare report
   H9    A separately synthesized zero-revision variant proves        serious   At release 1.3 ``make equiv-frozen`` edited a copy  equiv-frozen with its test
         nothing of the shipped netlist                                         of the shipped netlist, every revision bit moved
                                                                                to its 0 tie; the release 1.4 freeze (447c9b1)
                                                                                holds REVISION, so the shipped netlist is proven
                                                                                as it is (verification, section 5)
   E1    The read-back bounds were derived on release 1.1's views     moderate  Derived again on release 1.3's views with the view  derivation of the bounds
         and not measured again after the scan pins moved and eight             writer's settings                                   (hand-off read record)
         partition outputs got buffers
   E2    The top's worst setup fell from +0.820 to +0.589 ns at the   minor     The word count stood 1.5 mm from the pins; a        sign-off setup of
         ``rd_ready`` budget into the readout's word count                      region holds the readout's port registers beside    tacna_cie (+0.864 ns on
                                                                                them                                                that path)
   E3    The frozen-RTL test accepted any failed run with differing   minor     The test requires the first differing point in the  test-equiv-frozen
         points                                                                 planted change's cone
   V1    A spare flip-flop on a gated or ``clk_reg`` leaf clocks      moderate  CLK only on ungated ``clk_core`` leaves; a          spare report (clock
         only with its gate, or brings a crossing into a                        ``clk_reg`` fix moves it (section 12.2)             leaves)
         ``clk_core`` fix
   V2    An ECO that uses a spare flip-flop leaves an unscanned       moderate  The ECO splices it into a chain on metal and runs   scan checks (pass over
         register that the checks still skip by its prefix                      the shift again; checks pass over unused spares     unused spares only)
                                                                                only
   V3    A fix that needs more cells than the spares has no ECO       moderate  Second class: an ECO on all layers of the same      specification, section
         procedure, against the requirements' rule                              database, new cells in free sites (section 12.3)    12.3
   V4    A partition ECO leaves REVISION unchanged at the top         moderate  Every shipped ECO edits the top's revision ties     specification, section
                                                                                too, and the top takes the new views                12.3; revision dry run
   V5    The 250 um rule left out the strip gaps and the channels     minor     Neither holds a row (checked on the release 1.2     spare report over every
                                                                                DEFs); the rule runs over every row site            row site
   V6    The cell budget left out the spares and the revision ties    minor     Table 12 counts them on top of the plan             README and specification
                                                                                                                                    table 1
   V7    The ECO stage both kept every cell and added and filled      minor     Metal-only ECOs keep every cell and the fill; the   ECO sign-off
         cells, and listed no targets of its own                                targets are the REVISION value, the fix's bench     configurations ([frozen])
                                                                                run and the cells and nets changed
   K1    DROPS counts every sample that the input stage refuses, in   moderate  The input stage's refusals count only in RUN;       contention_3,
         every state: with N = 4 and a replay of ten epochs the host            queue drops count in every state; DROPS is          contention_4, abort_1,
         reads about 6,120 after the drain, not the integration's               cleared at START and held to the next START         abort_6, abort_7, finish_3
         loss                                                                   (interface, section 4.3)                            and finish_9, each failing
                                                                                                                                    on release 1.3
                                                                                                                                    (eco-base-fails-metal-1)
   K2    A BITPTR write performed in LOAD is taken by the             moderate  Host rule: BITPTR in IDLE or once STATUS shows      test_bitptr_in_load.py in
         integration being loaded, since LOAD reads each pointer                ARMED (interface, section 10; integration notes,    check-eco-patch: 6 of 6
         live, and one between a channel's two reads splits its                 section 2.1); the model refuses a BITPTR write in   pass, 3 fail on the
         word pointer from its bit index; the model takes it at the             LOAD. No hardware fix in release 1.3.1 (see L1)     release 1.3 model
         next LOAD
   K3    A partition that gets no sample for eight epochs (only       moderate  One flip-flop in each partition holds the pending   contention_5 (idle
         channels 0 to 2 in use, N = 20) sets the missed-step flag,             count's overflow, cleared at start and when a       partition, flag clear) and
         though no NCO in use lost a step                                       sample takes the count; the flag is set when a      contention_6 (overflowed
                                                                                sample takes an overflowed count (specification,    count taken, flag set)
                                                                                section 12.4)
   K4    FINISH in LOAD is ignored by the interface, but the model    minor     The model handles FINISH and ABORT in LOAD as the   finish_9 (FINISH in LOAD),
         raised an error on commands before ARMED, so no case                   interface states                                    abort_5 and abort_7 (ABORT
         covered it                                                                                                                 in LOAD)
   L1    Holding a BITPTR write to the end of LOAD stretches a        serious   No hardware hold; K2 stays a host rule until the    the bench's transfer limit
         chained transfer after START to about 15 ``clk_reg``                   next base release                                   of 8 ``clk_reg`` cycles
         cycles, and the locked bench fails any non-NAV transfer                                                                    in every run
         over 8
   L2    The ECO stage signed off one level on the release's views:   serious   One chain over both levels: partition edit, its     eco-metal-1: the
         a top ECO copied release 1.3's partition and its views,                views rebuilt from the edited layout, its sign-     partition's edit, views
         and a partition ECO wrote no LEF or Liberty                            off, then the top's edit and GDS merge on those     and sign-off, then the
                                                                                views, the top's sign-off and the flat checks;      top's; SIGNOFF PASS at
                                                                                a [frozen] table on release 1.3's final DEF of      both levels in the trial
                                                                                each level (specification, section 12.4)            eco_metal_1_trial2
   L3    Gating every drop by RUN loses the queue drops of samples    serious   Only the input stage's drops are gated              contention_4 (closing
         accepted in RUN that reach a full queue a few edges after                                                                  sample dropped at a full
         the state has left RUN                                                                                                     queue after RUN, counted)
                                                                                                                                    and abort_1
   L4    The scan shift, flat timing and four-state checks read the   serious   Those checks run on the change's databases; the     ECO_CHECKS_metal_1:
         base databases, and the spare report fails on a used spare             spare report takes the edit's list of used spares   scan-shift,
                                                                                                                                    test-scan-shift,
                                                                                                                                    flat-checks, xcheck,
                                                                                                                                    xcheck-final and
                                                                                                                                    report-spares with the
                                                                                                                                    used list;
                                                                                                                                    test-report-spares
   L5    Counting input drops only in RUN removes the only test of    moderate  LOAD's length gets a test of its own                test-load-length in
         LOAD's length (DROPS read LOAD's length plus one)                                                                          check-eco-patch (CI): 9
                                                                                                                                    LOADs agree, and the model
                                                                                                                                    and the RTL planted one
                                                                                                                                    cycle short fail on all 9
   M1    The edit and its frozen check start from a database that     serious   The copy step compares the rebuilt final DEFs of    checksum compare of
         make rebuilds, and nothing ties the rebuild to the shipped             both levels with checksums of the release 1.3       eco-copy-metal_1 (final
         layout of release 1.3, whose base masks release 1.3.1                  build (eco/metal_1/base.md5) and fails on a         DEFs and netlists),
         reuses and whose generated net names the edit uses.                    difference; base_layers holds cells, places and     base_layers of both
         "Byte-equal" names no test                                             fill; DRC and LVS run on the merged GDS             levels, DRC and LVS of the
                                                                                (specification, section 12.4; integration notes,    ECO build; GDS XOR open
                                                                                sections 6.3, 7.1 and 7.2). No GDS XOR is run
   M2    LOAD reads DOPPLER, RATE, DRIFT and SPACING live as well as  serious   Confirmed from the RTL: EPOCHS and SPE are copied   test_bitptr_in_load.py
         BITPTR, so a write in LOAD reaches the integration being               at the START edge S, the others read at the edges   (K2); refusing the other
         loaded, DRIFT for some channels only; the host rule covered            of interface table 6a (DOPPLER with DRIFT at        parameter writes in LOAD
         BITPTR alone                                                           S+1+l, RATE at S+C+1+l, SPACING at S+2C+1, BITPTR   is open (model not
                                                                                at S+2ch+1 and S+2ch+2). Host rule widened to no    changed)
                                                                                parameter write between the START write and ARMED
                                                                                (interface, section 10 and table 7; integration
                                                                                notes, table 1a). At the stated clocks a write
                                                                                chained after START is taken at S+16 or later, so
                                                                                only BITPTR is reached in practice
   M3    No fanout, slack or antenna figure for the nets and pins     moderate  Specification, section 12.4, tables 18a and 18b:    report-edit-paths (trial:
         that the ECO joined, and the spliced shift link's hold was             slack at every joined pin from make                 spliced link hold +0.164
         checked without a figure or a remedy                                   report-edit-paths and the loads of the joined       ns) and antenna-strict
                                                                                nets, marked as the trial layout's; electrical      (trial: none over the
                                                                                check 19 of 19 and antenna check passed on the      limit); recovery and
                                                                                trial, no diode added; the cluster's free mux       removal at overflow
                                                                                named as a hold delay. The release run gives the    RESET_B, added wire length
                                                                                release figures                                     and antenna ratio by net,
                                                                                                                                    and the release figures
                                                                                                                                    open
   M4    "Pending steps are discarded at the end of an integration"   moderate  Interface, section 6.2: the exact rule, both reset  contention_5 and
         is not what the RTL does: the count and its overflow are               to 0, the start at the second edge after ARMED,     contention_6 (START clears
         cleared only by reset, by a sample and by the partition's              the flag settable in FLUSH; integration notes,      the overflow); the flag
         start, so samples in flight take them in FLUSH and can set             section 2.2, and specification table 16 follow      set in FLUSH open
         the flag after FINISH or ABORT                                                                                             (verification, section 8)
   M5    The edge at which a state change acts on a sample or a       moderate  Rule in interface, sections 4.1 and 7.3: a sample   open: the bench cannot
         command was left to inference, and FINISH at the end of                sampled at edge t is judged by the state held from  time a command to one edge
         LOAD, and FINISH or ABORT with the epoch-0 strobe or with              t to t+1, a command taken at t+1 meets that state   (verification, sections
         the sample that ends the integration, were not defined                 and its next state prevails; table 4a gives the     7.2 and 8); finish_9,
                                                                                cases from the RTL, among them an ABORT at the      abort_5 and abort_7 give
                                                                                edge that leaves CLEAR, which release 1.6 ignores   FINISH and ABORT in LOAD
                                                                                (Y1)
   M6    DROPS leaves out the excess samples of epoch N-1 and the     moderate  Documented as the hardware does it: excess counted  contention_4 (the replay
         strobe after them, which arrive after RUN, while table 7               in epochs 0 to N-2 only, DROPS = (N-1) x (e-SPE)    after a full last epoch
         and the integration notes counted every excess sample                  for e in-range samples an epoch (interface,         not counted) and finish_3
                                                                                section 4.3 and table 7; integration notes,         (the strobe that ends a
                                                                                sections 2 and 2.2)                                 short last epoch counted)
   M7    The BITPTR rule named states, not the window; a FINISH       moderate  The rule as a window: no parameter write until a    documentation only
         chained after START lands in LOAD and is ignored; a write              STATUS read shows a state other than LOAD, and
         in LOAD was defined in part but neither required nor                   FINISH only once STATUS has shown ARMED or RUN
         tested; the reason took 8 clk_reg cycles as a limit for                (integration notes, table 1a); a write in LOAD is
         every transfer                                                         given only by the read edges behind the rule; the
                                                                                reason rests on the 5 to 8 cycles of a transfer
                                                                                other than NAV (specification, section 12.4)
   M8    The chain of release 1.3.1 left out antenna-strict, the      moderate  Specification, section 12.4, table 19a lists        ECO_CHECKS_metal_1
         read-back of the new views with bounds derived again, and              ECO_CHECKS_metal_1: check-revision-final,           (specification, table 19a)
         check-revision-final, and integration step 1 gave a top ECO            report-edit-paths, scan-shift, flat-checks,         through eco-metal-1 in
         the base partition's views                                             xcheck, gatesim-flat, report-spares with the used   make signoff; figures of
                                                                                list, derive-read-bounds and read-handoff on the    the trial
                                                                                change's views, antenna-strict, the                 eco_metal_1_trial2;
                                                                                withdrawn-macro check on the hand-off and a cone    release run open
                                                                                check of the netlist difference; integration
                                                                                notes, sections 5.5 and 7.1
   M9    The ECO's equivalence check stated no register map, no held  moderate  Specification, section 12.4: the check pairs        sign-off equivalence of
         constants and no rule for the unused spares                            renamed registers itself, holds scan_en at 0 and    both levels in the trial
                                                                                the top's scan_mode at 0 by the [[inserted]]        eco_metal_1_trial2 (spare
                                                                                entries, and unused spares go to sign-off's         flip-flop paired as
                                                                                structure check; no map file                        overflow);
                                                                                                                                    check-eco-cone-metal-1;
                                                                                                                                    release run open
   M10   No test case was named for the function change               moderate  Verification, section 7.1, table 9a: the cases      contention_4 to
                                                                                with their STATUS bit 10 and DROPS; bench run       contention_6, finish_9,
                                                                                contention (specification, section 12.4)            abort_7 and the rewritten
                                                                                                                                    cases (verification,
                                                                                                                                    section 7.1);
                                                                                                                                    eco-base-fails-metal-1
   M11   The cut chain, the full instance names and the chain         moderate  Specification, section 12.4 and table 17: full      scan-shift and
         lengths by scan_out index were not given to chip                       instance names, chain 0, which holds                test-scan-shift of the ECO
         integration                                                            u_slot/ev_missed; integration notes, section 6.2,   build (trial: partition
                                                                                table 7b: the nine chain lengths by scan_out for    chain 0 of 807 flops, top
                                                                                both releases. The stitcher splits the flip-flops   chains 0, 2, 4 and 6 of
                                                                                by height, so the index comes from the scan         1,428); a chain
                                                                                report                                              description in the
                                                                                                                                    hand-off open
   M12   Integration table 4 made 0x0009 read as 0                    moderate  The first row covers 0x0000 to 0x0009 and names     documentation only
                                                                                REVISION
   M13   DROPS does not hold from the end of the integration (queue   moderate  Release 1.3.1 final no later than the edge that     contention_4 (queue drop
         drops in FLUSH in release 1.3.1, refusals after the end in             enters DRAIN, or CLEAR after ABORT; release 1.3     in FLUSH counted, replay
         1.3), the example of 6,120 holds only once the replay                  final once the stream stops; example about 4,100    after the end not),
         stops, and the largest increment at one edge was missing               at the end of the drain and 6,120 after the         abort_1 and abort_7 (after
                                                                                replay; five increments at most at one edge         ABORT); five drops at one
                                                                                (interface, section 4.3 and table 8; integration    edge open
                                                                                notes, section 2.2)
   M14   The NAV rules of the interface (not in RUN) and of the       minor     One rule in both: never in RUN; a write in LOAD     documentation only
         integration notes (before START, never in RUN) differed,               waits for LOAD's reads, and one in LOAD or ARMED
         and a write after START was not described                              reaches only later refills (interface, sections 11
                                                                                and 12; integration notes, table 1a)
   M15   A fix that falls back to an ECO on all layers still moves    minor     Bits 7:0 count every ECO shipped on a base          documentation only
         the metal revision, against its definition                             release, of either class (specification, section
                                                                                12.1 and table 13; interface, table 6; integration
                                                                                notes, section 6.1)
   M16   A host could not map REVISION = 0 to a rule set              minor     Releases 1.2 and earlier read 0 and count DROPS     documentation only
                                                                                and set the flag as release 1.3 (their RTL there
                                                                                is unchanged); an unlisted value is read by its
                                                                                own release's interface (interface, section 13;
                                                                                integration notes, table 7a)
   M17   The nav-bit capacity held only for E of 0 to 19 and was not  minor     With b = floor(8,192 / (4 x C)): 20b - E for E of   documentation only
         written in C                                                           0 to 19 and 20b + 32 - E for E of 20 to 31
                                                                                (interface, section 11; integration notes, section
                                                                                2.1)
   M18   Hand-off insertion, power and IR figures were those of       minor     Release 1.3's flat insertion, skew, power and IR    flat-checks of the trial
         release 1.2                                                            added (integration notes, sections 5.2 and 5.4);    eco_metal_1_trial2
                                                                                release 1.3.1 measures them again in its chain and  (insertion 2.785 ns, skew
                                                                                its release run gives them, within the budgets of   0.568 and 0.246 ns, as
                                                                                5.1 ns and 0.7 ns                                   release 1.3); power and IR
                                                                                                                                    of release 1.3.1 open
   M19   Table 7 called every sample outside RUN dropped, though the  minor     Table 7 rewritten: refusals outside RUN, every      abort_2 and finish_2 (in
         epoch-0 strobe is accepted in ARMED, and left out FINISH in            command in every state, ABORT with FINISH, the      ARMED), abort_5, abort_7
         ARMED, FLUSH and DRAIN, ABORT in ARMED and FLUSH, and ABORT            excess of the last epoch (interface, section 12)    and finish_9 (in LOAD),
         at FLUSH exit                                                                                                              abort_3 (ABORT and FINISH
                                                                                                                                    in DRAIN), contention_3,
                                                                                                                                    contention_4 and abort_6
                                                                                                                                    (refusals outside RUN);
                                                                                                                                    the rest documentation
                                                                                                                                    only
   P1    A parameter write refused in LOAD and cut by rst_reg_n sets  moderate  Interface, sections 3.3 and 9.3: a parameter write  documentation only
         STATUS bit 12, an address other than its own, against                  taken in LOAD may also set STATUS bit 12;
         interface sections 3.3 and 9.3; its repeat, taken in ARMED             integration notes, section 2.1: after a write
         and stored, leaves bit 12 set and the host believes the old            repeated because of rst_reg_n, bit 12 does not
         value stands                                                           tell whether the repeat was stored, and the host
                                                                                reads the register back
   P2    Integration notes table 10 gave the revision dry run as      moderate  Table 10 at 24'h01_04_01 and 0x0001_0401 with       eco-dry-revision and
         24'h01_03_01 and 0x0001_0301, which check-revision-final               check-revision-value, check-base-layers in both     eco-dry-spare-buffer on
         fails on a release 1.4 layout, named no XOR of the base                dry runs, and REVISION moved by eco-dry-revision    the release 1.4 layouts
         layers and left open which dry run moves REVISION                      alone, since the spare buffer run is never shipped  (run record of the ECO dry
                                                                                (integration notes, section 7.4)                    runs); open until they run
   P3    The track registers' saving of 0.24 mW follows from no       moderate  Table 10d gives the built set, every row by one     documentation only;
         stated rule: the rule of section 8.4 gives 0.27 mW and the             rule, n x 4.0 x (1 - d) uW: partition 1.13 mW, top  measured savings in the
         partition total 1.58 mW                                                1.60 mW; the track stages (0.29 mW) and the         release run
                                                                                readout buffer (1.97 mW) are not gated, since       (runs/release_1.4.rst,
                                                                                sign-off's RTL readers cannot map arrays written    specification table 10f)
                                                                                from several clocks, nor the readout's output
                                                                                register and the load addresses (0.27 mW), for the
                                                                                flat skew (specification, section 8.4)
   P4    The 0.9 uW of a gated flip-flop contradicts the units:       moderate  Figures derived again from the breakdown's          documentation only
         u_nco draws 0.078 mW in all, u_channels less than its gated            free-running registers: 694 of 1,648 partition
         registers at 0.9 uW, and the partition's other 1,064                   flip-flops at 4.96 uW, the other 954 at 0.09 uW;
         flip-flops 0.85 uW each; 'most' flip-flops free-running                the sentence on most flip-flops corrected; each
         against about a third; the rotator group's unit not named              group's unit named in table 10d (specification,
                                                                                sections 8.3 and 8.4)
   P5    Table 10a: 61.160 less 4 x 15.276 leaves 0.056 mW for the    minor     Table 10a at sign-off's four decimals (61.1596      documentation only
         nav-bit SRAM, not 0.058, and the leakage with partitions               less 4 x 15.2755 leaves 0.0575 mW); leakage with
         leaves the partitions out                                              the partitions 0.0240 mW, and the top's own report
                                                                                of 0.0080 mW stated as without them
   P6    Table 10e's sg13g2_buf_8 and sg13g2_buf_16 (1.56 + 0.59 mW)  minor     Table 10e gives the tree as the breakdown counts    documentation only
         exceed the partition tree's 2.11 mW, and the top's exceed              it (partition 309 cells, 2.409 mW; top 2,325
         its tree, so the measure's base is unclear                             cells, 9.012 mW with its balance delays and
                                                                                trunks); table 10c counts every cell of a type;
                                                                                hold cells outside the tree 0.040 and 0.004 mW
   P7    Without the held-read-data gate the set gives 1.14 mW,       minor     The held read data are not gated, since the layout  measured saving in the
         below its own floor of 1.2 mW, and the documents did not               clocks them from leaves behind each strip's A_CLK   release run
         say what the floor applies to                                          buffer; the floor applies to the built set at both  (runs/release_1.4.rst):
                                                                                levels, and both miss it: the partition's 1.13 mW   1.94 mW in the partition,
                                                                                by 0.07 mW without the track stages' gates, the     4.33 mW in the top's own
                                                                                top's 1.60 mW against 1.8 mW by 0.20 mW without     share; open: both floors
                                                                                the readout buffer's, output register's and load    are missed
                                                                                addresses' gates; they give 1.45 and 1.61 times
                                                                                the goals' need (specification, section 8.4)
   P8    The section's own model gives about 0.11 mW for a clock      minor     About 0.11 mW by the rule of section 8.4 (36 x 4.0  documentation only
         gate a pair of spare flip-flops, not the 0.06 mW stated                uW less 18 gates), at most 0.15 mW from the
                                                                                breakdown's cell power; the gate stays out on its
                                                                                other grounds (specification, sections 8.5 and
                                                                                12.2)
   P9    The sizing estimate's top count is not table 1's: 20,918     minor     Stated that the estimate scales the first           documentation only
         scaled by 1.446 gives 30,246 cells and a block 5.4% over               synthesis at C = 5 (8,831 and 19,047 cells, trial
         73,000, not within 2%                                                  synthesis record), and that table 1 holds release
                                                                                1.3's counts (specification, section 2)
   P10   The model's refusal is given for BITPTR alone, so a model    minor     Specification, section 12.5: the model refuses a    parameter-refusal cases
         written from the specification stores a DOPPLER write in               write to any of the seven parameter registers in    (verification, section
         LOAD that the RTL refuses, and bit 12 differs                          LOAD and sets STATUS bit 12; the release 1.3.1      8.1)
                                                                                sentence kept as that release's rule
   P11   Whether a START ignored in LOAD clears the refused-write     minor     'Cleared at the edge that takes a START in IDLE,    documentation only
         flag: interface section 10 and specification 12.5 said the             and by rst_core_n' in interface, section 10,
         edge that takes START, interface 7.2 START in IDLE                     specification, section 12.5 and integration notes,
                                                                                section 2.1
   P12   The host procedure cannot be followed: the flag names no     minor     Integration notes, section 2.1: poll until the      documentation only
         refused address, a core reset in LOAD never reaches ARMED,             state is not LOAD, check bit 12 in that word, go
         and a first read that shows RUN or FLUSH was not covered               back to the start on CLEAR or IDLE, and write
                                                                                every parameter again or read each back
   P13   ABORT in LOAD left open whether LOAD's reads stop, a NAV     minor     From the RTL: the parameter transfers to the        abort_5 and abort_7 (ABORT
         access in the FLUSH that follows had no outcome, and                   partitions end at the ABORT edge, the 40 nav-word   in LOAD); the NAV wait in
         refusals were bounded by the edge that enters ARMED, which             reads with their BITPTR reads run on into FLUSH     FLUSH documentation only
         that LOAD never reaches                                                and a NAV access waits for them; 'the edge that
                                                                                leaves LOAD' (interface, sections 7.2, 10 and 12)
   P14   The hand-off notes give no release 1.4 chain lengths,        minor     Integration notes, section 6.2: the release 1.4     scan-shift in the release
         though the refused-write flag and the stitched overflow                lengths are those of its scan reports, given by     run (runs/release_1.4.rst)
         register change them                                                   the release run
   P15   The chip is told to balance against release 1.2's            minor     Integration notes, section 5.2: the flat checks of  flat-checks in the release
         insertion, while release 1.4 puts about 2,950 flip-flops               release 1.4 measure insertion and skew again, and   run
         behind new gates and builds its trees again                            the chip balances against those figures; about      (runs/release_1.4.rst):
                                                                                1,930 flip-flops are behind the new gates (376 a    insertion 3.110 ns, skew
                                                                                partition, 422 at the top) once the readout         0.579 ns at the slow
                                                                                buffer, output register, load addresses and track   corner
                                                                                stages lost theirs
   N1    The top mutant that leaves u_core_reset.first_stage without  moderate  Extra bench tests/reset/core_reset_tb.sv, an        core_reset_tb in
         reset survived: with input drops counted in RUN alone, the             [[extra_bench]] of the top's configuration: after   sign-off's bench and
         locked bench no longer sees the release's one-cycle shift              two clk_reg cycles with both resets high and a      mutant checks; not at a
                                                                                first reset of both, rst_core_n for 75 ns with a    release, where an extra
                                                                                request raised in reset, and over 32 release        bench does not count
                                                                                phases reg_ack rises exactly at the third clk_reg
                                                                                edge after the core performs the access. It fails
                                                                                on a planted copy of the mutant (28 of 64
                                                                                acknowledges a clk_reg cycle early) and passes on
                                                                                the RTL, in both simulators with the bench's
                                                                                earlier start and in sign-off's coverage build
                                                                                with the current one
   N2    Three hand-planted mutants on metal revision 1's lines were  moderate  contention_7 (M4: partition 3's overflowed count    contention_7 to
         masked, and corners M4, M5 and M13 had no case                         taken two edges into FLUSH, flag 1 after the        contention_9; open: the
                                                                                drain; fails on a flag set only in RUN),            masked mutants change no
                                                                                contention_8 (M13 as far as it goes: 7 of 8 queue   port value, M5 needs a
                                                                                drops counted at the edge of a refusal; fails on    bench action on a stated
                                                                                one drop counted an edge, as contention_1 does),    edge, and five drops at
                                                                                contention_9 (a dropped sample keeps the overflow,  one edge cannot occur
                                                                                the next takes it)                                  (verification, section 9)
   N3    No XOR of a metal change's base layers                       moderate  make check-base-layers                              release 1.3.1 against 1.3:
                                                                                (scripts/eco/xor_base_layers.py) in every ECO's     17 base layers, 0 XOR
                                                                                checks; test-check-base-layers plants boxes on      shapes, 20.6 s partition,
                                                                                Activ and GatPoly                                   109.6 s merged top; the
                                                                                                                                    test in CI
   N4    No power breakdown existed, and the spare flip-flops' cost   moderate  scripts/power/power_by_unit.py (make                breakdown of release 1.3.1
         was never measured                                                     power-breakdown-LEVEL) and its record: spare        (runs/power_1.3.1.rst);
                                                                                flip-flops 0.18 mW a partition as sinks, the        test-power-breakdown in CI
                                                                                tree's rise 0.44 mW from back_partition_19 to
                                                                                release 1.3
   N5    Committed sign-off excerpts named the build cache folder     minor     scripts/signoff_excerpt.py writes excerpts with     the excerpts as written
                                                                                paths under build/ and fails on an absolute path    again; eco-release-NAME
                                                                                outside it; runs/signoff_*.txt written again from   writes them
                                                                                their logs
   O1    The plan's split of the partition's 0.69 mW rise cited       minor     Record: the rise is 0.49 mW clock and 0.19 mW       power record of release
         back_partition_16, which was never signed off                          sequential; 14.76 and 14.82 mW are                  1.3.1
                                                                                back_partition_18 and 19; the saving of a gate a    (runs/power_1.3.1.rst)
                                                                                pair is in no record (about 0.11 mW by the
                                                                                estimate rule, see P8)
   O2    Every SRAM enable is already asserted only in cycles that    minor     SRAM power is not a measure (specification,         top's own share in the
         access the macro, and the top's own share needed 8.6%                  section 8.5); the top's gates are sized to its own  release run
         against the partition's 5%                                             share                                               (runs/release_1.4.rst)
   O3    power_mw averages the whole workload run, whose drain        moderate  make check-workload                                 check-workload and its
         follows the case's ready pattern, so a changed stimulus                (tests/workload/workload.sha256 on the four         test in CI; workload_ns
         moves the figure                                                       stimulus files) in make ci and make signoff, with   goal in sign-off
                                                                                test-check-workload planting a change; a
                                                                                workload_ns goal of 108,798.1 to 108,798.11 ns at
                                                                                each level
   O4    A spare flip-flop behind a tie-enabled gate fails the spare  moderate  The spare flip-flops stay balanced sinks of the     make report-spares
         report, cannot shift when spliced, and is a late sink                  free-running tree (specification, section 12.2)
         against 0.061 ns of partition hold slack
   O5    make ci applied eco/metal_1/patch, which the release 1.4     serious   Metal revision 1 left make ci and make signoff      make ci;
         RTL already holds, and the dry revision patch expected                 (eco/metal_1 removed, release 1.3.1 rebuilt from    check-revision-value in
         0x0001_0300                                                            its own commit); the dry runs written again for     eco-dry-revision (open
                                                                                the 1.4 base, eco-dry-revision moving 0x0001_0400   until it runs)
                                                                                to 0x0001_0401 with make check-revision-value
   W1    Sign-off's antenna check fails the write address at          serious   A diode beside every strip input that logic         sign-off antenna of
         B_ADDR[3] of u_bank1_i at 206.34 against 200 on Metal4,                drives, 208 in all, placed before the global route  cie_partition
         where the router's own check found none                                (layout, section 7.4)                               (back_partition_28 and
         (release_1.4_trial0, back_partition_27)                                                                                    release_1.4_trial2)
   W2    The gated subtrees of the readout's output register and the  serious   Both registers clocked from the free-running tree   flat-timing: skew 0.579 ns
         load addresses arrive latest (up to 3.242 ns against a                 as in release 1.3.1, RTL freeze 447c9b1; the gate   in back_top_70 and
         median of 2.54 ns), and the balance draws the partitions               proof's plant moves to the input register           release_1.4_trial2
         later with them: flat skew 0.869 ns against 0.7 ns                     (specification, section 8.4; verification, section
         (release_1.4_trial1)                                                   8.7)
   W3    The revision check's test folds bit 8 and expects 010301,    minor     The test reads REVISION from the package and folds  test-check-revision in the
         values of release 1.3, so it fails on a correct check of               the lowest set bit of the minor number and moves    release run
         REVISION 0x0001_0400 (release_1.4_trial2)                              bit 0 (bit 10 and 010401 on release 1.4)            (runs/release_1.4.rst)
                                                                                (verification, section 4)
   W4    The read-back bounds derived on the release 1.4 layouts      minor     Derived again on the layouts of the freeze: +0.055  derive-read-bounds and
         exceed the committed +0.044 / -0.060 ns (+0.045 / -0.064               / -0.060 ns (verification, section 4)               read-handoff in
         ns, release_1.4_trial1)                                                                                                    release_1.4_trial2 and the
                                                                                                                                    release run
   Q1    make equiv-gates passed a group run that ended without an    serious   check_gates.py fails on every run without an        test-equiv-gates-undecided
         answer where every differing point lay behind the group's              answer; both proof copies get an output on each     (a planted undecided run,
         own gate                                                               listed register, so every group run decides         in make ci); equiv-gates
                                                                                (verification, section 8.7)                         in the release run
   Q2    The top mutant that leaves                                   moderate  Specification, section 3: no strip write from the   core reset extra bench in
         u_partition_1.u_accumulator.write_enable without reset                 assertion of rst_core_n until the clear that        sign-off's bench and
         survived: no test showed that no strip is written during or            follows its release; the core reset extra bench     mutant checks; not at a
         right after the core reset, since the clear overwrites such            (tests/reset/core_reset_tb.sv) checks it at every   release, where an extra
         a write                                                                strip and kills the mutant                          bench does not count
   Q3    The alternative text of the README's partition picture put   minor     Text corrected: two strips on the north edge, two   reading the picture
         all four strips on the south edge                                      on the south, the logic between
   Q4    The run table said that the release 1.4 rows wait for a DEF  minor     The text cites the MD5 comparison of the run        documentation only
         checksum comparison that the release record says was made              record of release 1.4
   U1    The partition's port entries and the top's scan_* entries    serious   Own port entries at 3.845 ns in both                sign-off sdc check in
         in the sign-off configurations held the 4.255 ns split,                configurations (specification, table 12)            grade_trial_1, passed at
         while at 7.69 ns the constraints' half period is 3.845 ns,                                                                 both levels (20 and 21
         so the sdc check would fail at every partition port and at                                                                 items)
         chains 0 to 7
   U2    At a lead of 0 the strip read keeps only 0.07 to 0.17 ns at  serious   A_CLK leads its capture flip-flops by 0.1 to 0.2    flat-timing in
         7.69 ns (the plan said 0.12 to 0.17 ns, the Liberty                    ns at the slow corner (the one-buffer lead of       grade_trial_1 (lead 0.162
         derivation of specification table 7a gives 0.07 to 0.17                strip_clocks.tcl, unchanged); flat timing judges    to 0.167 ns slow, 0
         ns), and one buffer on an A_DOUT bit fails it                          the lead by corner and fails on any buffer on       buffers, strip read +0.316
                                                                                A_DOUT (specification, section 6.1)                 ns); test-flat with a
                                                                                                                                    planted short lead and a
                                                                                                                                    planted buffer
   U3    At 7.69 ns the workload holds more clk_core edges in its     moderate  Energy goals 5% above release 1.4 (specification,   goals in the release run;
         register traffic timed by clk_reg (170 measured, 162 before            section 8.7); workload_ns goal of 99,621.63 to      check-workload
         the stream and 8 after the drain, against about 233 in the             99,621.64 ns at both levels; the only RTL change,
         plan), up to about 7 nJ in the partition and 51 nJ at the              REVISION, moves no cycle
         top, and an RTL change that moves a readout cycle can move
         the closing reads
   X1    The placement figures of run back_top_49 less 0.82 ns fail   serious   Specification, section 7.2, table 8b: sign-off      grade_trial_1 (run record,
         three of the four west-column paths at 7.69 ns (read-back              slacks of grade_trial_1 replace them, all positive  table 2); sign-off timing
         -0.620 ns, refill offers -0.223 ns, landing word -0.171                (read-back +1.352 ns under one period, offers       and report-long-paths of
         ns), release 1.4's routed slacks were not given, and the               +0.726, grant +0.676, landing word +1.804 ns);      tacna_cie in the release
         claim that the strips' read sets the grade rested on none              section 6.1: the strips bound the grade at 7.42     run
         of them                                                                ns, and the NCO drift add (+0.258 ns) is a path
                                                                                between flip-flops
   X2    The A_CLK lead clocks the capture flip-flops later, which    serious   Specification, section 6.1: the lead as flat        flat-timing and sign-off
         launch the bank select and saturating add into B_DIN, and              timing measures it (late arrivals with derate at    timing of cie_partition in
         that path was not derived; section 8.4 still said 0 to 0.2             A_CLK and at each capture CLK), 0.162 to 0.167 ns   the release run; test-flat
         ns, section 6.1 'at least 0.17 ns' where 0.066 + 0.1 =                 in grade_trial_1; the capture paths with the lead   (short lead at the slow
         0.166 ns, no lead was measured and the flat check had no               keep +1.313 ns to B_DIN and +1.199 ns to            corner)
         0.1 ns floor                                                           ev_saturate; at least 0.166 ns; section 8.4 and
                                                                                table 12 agree; 0.1 ns floor at the slow corner in
                                                                                flat timing; layout document, section 7.3
   X3    Flat skew covers every register and SRAM clock pin, so the   moderate  Specification, section 9: the lead lies inside the  flat-timing skew in the
         lead counts as skew (release 1.4 0.579 ns,                             skew window and no pin is left out; grade_trial_1   release run
         release_1.4_trial1 0.869 ns), and the plan did not say                 measured 0.559 ns at the slow corner with the
         where the capture sinks sit in the window                              leads in place
   X4    The documents did not say how sign-off checks 7.69 ns while  serious   Specification, section 12.6: 8.51 ns is the         goals check of both levels
         the locked limits keep period_ns at 8.51 ns, nor what the              longest period the limits allow; each level's own   in the release run
         release run must show                                                  configuration adds a period_ns goal of at most
                                                                                7.69 ns and the constraints set 7.69 ns, so
                                                                                sign-off times every path at 7.69 ns; table 20
                                                                                lists the goals and what the release run must show
   X5    The port budgets in ns look like fractions of 8.5 ns, kept   moderate  Budgets stay in ns, as the requirements and the     sign-off timing and port
         in ns they cut the block's share at 7.69 ns, no requirement            locked limits give them (specification, section     budgets of tacna_cie in
         covers the neighbours at 130 MHz, and 'the same at both                11); integration notes, section 5.2: chip           the release run
         grades' is wrong for the scan ports in func (4.255 to 3.845            integration confirms the neighbours' sides at 130
         ns)                                                                    MHz; scan ports at half a period, 3.845 ns
                                                                                (interface, section 3.1); rd_ready into the
                                                                                readout +0.491 ns in grade_trial_1
   X6    A workload_ns goal equal to its own later measurement        moderate  Goal set now at 99,621.63 to 99,621.64 ns in both   goals check in the release
         cannot fail and leaves the energy goal on an unchecked run             configurations (specification, section 8.2 and      run; check-workload
         length                                                                 table 10h); a change that moves a cycle of the
                                                                                case fails it
   X7    No freeze of release 1.5 was named, the freeze 447c9b1       moderate  Specification, section 12.6: REVISION is the only   equiv-frozen and
         holds REVISION 0x0001_0400, and nothing stated what proves             RTL change, and the release 1.5 freeze is commit    test-equiv-frozen in the
         that release 1.5 keeps the function                                    8ffb391, which sets REVISION 0x0001_0500;           release run; sign-off
                                                                                equiv-frozen writes the current REVISION into a     bench at 7.69 ns
                                                                                copy of 447c9b1's package, synthesizes it and
                                                                                proves the top equal with every register paired;
                                                                                the bench runs at 7.69 ns
   X8    Using the spare pipeline cycle for the distribution wire     moderate  Specification, section 4: the spare cycle stays     sign-off timing of
         changes LATENCY and port timing, and the path from the                 unused in release 1.5, whose cycles are release     tacna_cie in the release
         input register to the distribution registers was not                   1.4's; in grade_trial_1 the input register keeps    run
         derived at 7.69 ns                                                     +1.404 ns to the channel groups' clock gates and
                                                                                +2.062 ns to the distribution registers
   X9    The integration notes gave no release 1.5 insertion, power   moderate  Integration notes, sections 1 and 5.2 to 6.2:       flat-checks, power and
         in mW or chain lengths, no supported clk_core range and no             release 1.5 figures come from its release run,      scan-shift in the release
         rule that the clocks run during reset, and said that the               table 7 and earlier figures do not hold for it, at  run (run record of release
         grades differ only in period and REVISION                              most 80.0 mW by the energy goal; timing holds at    1.5)
                                                                                any clk_core period of 7.69 ns or longer; both
                                                                                clocks run while a reset is asserted and released
                                                                                (interface, section 3.4); the grades differ also
                                                                                in layout, views, insertion, power and chain
                                                                                lengths
   X10   The energy of the 170 extra edges is an estimate             minor     Specification, section 8.7: grade_trial_1 measured  sign-off power in
                                                                                the partition at 1,450.1 nJ against release 1.4's   grade_trial_1; energy
                                                                                1,450.8 nJ, and the top's own logic at 1,870.1 nJ   goals in the release run
                                                                                against 1,790.5 nJ, 79.6 nJ more, above the 51 nJ
                                                                                that the estimate allows the whole top; trial
                                                                                figures, not the release's
   X11   The ECO dry runs were stated on the release 1.4 layouts and  minor     Both dry runs (REVISION 0x0001_0500 to              eco-dry-revision,
         the read-back bounds as last derived on release 1.3's views            0x0001_0501) and the bounds' derivation run on the  eco-dry-spare-buffer,
                                                                                release 1.5 layouts in its release run              derive-read-bounds and
                                                                                (integration notes, sections 5.5 and 7.4;           read-handoff in the
                                                                                specification, table 20)                            release run
   X12   The two 3.845 ns halves of a partition port add to the       minor     Specification, section 9: flat timing times every   flat-timing in the release
         period against each level's own clock arrivals, so skew                path across the boundary on both levels'            run
         between the levels is covered only by flat timing, with                parasitics; its worst, +0.255 ns in grade_trial_1,
         0.82 ns less to absorb it                                              bounds them, and the release run reports it
   Z1    The partition's outline followed the 7.69 ns netlist's area  serious   Release 1.4's partition core, 1392.96 x 1069.74     die goal and report-spares
         and grew a site column and a row, so the top's die reached             um, fixed in the floorplan (layout, partition       in the release run
         8.6243 mm2 against its 8.6 mm2 goal and a top row site                 floorplan)
         stood 257.83 um from a spare cluster (grade_trial_2)
   Z2    A clock gate's enable, long once the gate moved to its       serious   repair_design after the gates move, before the      sign-off electrical check
         registers, reached 1.147 ns of slew against 1.0 ns                     tree                                                of both levels in the
         (grade_trial_3)                                                                                                            release run
   Z3    Two strips' A_CLK buffers joined one clock net that already  serious   A strip's A_CLK buffer takes a net of the same      sign-off electrical check
         had eight loads, fanout 9 against 8 (grade_trial_3)                    depth with room                                     and flat strip leads in
                                                                                                                                    the release run
   Z4    The gate proof's ungated base read REVISION 0x0001_0400, so  moderate  The base's package takes the current REVISION, as   equiv-gates in the release
         the top's open run ended without an answer at                          the frozen proof's golden does                      run
         held_read_data[8] (release_1.5_trial0)
   Z5    Control mutant 99, held_write_data loaded at every clk_reg   moderate  The core reset bench cuts a NAV write that waits    mutants with the extra
         edge, survived at 7.69 ns, since a cut transfer reaches the            in LOAD with rst_reg_n, so that a clk_reg edge      bench, 20 of 20 control;
         core before the next clk_reg edge                                      falls before the write, and checks the nav-bit      at a release the locked
                                                                                memory's pins and a read back (verification,        bench alone counts
                                                                                section 8.2)                                        (pending row)
   Z6    A host that holds reg_req at 1 with new fields while         moderate  Release 1.6: the held fields load on start only     core reset bench, request
         rst_reg_n is asserted gets them loaded into the held                   while the clk_reg side's synchronized reset is      held through rst_reg_n
         fields, and a NAV write cut by the reset is performed with             released (specification, section 12.7;              (verification, section
         them, against interface sections 9.2 and 9.3                           interface, section 3.3)                             8.2); fails on release
                                                                                                                                    1.5's RTL
   Y1    An ABORT taken at the edge that leaves CLEAR set the abort   serious   Release 1.6 sets the mark only in LOAD, ARMED,      core reset bench, ABORT at
         mark in IDLE, so the next integration ended in CLEAR                   RUN, FLUSH and DRAIN, with an assertion on it       the CLEAR exit after a
         without a drain, and a core reset between START and its                (specification, section 12.7; interface, tables     core reset (verification,
         one ABORT brings that edge about under the host rule                   4a, 7 and 8a; integration notes, table 1a)          section 8.2); fails on
                                                                                                                                    release 1.5's RTL
   Y2    rst_reg_n held for 50 ns with clk_core slower than about     moderate  Table 2: 50 ns or 4 clk_core periods, whichever     documentation only
         35 ns let reg_ack answer the next request with the last                is longer; rst_core_n's derivation holds at every
         access's data, and the clocks' rule during a reset was                 period; clk_reg at 25 ns and clk_core at any
         ambiguous                                                              period allowed in function (interface, section
                                                                                3.4; integration notes, table 1 and section 5.3)
   Y3    A transfer was given as 5 to 8 clk_reg cycles; it takes 3,   minor     3 cycles, NAV 4, at 7.69 ns; 3 or 4, NAV 4, at      documentation only
         NAV 4, at 7.69 ns                                                      8.51 ns; more at a longer period (interface,
                                                                                section 9.2; integration notes, table 1;
                                                                                specification, section 12.4)
   Y4    The slot was called free while a sample in it takes its      minor     Free also needs no sample taking epoch steps        documentation only
         epoch steps                                                            (interface, section 6.1)
   Y5    CLEAR's length (512, about 520 cycles) did not fix the edge  minor     IDLE at the 518th edge after the edge that enters   documentation only
         that leaves it, which decides whether a START there acts               CLEAR and the 520th after rst_core_n rises
                                                                                (interface, table 4 and section 7.2; integration
                                                                                notes, table 1)
   Y6    The edge that leaves FLUSH was not given, though an ABORT    minor     T_first - 8 = max(W + 2, F + 1) (interface,         documentation only
         there and one an edge later differ                                     section 7.2)
   Y7    EPOCH_TIME's last two closing samples had no order when      minor     In the order of their writes (interface, section    documentation only
         partitions write out of sample order                                   10)
   Y8    Only DROPS at DRAIN and the refused-write flag had edges;    minor     A read may not yet show the events of the 8 edges   documentation only
         other flags and monitors showed events up to 5 edges late              before it (interface, section 10)
   ====  ===========================================================  ========  ==================================================  ==========================

3. Checked and held
===================

The reviewers also worked through, and found sound: one sample a cycle and
one update a cycle per partition, the 13-edge latency against the 14-cycle
limit, the two-cycle accumulate loop against the four-update recurrence, the
cell, bank and word widths at C = 3, 4 and 5, the nav-bit refill margin, the
partition outline at 1.3:1 and 52%, pin counts against tracks, the 40 um
channels, the top die of about 2.13 x 4.82 mm, the saturating add path, hold
into the SRAM pins at both corners, the insertion split, the IR split, the
cell estimates and the nine scan chains.

The review of the replanned top also found sound: the core and die
arithmetic, the pin counts on each edge against the edge lengths and
pitches (the scan pins take 72.96 um of the east column's south edge), the
nav-bit SRAM's fit in MX, the nav-bit lookup from the input register to
the farthest slice and back within one cycle, the rd_ready path to the
output register and the credit registers, and the drain from the far
partitions within its half period.

The review of the release 1.5 documents also found sound: 7.69 ns as
130.04 MHz and its half period of 3.845 ns, the arithmetic of the strip
read path (specification, table 7a) and the 7.42 ns limit that follows
from it, the nav-bit read of 5.712 ns with derate and the 1.4 ns left,
release 1.4's energies and the goals 5% above them, the estimate of the
idle edges' energy, and the crossing argument, by which a held field is
stable for at least 15.38 ns before a ``clk_core`` register reads it.
