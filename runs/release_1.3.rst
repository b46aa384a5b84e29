==============================================================================
Release 1.3 run
==============================================================================

.. make signoff from a clean checkout, then signoff run --release

1. Run
======

Commit ``0c03ffb`` was cloned into a fresh folder whose ``build/`` was a
link to an empty folder. ``tb/`` equals the locked testbench, and the
locked limits of both levels equal the lock. ``make signoff`` ran there
end to end at the committed thread counts and took 67 min 32 s, with a peak of
5.2 GB. It ended with exit 0: every step passed. Table 1 gives the steps
and their results, read from the run's log.

.. table:: Table 1. Steps of make signoff

   =================================================  ==========================================
   Step                                               Result
   =================================================  ==========================================
   equivalence with the frozen RTL (af02784)          EQUIVALENT in both steps; test PASS, 16
                                                      differing points, all in the planted
                                                      change's cone of 398 endpoints
   planted revision bit                               3 passed, 0 failed
   partition layout, sign-off (``--record``)          PASS, 29 checks
   partition views, clock tree check and its test     PASS; test 2 of 2
   top layout, views, hand-off folder                 done, withdrawn macro absent
   top sign-off (``--record``)                        PASS, 30 checks
   crossing and long-path reports                     done (section 5)
   revision check, synthesized and final, and test    PASS, 27 and 55 checks, REVISION 010300;
                                                      test 7 of 7
   spare report of both levels and its test           PASS at both levels; test 2 of 2
   floorplan check of the top and its test            PASS, 58 rules
   flat timing, channels, IR split and their tests    PASS; test 13 of 13
   four-state reset check, RTL and netlist            PASS at both levels
   scan shift                                         PASS, 2 x 806 flops in the partition,
                                                      8 x 1,427 and 89 at the top
   flat gate simulation and its test                  11 of 11 runs PASS; test PASS
   read-back bounds derived, and their test           PASS, +0.042 / -0.062 ns; test 12 faults
                                                      caught
   hand-off read back and its test                    PASS, 12 of 12; both GDS match their LEF
   stricter antenna check and its test                PASS, none over 200; test PASS
   ECO stage tests                                    PASS
   =================================================  ==========================================

The global routes ended without overflow, the partition's tightest area
at 95% and the top's at 89%, and the detailed router reported no
violation. The final DEFs of both levels are byte for byte those of a
run from commit 629acb5 made before the release run (section 7).
``signoff run --release`` then ran on ``cie_partition`` (5 min) and on
``tacna_cie`` (10 min), in that order, on the figures that ``--record``
had written to ``runs/signoff.csv`` in the same run:

::

    SIGNOFF PASS cie_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tacna_cie: 31 passed; not applicable: frozen, rebuilt, faults

Nothing stands in ``signoff/pending``.

2. Levels
=========

Table 2 gives each level's sign-off figures against release 1.2.

.. table:: Table 2. Sign-off figures

   ===============================  ===============  ===============  ===============  ===============
   Figure                           Partition 1.2    Partition 1.3    Top 1.2          Top 1.3
   ===============================  ===============  ===============  ===============  ===============
   Synthesized cells                8,827            8,827            20,683           20,918
   Placed cells                     11,809           12,119           29,623           30,447
   Spare cells                      0                360              0                880
   Setup, slow corner               +1.135 ns        +1.131 ns        +0.589 ns        +0.856 ns
   Hold, fast corner                +0.033 ns        +0.061 ns        +0.086 ns        +0.066 ns
   Power, typical, workload         14.59 mW         15.28 mW         80.8 mW          81.9 mW
   Static IR drop                   0.019%           0.020%           0.056%           0.045%
   Wire length                      0.682 m          0.686 m          3.22 m           3.24 m
   Tightest global-route area       96%              95%              92%              89%
   ===============================  ===============  ===============  ===============  ===============

Flat timing of both netlists: setup +0.711 ns (slow), hold +0.057 ns
(fast), insertion 2.785 ns with 1.465 ns to a partition pin, skew 0.568
ns slow and 0.246 ns fast, all 16 strips 0 to 0.2 ns ahead of their
capture flops. The spare flip-flops join the free-running tree as its
sinks and arrive within 0.125 ns of the ``clk_core`` mean at the top and
0.091 ns in the partition (FLW-1037). The placed block holds
4 x 12,119 + 30,447 = 78,923 cells, 8.1% over the specification's size of
about 73,000, of which 2,320 are spare cells and 48 revision ties.

3. REVISION and the frozen RTL
==============================

The synthesized top holds the 48 ties of ``u_registers/u_revision``, each
bit net driven by its own tie into the read decode, and so does the final
netlist, with the second tie of each pair beside the first (REVISION
010300, 55 checks). The registers and reset runs read 0x0001_0300 on the
RTL, on both levels' netlists in sign-off's gate simulation and on the
flat final netlists. ``make equiv-frozen`` proves the frozen RTL of
af02784 against its netlist, and a copy of the shipped top netlist with
bits 8, 9 and 16 moved to their low ties against that netlist, with 5,057
flip-flops and 100 clock gates paired by name (run record of the
equivalence with the frozen RTL).

4. Read-back bounds (finding E1)
================================

``make derive-read-bounds`` measured the three terms at every data port
of the twelve cases on the release views, with the view writer's
settings:

::

    timer          0.003 ns  tacna_cie func slow scan_out[1] hold            0.004 ns  tacna_cie func slow scan_out[0] setup
    port drive     0.020 ns  tacna_cie func slow rd_data[0] hold             0.044 ns  tacna_cie func slow scan_in[7] setup
    table          0.019 ns  tacna_cie func slow scan_in[7] setup            0.014 ns  tacna_cie func slow scan_out[6] setup
    bound          0.042 ns                                                  0.062 ns
    comparison     0.025 ns  tacna_cie func slow scan_out[3] hold            0.038 ns  tacna_cie shift slow scan_out[7] setup

The pessimistic port drive term grew from 0.030 ns (release 1.1's views)
to 0.044 ns at ``scan_in[7]``, whose pin moved 60 um with the die's edge
in release 1.2, and the bounds move from +0.039 / -0.048 ns to +0.042 /
-0.062 ns. The comparison now takes the derived bounds, and the
derivation fails where a derived bound exceeds the comparison's. Every
case lies inside the new bounds, and inside the old ones as well.

5. The rd_ready path (finding E2)
=================================

In release 1.2 the worst setup path at sign-off was the ``rd_ready``
budget into ``u_readout/word_count[11]`` (+0.589 ns). The word count
registers stood 1.5 mm north of the ``rd_*`` pins (y = 3,795 to 3,848 um
against the pin at y = 2,349 um), since nothing held them near the pins
in the sparsely filled east column. ``rd_ready`` crossed that distance
through four repair buffers before the counter's carry chain, and the
budget's reference register was clocked 0.368 ns after the capture
register. From release 1.1 to 1.2 the buffering took 0.233 ns more and
the clock gap grew by 0.122 ns with the top's clock balance. A region
``readout_port`` now holds the readout's valid and last flags, word count
and read pointer beside the pins (Tacna-CIE layout, section 3.2). At
release 1.3 that path has +0.864 ns, and the top's worst setup path is
``rd_ready`` into ``u_readout/rd_data[58]`` at +0.856 ns.

With the readout moved, one trunk net of the scan enable had run 2.4 mm
up the west column and across to the east column and reached 1.32 ns of
slew at the slow corner. The scan enable's trunk groups now stay within
1,000 um and a spine of trunk cells leaves the port.

6. Crossings and long paths
===========================

The west column's peak is 648 nets at y = 2,800 um (620 at y = 2,000 um in
release 1.2), 191 of them gates of the decode, read words, offers and
muxes and 126 group registers. The long paths in the placed timing, whose
placement parasitics read about 0.6 ns worse than the routed timing:

::

    read-back    slack  -0.618 ns  u_regport_reg/held_address[1]$_DFFE_PP_/Q -> u_regport_core/held_read_data[0]$_DFFE_PP_/D
    offer        slack   0.792 ns  u_channels_0/g_channel[1].refill_wanted$_DFFE_PN0P_/Q -> u_navbits/u_memory/u_macro/A_ADDR[7]
    grant        slack   2.325 ns  u_channels_3/g_channel[2].refill_wanted$_DFFE_PN0P_/Q -> u_channels_3/g_channel[2].next_pointer[0]$_DFFE_PN0P_/D
    landing      slack   0.730 ns  u_navbits/landing_word[20]$_DFFE_PP_/Q -> u_channels_3/g_channel[4].current_word[0]$_DFF_P_/D

The read-back path reads -0.618 ns at placement (+0.200 ns in release
1.2); its read decode gained the REVISION input. After the tree and
routing every path of the top meets setup with at least +0.856 ns at
sign-off, this one included; the placed figure is an estimate.

7. ECO dry runs
===============

Both dry runs ran on the release 1.3 layouts (runs record of the ECO dry
runs, section 7), in a checkout of 629acb5 whose final DEFs equal the
release run's: a spare buffer in the partition (SIGNOFF PASS, 30 checks)
and metal revision 0 to 1 at the top (SIGNOFF PASS, partition 29 and top
31 checks, REVISION 010301). They prove the stage and are not releases.

8. Not run
==========

The kit's density and extra DRC rules and metal fill were not run. No
test plants a spare flip-flop put to use by an ECO to show that the scan
checks then take it in. The scan stitcher's first-stage test does not
look through repair inverters to a reset port (run record back_top_53);
the release layouts pass sign-off's crossings check.
