==============================================================================
Release 1.3.1 run
==============================================================================

.. make signoff from a clean checkout, then make eco-release-metal_1

1. Run
======

Commit ``f90a841`` was cloned into a fresh folder whose ``build/`` was a
link to an empty folder. ``tb/`` equals the locked testbench, and the
locked limits of both levels equal the lock. ``make signoff`` ran there
end to end at the committed thread counts and took 1 h 46 min 19 s, with a
peak of 6.5 GB (largest process). It ended with exit 0: every step passed. It rebuilt
release 1.3 first, whose final DEFs and netlists of both levels equal
release 1.3's by the checksums in ``eco/metal_1/base.md5``, and then built
the change in the patched copy beside the project folder. ``make
eco-release-metal_1`` then ran ``signoff run --release`` on both levels
of the change in that copy, the partition first, in 14 min 30 s:

::

    SIGNOFF PASS cie_partition: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS eco_metal_1: 32 passed; not applicable: rebuilt, faults

The excerpts are ``runs/signoff_metal_1_cie_partition.txt`` and
``runs/signoff_metal_1_tacna_cie.txt``. Table 1 gives the steps of
``make signoff`` that concern the change, read from the run's log; the
steps of release 1.3 gave what its own run record gives (partition
SIGNOFF PASS with 29 checks, top with 30, every own check and test
passing).

.. table:: Table 1. Steps of make signoff for release 1.3.1

   =================================================  ==========================================
   Step                                               Result
   =================================================  ==========================================
   patch in a copy (``check-eco-patch``)              applies; the patched model writes the
                                                      patched cases; LOAD 43 cycles in 9 LOADs,
                                                      RTL and model agree; BITPTR test 6 passed
   fixed cases on release 1.3                         15 of 15 cases fail on the release RTL
   (``eco-base-fails-metal-1``)                       and on its final netlists (table 2)
   copy, base checksums, patched synthesis            4 of 4 checksums OK
   partition edit, route, final files                 8 nets added, 11 rewired, 0 moved by the
                                                      router, supply wiring unchanged
   partition views and sign-off                       views rebuilt, each Liberty corner in its
                                                      own session; SIGNOFF PASS, 30 checks
   top edit on the new views, GDS merge               2 nets added, 6 rewired, 5 moved by the
                                                      router, supply wiring unchanged
   top hand-off and sign-off                          SIGNOFF PASS, 31 checks (levels reads the
                                                      partition's run above)
   revision check on the change and on the base       010301, 55 checks; the release top fails
                                                      on its value alone
   setup and hold at the joined pins and its test     PASS at both levels, both modes, slow and
                                                      fast (table 4); a missing pin fails
   cone check against release 1.3 and its test        PASS: 3 and 2 differing points, all in the
                                                      fixes' cones; planted registers fail
   diodes of the physical netlists                    PASS, 43 (partition) and 709 (top)
   spare report with the used spares                  PASS at both levels, 7 and 2 used
   scan shift and its test                            PASS, partition 807 and 806, top 4 x 1,428,
                                                      4 x 1,427 and 89; planted spare taken in
   four-state check, RTL and final netlists           PASS at both levels
   flat timing, channels, IR split                    PASS (section 3)
   flat gate simulation of the patched cases          11 of 11 runs PASS
   hand-off read back, bounds derived on its views    12 of 12 within +0.042 / -0.062 ns;
                                                      derived +0.042 / -0.061 ns
   stricter antenna check on the change's top GDS     PASS, no net over the limit
   withdrawn macro in the hand-off                    absent
   =================================================  ==========================================

The final DEFs of both levels of the change are byte for byte those of
the trial eco_metal_1_trial2, which ran the same edits on the release 1.3
build before the release run.

2. The fixes on release 1.3
===========================

Each case that shows a fix was run on the release RTL and on the
release's final netlists of both levels, and each failed. Table 2 gives
the first mismatch, the same on RTL and netlists.

.. table:: Table 2. Fixed cases on release 1.3

   ============  =====================================================
   Case          First mismatch on release 1.3
   ============  =====================================================
   contention_3  0006 (DROPS) reads 00000034, expected 0000002c
   contention_4  0006 reads 00000064, expected 00000004
   contention_5  0001 (STATUS) reads 00000401, expected 00000001
   contention_6  0001 reads 00000404 (mask 00000407), expected 00000004
   registers_1   0009 (REVISION) reads 00010300, expected 00010301
   abort_1       0006 reads 0000006a, expected 00000013 to 00000024
   abort_6       0006 reads 0000002c, expected 00000000
   abort_7       0006 reads 00000107, expected 00000000
   finish_3      0006 reads 00000002, expected 00000001
   finish_9      0006 reads 00000040, expected 00000000
   reset_core_1  0009 reads 00010300, expected 00010301
   reset_core_2  0009 reads 00010300, expected 00010301
   reset_reg_1   0009 reads 00010300, expected 00010301
   reset_both_1  0009 reads 00010300, expected 00010301
   reset_both_2  0009 reads 00010300, expected 00010301
   ============  =====================================================

The run's commit wrote these lines into the ECO's build folder, which the
copy step empties, so they were read from the log of ``make signoff``.
The lines now go to ``build/eco/base_fails_metal_1``, outside it.

3. Levels
=========

Table 3 sets the sign-off figures of the change against release 1.3's,
both from this run.

.. table:: Table 3. Sign-off figures

   ========================  ============  =============  ============  =============
   Figure                    Partition     Partition      Top 1.3       Top 1.3.1
                             1.3           1.3.1
   ========================  ============  =============  ============  =============
   setup, slow (ns)          +1.1306       +1.1306        +0.85642      +0.85641
   hold, fast (ns)           +0.06123      +0.06123       +0.065574     +0.065574
   power, typical (mW)       15.275        15.276         81.892        81.893
   wire length (um)          685,770       686,080        3,242,700     3,243,100
   timed endpoints           7,110         7,115          24,061        24,061
   synthesized cells         8,827         8,890          20,918        20,845
   ========================  ============  =============  ============  =============

Flat timing across both
levels gave setup +0.711 ns at the slow corner and hold +0.057 ns at the
fast corner, an insertion of 2.785 ns (1.465 ns to a partition pin) and a
skew of 0.568 / 0.246 ns, as release 1.3, with every strip inside 0 to
0.2 ns, channels of 40 um and an IR sum of 0.065%. The mutants caught are
30 of 30 and 15 of 20 (control) in the partition and 29 of 30 and 20 of
20 at the top. The top's survivor is ``u_core_reset.first_stage`` never
reset, which release 1.3's bench caught through DROPS counted after the
core reset's release; it is listed in ``signoff/pending`` as an own item.

4. The edits
============

Table 4 gives setup and hold at the register pins that the edit joined,
on each level's hand-off views (``make report-edit-paths``).

.. table:: Table 4. Slack at the joined pins

   =============  =====================================  ==========  =========  ==========
   Level          Pin                                    Setup,      Hold,      Hold,
                                                         func slow   func fast  shift fast
   =============  =====================================  ==========  =========  ==========
   cie_partition  ``overflow`` D                         +5.314      +0.191     +0.191
   cie_partition  ``overflow`` SCD                       +7.482      +0.178     +0.178
   cie_partition  ``ev_missed`` D                        +5.133      +0.225     +0.225
   cie_partition  ``parameter_address[0]`` SCD           +7.535      +0.164     +0.164
   tacna_cie      ``u_ingress/drop`` D                   +4.531      +0.314     +0.314
   =============  =====================================  ==========  =========  ==========

The wires changed on Metal1 to Metal5 and Via1 to Via4 at both levels
(``make eco-layers-metal_1``): 578 wire and via elements in the
partition and 350 at the top, with the supply wiring unchanged. The
largest antenna ratio on an edited net, by the router's model, is 55.75
(``eco_overflow``, Metal3), and no diode was added. The partition's
cluster ``spare_band_c0_r01`` used its two NAND2, its AOI and its buffer,
so the nearest unused cell of those types is up to 289.65 um from a row
site; the per-cluster rule still holds at 224.88 um (top 245.68 um).

5. Not run
==========

No XOR of the base layers against release 1.3's GDS was run; the frozen
check compares cells, places and fill. The kit's density and extra DRC
rules and the metal fill were not run, as for release 1.3.
