==============================================================================
Power baseline of release 1.3.1
==============================================================================

.. make power-breakdown-cie_partition and power-breakdown-tacna_cie on the release run of 1.3.1

1. Runs
=======

The breakdown reads the sign-off of release 1.3.1, make
eco-release-metal_1, in the release run (run record of release 1.3.1).
Every figure of tables 2 to 7 comes from that sign-off. Nothing was built
or simulated again. Paths below are relative to that run's build folder.
Table 1 lists the files that were read.

.. table:: Table 1. Inputs

   =============  ======================================================================
   Level          Files
   =============  ======================================================================
   cie_partition  ``build/eco/metal_1/signoff/cie_partition/report.json``,
                  ``.../cie_partition/power/instances.tsv``,
                  ``.../cie_partition/activity/activity.tcl``
   tacna_cie      ``build/eco/metal_1/signoff/eco_metal_1/report.json``,
                  ``.../eco_metal_1/power/instances.tsv``,
                  ``.../eco_metal_1/activity/activity.tcl``
   =============  ======================================================================

The two steps ran in this checkout, with the release run's folders given
on the command line (REL is that run's checkout)::

    make power-breakdown-cie_partition POWER_RUN_cie_partition=REL/build/eco/metal_1/signoff/cie_partition
    make power-breakdown-tacna_cie POWER_RUN_cie_partition=REL/build/eco/metal_1/signoff/cie_partition \
        POWER_RUN_tacna_cie=REL/build/eco/metal_1/signoff/eco_metal_1

Both ended with the sum of the instances equal to the report::

    sum 15.2755 mW, report power_mw 15.2755 mW, difference 0.0000% (limit 0.1%)
    sum 81.8932 mW, report power_mw 81.8932 mW, difference 0.0000% (limit 0.1%)

The top's instance file lists each partition at 0 W, and sign-off adds
the partition's own power_mw for each of the four. The breakdown does the
same with ``--block``. Sign-off's clock, sequential, combinational and
macro groups equal the sums of the breakdown's cell classes to the fourth
decimal at both levels (clock: clock-tree buffers and clock gates;
combinational: other logic, hold and delay cells, and physical cells).

2. Figures
==========

Table 2 gives sign-off's figures of both levels on the workload at the
typical corner (1.20 V, 25 C). At the top, the internal, switching and
leakage figures cover the top's own cells and the nav-bit SRAM, without
the partitions.

.. table:: Table 2. Sign-off power figures, release 1.3.1

   ======================  =============  ===========
   Figure                  cie_partition  tacna_cie
   ======================  =============  ===========
   power_mw                15.2755        81.8932
   clock_power_mw          2.4398         9.1881
   sequential_power_mw     3.5291         10.3436
   combinational_power_mw  0.7269         1.2019
   macro_power_mw          8.5798         61.1596
   leakage_power_mw        0.0040         0.0080
   internal_power_mw       13.6360        15.9299
   switching_power_mw      1.6356         4.8533
   pad_power_mw            0.0000         0.0000
   workload_ns             108,798.104    108,798.104
   workload_energy_nj      1,661.948      8,909.830
   ======================  =============  ===========

The top's own share is its power_mw less four partitions at 15.2755 mW,
81.8932 − 61.1021 = 20.79 mW. That share holds the nav-bit SRAM
(``u_navbits/u_memory/u_macro``, 0.0575 mW). Without it the top's cells
take 20.73 mW.

3. Partition
============

Table 3 gives the partition by unit. Cells without a hierarchy are the
flattened glue logic, the port and track registers, repair buffers and
fill. The clock tree holds the tree builder's buffers and the strip clock
and capture leaf buffers. The spare cells are the 18 clusters.

.. table:: Table 3. cie_partition by unit

   ================  ======  =====  ======  =====
   Unit              Cells   Flops  mW      Share
   ================  ======  =====  ======  =====
   u_accumulator     1,280   217    9.6771  63.4%
   clock tree        309     0      2.4092  15.8%
   no hierarchy      57,835  151    1.4358  9.4%
   u_rotator         152     129    0.6647  4.4%
   u_slot            281     243    0.4561  3.0%
   u_sincos          58      48     0.2497  1.6%
   spare cells       360     36     0.1828  1.2%
   u_drain           84      76     0.1215  0.8%
   u_nco             873     748    0.0784  0.5%
   ================  ======  =====  ======  =====

Table 4 gives the partition by cell class. The four strips take 8.58 mW
of the accumulator's 9.68 mW.

.. table:: Table 4. cie_partition by cell class

   ====================  ======  =====  ======
   Class                 Cells   Flops  mW
   ====================  ======  =====  ======
   macro                 4       0      8.5798
   flip-flop             1,648   1,648  3.5291
   clock gate            17      0      0.0305
   clock-tree buffer     309     0      2.4092
   hold/delay cell       354     0      0.0404
   other logic           8,389   0      0.6864
   antenna/fill/tap/tie  50,511  0      0.0001
   ====================  ======  =====  ======

4. Top
======

Table 5 gives the top by unit. The clock tree here also holds the 978
balance delays (2.38 mW) and the 24 partition trunk buffers (0.34 mW).

.. table:: Table 5. tacna_cie by unit

   ==============================  =======  =====  =======  =====
   Unit                            Cells    Flops  mW       Share
   ==============================  =======  =====  =======  =====
   u_partition_0 to u_partition_3  4        0      61.1021  74.6%
   clock tree                      2,325    0      9.0122   11.0%
   u_readout                       714      621    2.8062   3.4%
   u_registers                     608      517    2.5888   3.2%
   u_ingress                       266      255    1.2168   1.5%
   no hierarchy                    141,370  0      1.1929   1.5%
   u_channels_0 to u_channels_3    11,992   3,428  2.6089   3.2%
   spare cells                     880      88     0.4461   0.5%
   u_navbits                       185      64     0.3585   0.4%
   u_sequencer                     52       46     0.2258   0.3%
   u_regport_core                  41       35     0.1748   0.2%
   u_regport_reg                   95       87     0.1464   0.2%
   u_core_reset, u_reg_reset       6        4      0.0138   0.0%
   ==============================  =======  =====  =======  =====

Table 6 gives the top by cell class. The macro row holds the four
partitions and the nav-bit SRAM.

.. table:: Table 6. tacna_cie by cell class

   ====================  =======  =====  =======
   Class                 Cells    Flops  mW
   ====================  =======  =====  =======
   macro                 5        0      61.1596
   flip-flop             5,145    5,145  10.3436
   clock gate            100      0      0.1759
   clock-tree buffer     2,325    0      9.0122
   hold/delay cell       210      0      0.0044
   other logic           21,169   0      1.1974
   antenna/fill/tap/tie  129,584  0      0.0000
   ====================  =======  =====  =======

5. Free-running registers
=========================

A flop counts as free-running when the toggle density on its CLK pin is
within 0.5% of its clock port's (2.350e8 per second on ``clk_core``,
8.0e7 on ``clk_reg``). In the partition 694 of 1,648 flops are
free-running and take 3.440 mW. At the top 2,225 of 5,145 are (89 of
them on ``clk_reg``) and take 10.302 mW. Table 7 gives the largest groups
at each level. Every flop in these groups is free-running.

.. table:: Table 7. Largest free-running register groups

   =============  ===========================================  =====  ======
   Level          Group                                        Flops  mW
   =============  ===========================================  =====  ======
   tacna_cie      ``u_readout/buffer``                         512    2.2388
   tacna_cie      ``u_registers/g_stamp[*].stamp``             256    1.2849
   tacna_cie      spare flops                                  88     0.4460
   tacna_cie      ``u_readout/rd_data``                        64     0.3400
   tacna_cie      ``u_ingress/dist_q``, ``dist_i``             96     0.4402
   tacna_cie      ``u_channels_N/g_channel[*].next_pointer``   160    0.7525
   cie_partition  ``u_accumulator/held_i``, ``held_q``         128    0.6338
   cie_partition  spare flops                                  36     0.1828
   cie_partition  ``track_i``, ``track_q``                     72     0.3295
   cie_partition  ``u_slot/slot_sample``, ``port_sample``      70     0.3187
   cie_partition  ``parameter_data``                           32     0.1525
   cie_partition  ``track_cell``                               30     0.1433
   =============  ===========================================  =====  ======

The outputs of the readout buffer change about 2.4e6 times a second on
average and those of the latency stamps about 1.7e3 times, against
1.175e8 cycles a second (the Q pins in the same activity file), yet both
are clocked in every cycle. With the spare flops, whose outputs never
change and which take 0.18 mW a partition and 0.45 mW at the top, they
are the largest registers that load rarely.

6. Partition rise from release 1.2 to 1.3
=========================================

The release records give the partition's power as 14.59 mW at release
1.2 and 15.28 mW at release 1.3 (run records of release 1.2 and 1.3,
table 2), a rise of 0.69 mW, but neither gives the clock groups. The
record of the partition with spare cells gives 14.79 mW for
back_partition_17, 14.76 mW for back_partition_18 and 14.82 mW for
back_partition_19, and no power for back_partition_16, which was not
signed off. No record gives a clock or sequential figure for any of
these runs.

The sign-off outputs of three of the runs were still at hand and were read
with the same script: the release runs of 1.2 and 1.3
(``build/signoff/cie_partition/`` of each release run's build, written by
``make signoff`` and ``signoff run --release``), and the whole sign-off of
back_partition_19 (``build/signoff/cie_partition/`` of its build). Each was
matched to its record by its power, setup, hold and placed cells
(back_partition_19: 14.82 mW, +1.130 ns, +0.091 ns, 12,174 cells). Table 8
gives their groups.

.. table:: Table 8. Partition power groups by run (mW)

   =======================  ===========  =================  ===========  =============
   Figure                   Release 1.2  back_partition_19  Release 1.3  Release 1.3.1
   =======================  ===========  =================  ===========  =============
   power_mw                 14.5872      14.8215            15.2753      15.2755
   clock_power_mw           1.9471       1.9987             2.4396       2.4398
   sequential_power_mw      3.3398       3.5201             3.5291       3.5291
   of which spare flops     -            0.1818             0.1828       0.1828
   combinational_power_mw   0.7205       0.7229             0.7267       0.7269
   macro_power_mw           8.5798       8.5798             8.5798       8.5798
   clock-tree cells         307          357                309          309
   =======================  ===========  =================  ===========  =============

From release 1.2 to 1.3 the rise of 0.688 mW is 0.493 mW of clock,
0.189 mW of sequential (0.183 mW of it the 36 spare flops) and 0.006 mW
of combinational power. The step from release 1.2 to back_partition_19
(spare flops joined to built leaves, seven clusters with a leaf buffer
of their own) is 0.234 mW, of which 0.180 mW sequential and 0.052 mW
clock. The step from back_partition_19 to release 1.3 is 0.454 mW, of
which 0.441 mW is clock. Between those two runs the spare flops became
sinks of the free-running tree before it was built (layout document,
section 10.3), so the tree builder balanced them into its own leaves.
Its tree then has 309 cells against 357, but more strong leaf buffers
(26 of drive 16 against 18 at release 1.2), and its internal power rose
from 0.98 to 1.36 mW.

The split that release 1.4's power work starts from, 0.46 mW for the
tree built out to the 18 cluster places and 0.2 mW for the 36 spare
flops, is borne out in size (0.44 mW of clock and 0.18 mW of spare flops
read here). The runs that it is read from are not. The range of 14.76 to
14.82 mW belongs to back_partition_18 and back_partition_19, and
back_partition_16 has no power figure. A saving of about 0.06 mW for a
clock gate a pair of spare flops is found in no record or run.
From the breakdown of release 1.3.1, a spare flop takes 5.1 uW and a
clock gate of the partition 1.8 uW on average, so gating each pair would
remove at most about 0.18 − 18 × 0.0018 = 0.15 mW of cell power, before
any change of the tree. That is an estimate and was not run.

7. Not run
==========

No layout, sign-off or simulation was run. The breakdown rests on
sign-off's typical-corner power with its own activity, and the estimate
of section 6 on that breakdown alone. The top's release 1.2 and 1.3
outputs were read (80.7885 and 81.8919 mW, each equal to the script's
sum) but are not analysed here.
