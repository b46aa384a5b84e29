==============================================================================
Power trials of release 1.4
==============================================================================

.. Runs back_partition_20 to back_partition_28 and back_top_57 to back_top_70

1. Runs
=======

The runs were built to GDS on this machine with 4 threads, and each was
judged by a partial sign-off (``signoff run ... --only``) on its final
layout. Table 1 gives the checks that each ran. Power is sign-off's
figure at the typical corner on the workload case, and every run
reported ``workload_ns`` = 108,798.104 ns. WNS is sign-off's worst setup
slack at the slow corner and hold its worst hold slack at the fast
corner. With ``--only`` the top's power check counts each partition at
0 mW (sign-off notes that the partition's power is only what its Liberty
states), so every top figure below is the top's own share.

.. table:: Table 1. Runs and checks

   =================  =============  ===========================================  =================================
   Run                Level          Design                                       Checks run
   =================  =============  ===========================================  =================================
   back_partition_20  cie_partition  release 1.3.1 RTL, rebuilt                   power
   back_partition_21  cie_partition  back_partition_20, tree buffer list          power
   back_partition_22  cie_partition  first release 1.4 RTL                        power, slack, clocks, electrical
   back_partition_23  cie_partition  back_partition_22, ``SLEW_MARGIN`` = 10      power, slack, clocks, electrical
   back_partition_24  cie_partition  release 1.4 RTL of 7587d2e                   power, slack, clocks, electrical
   back_top_57        tacna_cie      release 1.3.1 RTL, balance at the head       power, slack, clocks
   back_top_58        tacna_cie      shared lifts                                 none, judged at the clock tree
   back_top_59        tacna_cie      shared lifts, fewest cells within 0.02 ns    power, slack, clocks
   back_top_60        tacna_cie      back_top_59, threshold 0.12 ns               power, slack, clocks
   back_top_61        tacna_cie      back_top_59, shared lifts over 0.04 ns       power, slack, clocks
   back_top_62        tacna_cie      first release 1.4 RTL, placed abstract       none
   back_top_63        tacna_cie      first release 1.4 RTL, balance at the head   power, slack, clocks, electrical
   back_top_64        tacna_cie      RTL of 7587d2e, no shared lifts              power, slack, clocks, electrical
   back_top_65        tacna_cie      back_top_64 with the shared lifts            power, slack, clocks, electrical
   =================  =============  ===========================================  =================================

The release 1.3.1 RTL here is that release with metal revision 1 folded
into ``rtl/``. back_top_57 to back_top_61 read the views of
back_partition_20's RTL (partition clock tree path 0.828 to 1.073 ns),
and back_top_63 to back_top_65 the views of the routed release 1.4
partition (1.185 to 1.431 ns in back_top_64 and back_top_65).

2. Partition
============

2.1 Reference and buffer list
-----------------------------

back_partition_20 rebuilt the release 1.3.1 design on all layers and gave
14.978 mW, against 15.276 mW for the same design as release 1.3.1's metal
change. The whole difference lies in the rebuilt clock tree (clock group
2.156 mW against 2.440 mW), so the rebuilt partition is the reference for
the measures below.

back_partition_21 limited the tree builder to ``sg13g2_buf_4`` and
``sg13g2_buf_8`` with an ``sg13g2_buf_16`` root (``-buf_list``,
``-root_buf``). The flow's clock-tree report gave 2.90 mW for the clock
group at the slow corner against 2.73 mW, and sign-off 15.051 mW against
14.978 mW (clock 2.233 against 2.156 mW). The setting was not kept.

2.2 Clock gates and slew margin
-------------------------------

back_partition_22 is the first release 1.4 RTL, with the clock gates of
the specification (Tacna-CIE specification, section 8.4) and a gate on
the accumulator's held read data that was later taken out. It gave
12.900 mW, 2.08 mW under the reference, mostly in the sequential group
(2.034 against 3.533 mW) and the clock group (1.576 against 2.156 mW).
Its electrical check failed on one gate enable net of the nav parameter
writes::

    FAIL  electrical   17 of 19 items passed, 24 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_nco/g_parameter[10].u_write_gate/u_cell/GATE 1.053 ns (at most 1), _08154_/Y 1.053 ns (at most 1)

The net met the limit in repair and ended over it once extracted.
back_partition_23 sets ``SLEW_MARGIN`` = 10
in the partition's repair (``flow/cie_partition/config.mk``), so repair
stops 10% under the limit. Its electrical check passed, at 12.857 mW,
setup +1.128 ns and hold +0.060 ns, and the margin is kept.

back_partition_24 is the release 1.4 RTL of commit 7587d2e, whose held read data stay ungated (Tacna-CIE specification,
section 8.4), with the slew margin. It gave 13.130 mW, setup +0.996 ns
and hold +0.103 ns, and slack, clocks and electrical passed. It draws
0.27 mW more than back_partition_23, of which 0.26 mW is clock, and
1.85 mW less than the reference.

.. table:: Table 2. Partition power by sign-off group (mW)

   ======================  =================  =================  =================  =================  =================
   Figure                  back_partition_20  back_partition_21  back_partition_22  back_partition_23  back_partition_24
   ======================  =================  =================  =================  =================  =================
   power_mw                14.978             15.051             12.900             12.857             13.130
   clock_power_mw          2.156              2.233              1.576              1.549              1.811
   sequential_power_mw     3.533              3.530              2.034              2.038              2.038
   combinational_power_mw  0.709              0.708              0.710              0.689              0.701
   macro_power_mw          8.580              8.580              8.580              8.580              8.580
   Setup slack, slow       -                  -                  +1.124 ns          +1.128 ns          +0.996 ns
   Hold slack, fast        -                  -                  +0.096 ns          +0.060 ns          +0.103 ns
   Electrical              not run            not run            failed             passed             passed
   ======================  =================  =================  =================  =================  =================

3. Top clock balance
====================

3.1 Shared lifts
----------------

Release 1.3.1's top had 978 balance cells at 2.38 mW of its own 20.79 mW
(power record of release 1.3.1, section 4). Rebuilt on the folded
release 1.3.1 RTL with the head's balance, back_top_57 took 2,110 cells
at 5.55 mW, and its own share rose to 24.081 mW. The tree builder had
made one top branch of 749 leaves, and the balance lifted 634 of them one
by one::

    [INFO FLW-0975] Branch clkbuf_0_clk_core/A: 749 leaves, 634 lifted towards 2.375 ns.
    [INFO FLW-0974] Clock balance: 2110 cells.

Most of those leaves lag together below a few tree cells (548 of the 749
in back_top_59), so the balance now puts one lift in front of a tree cell where every leaf below
it is more than the threshold short, and lifts single leaves only by
what is left. back_top_58 did this alone and took 808 cells at the clock
tree stage. In back_top_59 a lift also takes the fewest cells that come
within 0.02 ns of the nearest mix, since six ``sg13g2_buf_2`` and one
``sg13g2_dlygate4sd3_1`` both add about 0.6 ns at the slow corner and the
nearest was often the six::

    [INFO FLW-0977] Branch clkbuf_0_clk_core/A: 91 shared lifts of 180 cells over 548 leaves.
    [INFO FLW-0975] Branch clkbuf_0_clk_core/A: 749 leaves, 316 lifted alone by 487 cells towards 2.375 ns.
    [INFO FLW-0974] Clock balance: 669 cells, 180 in shared lifts, 487 at single leaves, 2 at branches.

back_top_59 was kept. back_top_60 raised the threshold to 0.12 ns and
saved 0.13 mW, but it took 7 more cells, widened the skew and the port
skew and lowered hold. back_top_61 made a shared lift only where it needed
more than 0.04 ns and gained nothing. Table 3 gives the five runs. The
balance cells' power is the sum of the ``clock_balance`` instances in
sign-off's instance power file.

.. table:: Table 3. Top clock balance on the release 1.3.1 RTL (top's own share)

   ========================  ===========  ===========  ===========  ===========  ===========
   Figure                    back_top_57  back_top_58  back_top_59  back_top_60  back_top_61
   ========================  ===========  ===========  ===========  ===========  ===========
   Balance cells             2,110        808          669          676          648
   Balance cells' power      5.552 mW     -            2.005 mW     1.863 mW     2.028 mW
   power_mw                  24.081 mW    -            20.619 mW    20.489 mW    20.629 mW
   clock_power_mw            12.553 mW    -            9.066 mW     8.923 mW     9.083 mW
   Setup slack, func, slow   +0.722 ns    -            +0.764 ns    +0.729 ns    +0.825 ns
   Hold slack, func, fast    +0.074 ns    -            +0.077 ns    +0.069 ns    +0.083 ns
   clock_skew                0.280 ns     -            0.247 ns     0.294 ns     0.255 ns
   port_skew                 0.127 ns     -            0.111 ns     0.154 ns     0.143 ns
   ========================  ===========  ===========  ===========  ===========  ===========

The flow's clock-tree report (``4_cts_final.rpt``) is written before the
hook after the tree and holds no balance cell, so it cannot judge the
balance. The runs were judged by report_power on the clock-tree database
with default activity and by sign-off's power.

3.2 Release 1.4 top
-------------------

back_top_62 was built on the placed partition's abstract, whose views
hold no clock tree, so the partitions' windows read 0 and its figures
were not used. back_top_63 is the first release 1.4 RTL on the routed
partition's views, with the head's balance before the shared lifts. It
took 1,258 balance cells towards a target centre of 3.517 ns, and its
electrical check failed on two pins of one net::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew15670/A 1.371 ns (at most 1), rebuffer4651/Y 1.348 ns (at most 1)

back_top_64 is the release 1.4 RTL of commit 7587d2e with the same
balance. It took
3,755 cells over two top branches of 480 and 360 leaves, and passed
slack, clocks and electrical. back_top_65 adds the shared lifts and took
631 cells, 2.75 mW less than back_top_64::

    [INFO FLW-0977] Branch clkbuf_1_0_0_clk_core/A: 64 shared lifts of 100 cells over 402 leaves.
    [INFO FLW-0975] Branch clkbuf_1_0_0_clk_core/A: 480 leaves, 184 lifted alone by 317 cells towards 3.437 ns.
    [INFO FLW-0977] Branch clkbuf_1_1_0_clk_core/A: 37 shared lifts of 48 cells over 154 leaves.
    [INFO FLW-0975] Branch clkbuf_1_1_0_clk_core/A: 360 leaves, 106 lifted alone by 146 cells towards 2.395 ns.
    [INFO FLW-0974] Clock balance: 631 cells, 148 in shared lifts, 463 at single leaves, 20 at branches.

.. table:: Table 4. Release 1.4 top (top's own share)

   ========================  ===========  ===========  ===========
   Figure                    back_top_63  back_top_64  back_top_65
   ========================  ===========  ===========  ===========
   Balance cells             1,258        3,755        631
   Target centre, slow       3.517 ns     3.414 ns     3.453 ns
   power_mw                  14.930 mW    16.285 mW    13.537 mW
   clock_power_mw            7.505 mW     8.838 mW     6.101 mW
   sequential_power_mw       6.525 mW     6.533 mW     6.534 mW
   Setup slack, func, slow   +0.941 ns    +0.739 ns    +0.811 ns
   Hold slack, func, fast    +0.025 ns    +0.063 ns    +0.059 ns
   clock_skew                0.801 ns     0.590 ns     0.523 ns
   port_skew                 0.344 ns     0.249 ns     0.268 ns
   Electrical                failed       passed       passed
   ========================  ===========  ===========  ===========

4. Runs after back_top_65
=========================

Table 5 gives the working runs that followed, up to the RTL freeze of
release 1.4 (commit 447c9b1). None of the RTL commits before it
(7587d2e, 4e69b25) is the freeze. back_partition_25 to back_partition_28,
back_top_66 to back_top_69 and back_top_70 were judged by partial
sign-offs, back_partition_27 by the whole sign-off of the trial
release_1.4_trial0. Power is sign-off's at the typical corner, and a top
figure is the top's own share. The runs table (Tacna-CIE runs, table 2)
gives their checks in full.

.. table:: Table 5. Working runs after back_top_65

   =================  ===============================================  ==========  ==========  =========  ================================
   Run                Design                                           Power (mW)  Setup (ns)  Hold (ns)  Result
   =================  ===============================================  ==========  ==========  =========  ================================
   back_partition_25  RTL of 7587d2e, gates at their registers         13.008      +0.99       +0.077     passed
   back_partition_26  RTL of 4e69b25, readout buffer and track stages  13.327      +1.10       +0.101     passed
                      not gated
   back_partition_27  partition of release_1.4_trial0                  --          --          --         antenna failed, 206.34 at
                                                                                                          ``B_ADDR[3]`` of ``u_bank1_i``
   back_partition_28  208 diodes beside the strips' driven inputs      13.335      +1.089      +0.088     passed
   back_top_66        RTL of 7587d2e, gates at their registers         13.318      +0.93       +0.076     electrical failed, ``scan_mode``
                                                                                                          slew 1.351 ns
   back_top_67        slew repair after the global route               13.323      +0.95       +0.080     electrical failed, 1.362 ns
   back_top_68        case on ``scan_mode`` lifted for that repair     13.325      +0.94       +0.079     passed
   back_top_69        RTL of 4e69b25 on back_partition_26's views      16.542      +0.88       +0.081     passed
   back_top_70        RTL freeze 447c9b1                               16.457      +0.811      +0.100     passed, flat skew 0.579 ns
   =================  ===============================================  ==========  ==========  =========  ================================

From back_partition_25 to back_partition_26 the partition rose by
0.32 mW with its track stages ungated, and from back_top_68 to back_top_69
the top's own share rose by 3.22 mW with the readout buffer ungated
(Tacna-CIE specification, section 8.4). back_top_69 kept the readout's
output gate and the load-address gate. With both, and with the strip
diodes, the trial release_1.4_trial1 failed flat timing on a skew of 0.869 ns, and the freeze takes both gates out.
back_top_70 on the freeze gave 0.085 mW less than back_top_69, which was
not split further. The release figures are those of the run record of
release 1.4.

5. Not run
==========

None of these layouts but back_partition_27 had a whole sign-off, so
DRC, LVS, IR drop, the bench and netlist checks, equivalence and the
levels check were not run on them, and back_partition_27's figures were
not read. back_top_57 and back_top_59 to back_top_61 ran no electrical
check, and back_partition_20 and back_partition_21 no timing. The final
figures of release 1.4 are those of its release run (run record of
release 1.4). The top's power with the partitions was not measured. Four
partitions at back_partition_24's 13.130 mW and back_top_65's own
13.537 mW add up to 66.06 mW, which is a sum of two partial runs and not
a sign-off figure.

Up to back_top_69 neither ``make flat-timing`` nor the other flat checks
were run, and on back_top_70 only ``make flat-timing`` was. Sign-off's
clock check times the top's own registers and bounds the port skew
(0.5 ns), and it passed with a clock_skew of 0.801 ns in back_top_63,
so the specification's flat skew of 0.7 ns is unchecked on the runs
before back_top_70.
By the balance hook's own log on placement parasitics, the partitions'
pins in back_top_65 arrive at about 2.11 to 2.15 ns at the slow corner
(branch centre less the middle of the 1.185 to 1.431 ns window), above the
top's 2.0 ns share of the insertion. That reading is an estimate that
only the flat check can confirm. back_top_62's figures and back_top_58's
sign-off were not taken.
