==============================================================================
Tacna-CIE runs
==============================================================================

.. Table of implementation runs

Each row is one run of the flow. WNS and TNS are setup slack at the slow
corner in mode func, hold is the worst hold slack at the fast corner, and
overflow is the global router's total overflow (in a trial route, the tracks
over the adjusted capacity). From back_partition_2 on, WNS, TNS and hold are
sign-off's figures on the extracted layout, and DRC is the router's count of
violations. Area is the level's own standard-cell area, macros and
partitions left out. A dash marks a figure that the stage does not
give or that was not measured. Runs that decided something have a record in
this folder, named after the run.

.. table:: Table 1. Runs

   ====================  =============  ============  ========  =========  =========  ========  ===  ==========
   Run                   Level          Stage         WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC  Area (um2)
   ====================  =============  ============  ========  =========  =========  ========  ===  ==========
   floor_partition_grid  cie_partition  floorplan     -         -          -          -         -    278,763
   floor_partition_1     cie_partition  placement     0.83      0.00       -          -         -    177,116
   floor_partition_2     cie_partition  trial route   0.82      0.00       -0.09      0         -    175,436
   floor_top_1           tacna_cie      placement     -10.38    -6652.41   -          -         -    547,540
   floor_top_2           tacna_cie      placement     -21.40    -14693.08  -          -         -    441,813
   floor_top_3           tacna_cie      placement     -4.04     -3516.61   -          -         -    434,234
   floor_top_4           tacna_cie      placement     -6.17     -4840.85   -          -         -    444,948
   floor_top_5           tacna_cie      placement     -5.63     -4632.17   -          -         -    436,544
   floor_top_6           tacna_cie      trial route   0.23      0.00       0.145      failed    -    425,413
   floor_top_7           tacna_cie      trial route   0.24      0.00       0.146      failed    -    425,646
   floor_top_8           tacna_cie      trial route   0.18      0.00       0.145      740       -    425,235
   back_top_1            tacna_cie      GDS           0.76      0.00       -          183       0    446,497
   back_top_2            tacna_cie      GDS           0.76      0.00       -0.051     21        0    452,691
   back_top_3            tacna_cie      GDS           0.40      0.00       -0.071     -         0    -
   back_top_4            tacna_cie      GDS           0.97      0.00       0.067      -         0    -
   back_top_5            tacna_cie      GDS           0.82      0.00       0.058      -         0    -
   back_top_6            tacna_cie      sign-off      1.01      0.00       0.066      287       0    468,090
   back_top_7            tacna_cie      sign-off      0.59      0.00       0.067      208       0    465,270
   back_top_8            tacna_cie      GDS           0.77      0.00       0.058      170       0    464,321
   back_top_9            tacna_cie      sign-off      0.75      0.00       0.087      -         0    464,040
   back_top_10           tacna_cie      sign-off      1.04      0.00       0.081      135       0    468,444
   back_top_11           tacna_cie      GDS           -         -          -          398       0    -
   back_top_12           tacna_cie      GDS           -         -          -          8         -    -
   back_top_13           tacna_cie      GDS           -         -          -          85        -    -
   back_top_14           tacna_cie      GDS           -         -          -          382       -    -
   back_top_15           tacna_cie      GDS           -         -          -          134       -    -
   back_top_16           tacna_cie      GDS           -         -          -          12        -    -
   back_top_17           tacna_cie      GDS           -         -          -          3         -    -
   back_top_18           tacna_cie      GDS           -         -          -          21        -    -
   back_top_19           tacna_cie      sign-off      0.87      0.00       0.081      1         0    532,720
   back_top_20           tacna_cie      GDS           -         -          -          1         0    -
   back_top_21           tacna_cie      GDS           -         -          -          0         0    -
   back_top_22           tacna_cie      GDS           -         -          -          2         0    -
   back_top_23           tacna_cie      GDS           -         -          -          1         0    -
   back_top_24           tacna_cie      sign-off      0.30      0.00       0.087      2         0    533,753
   back_top_25           tacna_cie      sign-off      0.26      0.00       0.068      1         0    534,140
   back_top_26           tacna_cie      sign-off      0.74      0.00       0.080      0         0    529,475
   back_top_27           tacna_cie      sign-off      0.89      0.00       0.075      0         0    526,904
   back_top_28           tacna_cie      global route  0.56      0.00       -          1         -    -
   back_partition_1      cie_partition  GDS           0.76      0.00       -          0         0    -
   back_partition_2      cie_partition  GDS           0.88      0.00       0.036      0         0    -
   back_partition_3      cie_partition  GDS           -         -          -          -         -    -
   back_partition_4      cie_partition  GDS           -         -          -          -         -    -
   back_partition_5      cie_partition  GDS           0.98      0.00       0.025      -         -    -
   back_partition_6      cie_partition  GDS           0.67      0.00       0.055      -         -    -
   back_partition_7      cie_partition  GDS           1.00      0.00       0.024      -         -    -
   back_partition_8      cie_partition  GDS           1.00      0.00       0.063      -         -    -
   back_partition_9      cie_partition  sign-off      1.09      0.00       0.058      0         0    184,664
   back_partition_10     cie_partition  GDS           -         -          -          1         0    187,613
   back_partition_11     cie_partition  sign-off      1.00      0.00       0.089      0         0    187,574
   back_partition_12     cie_partition  sign-off      1.01      0.00       0.060      0         0    187,184
   back_partition_13     cie_partition  GDS           -         -          -          1         0    -
   back_partition_14     cie_partition  route         -         -          -          1         -    -
   back_partition_15     cie_partition  sign-off      1.14      0.00       0.033      0         0    203,640
   back_partition_16     cie_partition  GDS           -         -          -          1         0    -
   back_partition_17     cie_partition  sign-off      1.13      0.00       0.063      0         0    208,350
   back_partition_18     cie_partition  sign-off      1.12      0.00       0.086      0         0    207,925
   back_partition_19     cie_partition  sign-off      1.13      0.00       0.091      0         0    208,502
   back_top_29           tacna_cie      placement     -         -          -          -         -    -
   back_top_30           tacna_cie      placement     -         -          -          -         -    -
   back_top_31           tacna_cie      global route  -         -          -          2404      -    -
   back_top_32           tacna_cie      global route  -         -          -          99        -    -
   back_top_33           tacna_cie      routed        0.47      0.00       -          1         0    -
   back_top_34           tacna_cie      routed        0.62      0.00       -          0         0    -
   back_top_35           tacna_cie      routed        -         -          -          1         0    -
   back_top_36           tacna_cie      routed        0.70      0.00       -          0         0    -
   back_top_37           tacna_cie      routed        0.80      0.00       -          0         0    -
   back_top_38           tacna_cie      routed        0.90      0.00       -          0         0    -
   back_top_39           tacna_cie      routed        -0.72     -78.82     -          101       0    -
   back_top_40           tacna_cie      placement     -         -          -          -         -    -
   back_top_41           tacna_cie      placement     -         -          -          -         -    -
   back_top_42           tacna_cie      global route  -         -          -          12        -    -
   back_top_43           tacna_cie      global route  -         -          -          3         -    -
   back_top_44           tacna_cie      global route  -         -          -          2         -    -
   back_top_45           tacna_cie      global route  -         -          -          3         -    -
   back_top_46           tacna_cie      global route  -         -          -          88        -    -
   back_top_47           tacna_cie      global route  -         -          -          5         -    -
   back_top_48           tacna_cie      global route  -         -          -          1         -    -
   back_top_49           tacna_cie      sign-off      0.79      0.00       0.075      0         0    571,500
   back_top_50           tacna_cie      sign-off      -         -          -          0         0    -
   back_top_51           tacna_cie      sign-off      0.82      0.00       0.066      0         0    574,030
   back_top_52           tacna_cie      sign-off      0.59      0.00       0.086      0         0    571,190
   back_top_53           tacna_cie      GDS           -         -          -          1         0    -
   back_top_54           tacna_cie      sign-off      0.32      0.00       0.092      1         0    564,122
   back_top_55           tacna_cie      GDS           -         -          -          0         0    -
   back_top_56           tacna_cie      sign-off      0.46      0.00       0.087      1         0    570,591
   release_1.0           cie_partition  sign-off      1.14      0.00       0.033      0         0    203,637
   release_1.0           tacna_cie      sign-off      0.89      0.00       0.075      0         0    526,904
   release_1.1           cie_partition  sign-off      1.14      0.00       0.033      0         0    203,637
   release_1.1           tacna_cie      sign-off      0.82      0.00       0.048      0         0    555,767
   release_1.2           cie_partition  sign-off      1.14      0.00       0.033      0         0    203,637
   release_1.2           tacna_cie      sign-off      0.59      0.00       0.086      0         0    571,188
   eco_proto             cie_partition  sign-off      1.14      0.00       0.033      -         0    203,652
   eco_dry_spare_buffer  cie_partition  sign-off      1.12      0.00       0.086      -         0    207,925
   eco_dry_revision      tacna_cie      sign-off      0.33      0.00       0.074      -         0    566,735
   release_1.3           cie_partition  sign-off      1.13      0.00       0.061      0         0    208,801
   release_1.3           tacna_cie      sign-off      0.86      0.00       0.066      0         0    581,180
   eco_dry_spare_buffer  cie_partition  sign-off      1.13      0.00       0.061      -         0    208,801
   eco_dry_revision      tacna_cie      sign-off      0.86      0.00       0.066      -         0    581,180
   eco_metal_1_trial1    cie_partition  sign-off      1.13      0.00       0.061      -         0    208,800
   eco_metal_1_trial1    tacna_cie      sign-off      0.86      0.00       0.066      -         0    581,180
   eco_metal_1_trial2    cie_partition  sign-off      1.13      0.00       0.061      -         0    208,800
   eco_metal_1_trial2    tacna_cie      sign-off      0.86      0.00       0.066      -         0    581,180
   release_1.3.1         cie_partition  sign-off      1.13      0.00       0.061      -         0    208,800
   release_1.3.1         tacna_cie      sign-off      0.86      0.00       0.066      -         0    581,180
   power_1.3.1           cie_partition  sign-off      1.13      0.00       0.061      -         0    208,800
   power_1.3.1           tacna_cie      sign-off      0.86      0.00       0.066      -         0    581,180
   back_partition_20     cie_partition  sign-off      -         -          -          -         -    -
   back_partition_21     cie_partition  sign-off      -         -          -          1         0    -
   back_partition_22     cie_partition  sign-off      1.12      0.00       0.096      4         0    -
   back_partition_23     cie_partition  sign-off      1.13      0.00       0.060      1         0    -
   back_partition_24     cie_partition  sign-off      1.00      0.00       0.103      2         0    -
   back_top_57           tacna_cie      sign-off      0.72      0.00       0.074      2         0    -
   back_top_58           tacna_cie      clock tree    -         -          -          -         -    -
   back_top_59           tacna_cie      sign-off      0.76      0.00       0.077      2         0    -
   back_top_60           tacna_cie      sign-off      0.73      0.00       0.069      5         0    -
   back_top_61           tacna_cie      sign-off      0.82      0.00       0.083      1         0    -
   back_top_62           tacna_cie      GDS           -         -          -          -         -    -
   back_top_63           tacna_cie      sign-off      0.94      0.00       0.025      2         0    -
   back_top_64           tacna_cie      sign-off      0.74      0.00       0.063      1         0    -
   back_top_65           tacna_cie      sign-off      0.81      0.00       0.059      4         0    -
   back_partition_25     cie_partition  sign-off      0.99      0.00       0.077      -         -    -
   back_top_66           tacna_cie      sign-off      0.93      0.00       0.076      -         -    -
   back_top_67           tacna_cie      sign-off      0.95      0.00       0.080      -         -    -
   back_top_68           tacna_cie      sign-off      0.94      0.00       0.079      -         -    -
   back_partition_26     cie_partition  sign-off      1.10      0.00       0.101      -         -    -
   back_top_69           tacna_cie      sign-off      0.88      0.00       0.081      -         -    -
   release_1.4_trial0    cie_partition  sign-off      -         -          -          -         -    -
   back_partition_28     cie_partition  sign-off      1.09      0.00       0.088      -         -    -
   release_1.4_trial1    cie_partition  sign-off      -         -          -          -         -    -
   release_1.4_trial1    tacna_cie      sign-off      -         -          -          -         -    -
   back_top_70           tacna_cie      sign-off      0.81      0.00       0.100      -         -    -
   release_1.4_trial2    cie_partition  sign-off      1.09      0.00       0.088      -         0    209,351
   release_1.4_trial2    tacna_cie      sign-off      0.81      0.00       0.100      -         0    562,811
   release_1.4           cie_partition  sign-off      1.09      0.00       0.088      -         0    209,351
   release_1.4           tacna_cie      sign-off      0.81      0.00       0.100      -         0    562,811
   grade_trial_1         cie_partition  sign-off      0.26      0.00       0.095      1         -    -
   grade_trial_1         tacna_cie      sign-off      0.49      0.00       0.080      1         -    -
   grade_trial_2         cie_partition  sign-off      0.26      0.00       0.095      -         -    207,650
   grade_trial_2         tacna_cie      sign-off      0.55      0.00       0.093      -         -    568,280
   grade_trial_3         cie_partition  sign-off      0.25      0.00       0.083      -         -    -
   grade_trial_4         cie_partition  sign-off      0.22      0.00       0.088      -         -    -
   grade_trial_4         tacna_cie      sign-off      0.46      0.00       0.069      -         -    -
   release_1.5_trial0    cie_partition  sign-off      0.22      0.00       0.088      -         0    208,344
   release_1.5_trial0    tacna_cie      sign-off      0.46      0.00       0.069      -         0    566,354
   release_1.5_trial1    cie_partition  sign-off      0.22      0.00       0.088      -         0    208,344
   release_1.5_trial1    tacna_cie      sign-off      0.46      0.00       0.069      -         0    566,354
   release_1.5           cie_partition  sign-off      0.22      0.00       0.088      -         0    208,344
   release_1.5           tacna_cie      sign-off      0.46      0.00       0.069      -         0    566,354
   release_1.6_trial1    cie_partition  sign-off      0.22      0.00       0.088      -         0    208,344
   release_1.6_trial1    tacna_cie      sign-off      0.45      0.00       0.079      -         0    568,172
   release_1.6           cie_partition  sign-off      0.22      0.00       0.088      -         0    208,344
   release_1.6           tacna_cie      sign-off      0.45      0.00       0.079      -         0    568,172
   ====================  =============  ============  ========  =========  =========  ========  ===  ==========

The back_top rows give the flat figures of both levels (``make
flat-timing``) up to back_top_5 and for back_top_8, and sign-off's figures
of the top for back_top_6, back_top_7, back_top_9 and back_top_10. From
back_top_9 on the top reads the views of the signed-off partition
(back_partition_12). From back_partition_13 and back_top_11 on the design
has five channels a partition, and from back_top_19 on the top reads the
views of back_partition_15, whose parasitics are extracted at each corner.
back_top_19 was signed off in a partial run, without DRC, LVS and the
function checks. back_top_26 and back_top_27 were signed off in whole runs
in checkouts of their own, where the lock check has no locked copy to
compare. release_1.0 is the release run from a clean checkout, whose
layouts equal those of back_partition_15 and back_top_27 (run record of
release 1.0), and release_1.1 the same for back_partition_15 and back_top_38
(run record of release 1.1), and release_1.2 the same for back_partition_15 and
back_top_52 (run record of release 1.2). Runs without a sign-off give the global route and the
router's violations alone. back_top_29 to back_top_38 replan the top by
data flow on narrower west columns (run record of back_top_29); their WNS
is the flow's at global route, and back_top_29 and back_top_30 were judged
by their crossing counts at placement. back_top_39 to back_top_52 place
the channel groups at the 440.16 um west column, back_top_47 and
back_top_48 at 450.24 and 460.32 um (run record of back_top_39);
back_top_39's WNS is the flow's after routing, back_top_40 to back_top_48
were judged at placement or global route, and back_top_49 to back_top_52
were signed off (back_top_50 to back_top_52 in a scratch checkout, whose
top read the partition's sign-off record of back_top_49; back_top_50's
sign-off was stopped after its electrical check had failed, and its
figures were not kept).

The eco rows are ECO builds, each signed off in its patched copy (run
record of the ECO dry runs). eco_proto changed the partition of release
1.2, eco_dry_spare_buffer a partition with spare clusters, and
eco_dry_revision a top with the REVISION ties; their second rows are
the same dry runs on the layouts of release_1.3 (run record of the ECO
dry runs, section 7). release_1.3 is the release run from a clean
checkout of 0c03ffb (run record of release 1.3). They route only the
changed nets, so no overflow is given. eco_metal_1_trial1 ran metal
revision 1's edits on the release 1.3 build with a patch of the RTL
alone, so its bench, gate simulation, coverage and mutants failed on the
old cases and the top's levels check on the partition's verdict; every
other check passed at both levels. eco_metal_1_trial2 ran the whole
patch and gave SIGNOFF PASS at both levels; the full list of its own
checks, run on its layouts once the list was complete, passed.
release_1.3.1 is the release run from a clean checkout of f90a841 (run
record of release 1.3.1), whose final DEFs equal trial2's. power_1.3.1 builds
nothing: it breaks down the power of release_1.3.1's sign-off by unit,
cell class and register group, so its other figures are that run's (run
record of the power baseline of release 1.3.1).

back_partition_20 to back_partition_24 and back_top_57 to back_top_65 are
working runs of the release 1.4 power work on this machine (run record of
the power trials of release 1.4). Each sign-off row is a partial sign-off
with ``--only``, so its figures are sign-off's on that layout but the
layout is not signed off. back_partition_22 to back_partition_24 and
back_top_63 to back_top_65 ran power, slack, clocks and electrical.
back_top_57 and back_top_59 to back_top_61 ran
power, slack and clocks without electrical, and back_partition_20 and
back_partition_21 ran power alone. back_top_58 was judged at the clock tree
and back_top_62, built on the wrong partition views, has no figures that
were kept. Overflow and DRC are the last global route and detailed route
counts in the flow's log of each run, where that log was found beside
its sign-off. back_partition_20's layout log was not identified.

back_partition_25, back_partition_26 and back_top_66 to back_top_69 are
working runs after back_top_65, each judged by a partial sign-off with
``--only``. The record of the power trials of release 1.4 ends at
back_top_65 and does not hold them, so table 2 gives their design, the
checks that they ran and their power. Power is sign-off's at the typical
corner on the workload case, and a top figure is the top's own share,
since ``--only`` counts each partition at 0 mW. Their overflow and DRC
counts were not read from the flow logs.

.. table:: Table 2. Working runs after back_top_65

   =================  =============================================  ==========  ================================  ===================================
   Run                Design                                         Power (mW)  Checks run                        Result
   =================  =============================================  ==========  ================================  ===================================
   back_partition_25  RTL of 7587d2e, clock gates moved to their     13.008      power, slack, clocks, electrical  all passed
                      registers' centre before the tree
   back_top_66        RTL of 7587d2e on back_partition_25's views,   13.318      power, slack, clocks, electrical  electrical failed, slew 1.351 ns at
                      clock gates moved; balance target 2.836 ns,                                                  ``load_slew14163/A`` on the
                      505 balance cells                                                                            ``scan_mode`` net
   back_top_67        back_top_66 with a slew repair after the       13.323      power, slack, clocks, electrical  electrical failed, 1.362 ns on the
                      global route, case on ``scan_mode`` kept                                                     same net
   back_top_68        back_top_67 with the case on ``scan_mode``     13.325      power, slack, clocks, electrical  electrical passed
                      lifted for that repair
   back_partition_26  RTL of 4e69b25 (readout buffer and track       13.327      power, slack, clocks,             all passed
                      stages not gated)                                          electrical, rtl, equiv
   back_top_69        RTL of 4e69b25 on back_partition_26's views;   16.542      power, slack, clocks,             all passed
                      balance target 2.559 ns, 541 balance cells                 electrical, rtl, equiv
                      (83 in shared lifts, 443 at single leaves, 15
                      at branches)
   =================  =============================================  ==========  ================================  ===================================

The result column gives only the verdicts that were kept. For
back_top_66 to back_top_68 that is the electrical check's, which decided
the step from one run to the next.

None of these layouts had a whole sign-off, so DRC, LVS, IR drop, the
bench and netlist checks, the levels check and the flat checks were not
run on them, and they are not signed off.

release_1.4_trial0 to release_1.4_trial2 are whole ``make signoff`` runs
from a clean clone with an empty build folder, which led to the release
run (run record of release 1.4, section 2). release_1.4_trial0, at
f236868, was stopped after its partition, run back_partition_27, failed
sign-off's antenna check at ``B_ADDR[3]`` of ``u_bank1_i`` (206.34
against 200 on Metal4); its figures were not read, and the top was not
built. back_partition_28 is that partition with 208 diodes beside the
strips' driven inputs, judged by a partial sign-off (antenna, routing,
slack, electrical, clocks and power passed, 13.335 mW). back_top_70 is a
working top on the RTL freeze 447c9b1 (commit 397ee9c), judged by a
partial sign-off (antenna, equiv, rtl, slack, electrical, clocks and
power passed, own share 16.457 mW) and by ``make flat-timing`` (skew
0.579 ns). release_1.4_trial1, at 929d766, passed sign-off at both levels
and failed flat timing on a skew of 0.869 ns; its figures were not read
into this table. release_1.4_trial2, at 474f344, passed sign-off at both
levels and the flat checks, and failed ``test-check-revision``. release_1.4
is the release run from a clean checkout of c54af4e. Its final DEFs equal
release_1.4_trial2's by MD5, and its sign-off figures equal the trial's
(Release 1.4 run, section 1), so its rows give the figures of both runs.
Overflow was not read for these rows, and DRC
is the router's count where sign-off reports it.

grade_trial_1 is release 1.4's RTL and flow with clk_core at 7.69 ns,
judged by sign-off's timing group alone and by ``make flat-timing``
(record grade_trial_1). Its figures are the first of the 130 MHz grade. grade_trial_2 is the
first whole ``make signoff`` at 7.69 ns; its top failed the die goal, a
slew and the spare reach, since the partition's outline followed the
larger netlist. grade_trial_3 and grade_trial_4 are both levels on release
1.4's outline, judged by sign-off's timing group (the top's only in
grade_trial_4), before and after the two layout fixes of their record. release_1.5_trial0
(df7e028) and release_1.5_trial1 (5c7bd9d) are whole ``make signoff``
runs from clean clones, and release_1.5 is the release run from a clean
checkout of 3056813; all three built final DEFs equal to grade_trial_4's
by MD5 (Release 1.5 run, sections 1 and 2).

release_1.6_trial1 (9a7cb55) is the first whole ``make signoff`` on the
release 1.6 RTL freeze, and release_1.6 the release run from a clean
checkout of 59be9be. Both built the same final DEFs, the partition's
equal to release 1.5's by MD5 (Release 1.6 run, sections 1 and 2).
