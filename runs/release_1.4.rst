==============================================================================
Release 1.4 run
==============================================================================

.. make signoff from a clean checkout, then signoff run --release

1. Run
======

The release run, release_1.4, cloned commit ``c54af4e`` into a fresh
folder whose ``build/`` was a link to an empty folder, ran ``make
signoff`` there end to end at the committed thread counts, and then ran
``signoff run --release`` on ``cie_partition`` and on ``tacna_cie``, in
that order. ``make signoff`` ended with exit 0 in 1 h 10 min 37 s, with a
largest process of 5.7 GB. Section 9 gives the verdicts.

The release run's final DEFs equal those of release_1.4_trial2 by MD5
(partition ``a25296552257155ed4ce09366dafd9f9``, top
``9f905b1600f4e9d7ef6b101ae03276c0``), and its sign-off figures equal the
trial's, so the figures of sections 4 to 7 are those of both runs.
release_1.4_trial2 was a whole ``make signoff`` from a clean clone of
``474f344`` with an empty build folder; ``474f344`` and ``c54af4e`` build
the same RTL, constraints and flow, and differ only in
``tests/revision/test_check_revision.sh``. Paths below are relative to
the run's build folder.

2. Trials
=========

Three trial runs, each a whole ``make signoff`` from a clean clone with an
empty build folder, led to the release run. Table 1 gives what each found
and the fix that followed.

.. table:: Table 1. Trials of release 1.4

   ==================  =======  ===========================================  ==========================================
   Run                 Commit   Found                                        Fix
   ==================  =======  ===========================================  ==========================================
   release_1.4_trial0  f236868  partition sign-off failed its antenna        208 diodes beside the strips' driven
                                check at ``B_ADDR[3]`` of ``u_bank1_i``;     inputs before the global route
                                stopped there (run back_partition_27)        (``929d766``)
   release_1.4_trial1  929d766  both sign-offs passed; flat skew 0.869 ns    readout output register and load
                                against 0.7 ns at the slow corner; the       addresses ungated, RTL freeze 447c9b1;
                                read-back bounds' derivation failed;         bounds +0.055 / -0.060 ns derived on the
                                stopped in ``test-antenna-strict``           frozen layouts (``474f344``)
   release_1.4_trial2  474f344  both sign-offs and the flat checks passed;   the test reads REVISION from the package
                                ``test-check-revision`` failed on release    (``c54af4e``)
                                1.3's fixed values; stopped in
                                ``antenna-strict``
   ==================  =======  ===========================================  ==========================================

2.1 Antenna at the strip inputs
-------------------------------

In release_1.4_trial0 the partition's sign-off failed on one net, while
the router's own antenna check had found none::

    net3263 at u_accumulator/u_bank1_i/u_macro/B_ADDR[3]: ratio 206.34 on Metal4 (at most 200)

The layout now places a diode (``sg13g2_antennanp``) beside every strip
input that logic drives, 208 in all, before the global route
(``flow/cie_partition/global_route.tcl``). The partition built that way,
back_partition_28, passed sign-off's antenna, routing, slack, electrical,
clocks and power checks at 13.335 mW, setup +1.089 ns and hold +0.088 ns.

2.2 Flat skew from late gated subtrees
--------------------------------------

release_1.4_trial1 passed sign-off at both levels (partition 29 checks,
top 30), but ``make flat-timing`` failed on the ``clk_core`` skew at the
slow corner, 0.869 ns against 0.7 ns. The earliest pin was
``u_readout/buffer[4][45]`` at 2.373 ns and the latest
``u_sequencer/cfg_addr[5]`` at 3.242 ns, behind the load-address gate.
``rd_data`` and ``word_count``, behind the readout's output gate, arrived
at 3.00 to 3.07 ns, against a median of 2.54 ns for the top's registers,
and partitions 1 and 2 at 2.95 to 3.22 ns. The balance takes the centre of
the top's window from its extremes, so these few late registers also drew
the partitions later. Commit ``447c9b1`` removes both gates, and
``cie_readout.sv`` and ``cie_sequencer.sv`` are release 1.3.1's again.
It is the release 1.4 RTL freeze. A working top on it, back_top_70, gave
an own share of 16.457 mW, setup +0.811 ns and hold +0.100 ns, passed
sign-off's antenna, equiv, rtl, slack, electrical, clocks and power
checks, and passed flat timing with a skew of 0.579 ns.

The same trial's ``make derive-read-bounds`` derived +0.045 / -0.064 ns
against the committed +0.044 / -0.060 ns and failed. Derived again on the
frozen layouts in a working build, the bounds are +0.055 / -0.060 ns
(section 6.3). Its ``antenna-strict`` passed with no net over the limit
before the run was stopped in ``test-antenna-strict``.

2.3 Revision check test
-----------------------

In release_1.4_trial2 ``make test-check-revision`` failed, because its
planted faults were written for REVISION 0x0001_0300: it folded bit 8,
which is 0 in 0x0001_0400, and expected the value fault to read 010301.
The check itself was right. The test now takes the folded bit and the
moved value from ``rtl/cie_pkg.sv`` (bit 10 and 010401 on release 1.4).
The trial was stopped during ``antenna-strict``.

3. Steps of make signoff
========================

Table 2 gives the steps of ``make signoff`` in the release run, read from
its log. Every step passed, and every test of an own check failed on its
planted fault as it must.

.. table:: Table 2. Steps of make signoff in release_1.4

   =================================================  ==========================================
   Step                                               Result
   =================================================  ==========================================
   equivalence with the frozen RTL 447c9b1 and its    EQUIVALENT, registers paired; planted
   test                                               grant order found in its cone
   planted revision bits in the bench                 bit 8 reads 00010500, bit 0 00010401,
                                                      both caught
   partition layout and sign-off (``--record``)       SIGNOFF PASS, 29 passed
   partition views, clock tree check and its test     PASS; test 2 passed
   top layout, views, hand-off folder                 done
   top sign-off (``--record``)                        SIGNOFF PASS, 30 passed
   crossing and long-path reports                     written
   revision check, synthesized and final, and test    PASS, 27 and 55 checks, REVISION 010400;
                                                      test 7 cases as expected (bit 10, 010401)
   spare report of both levels and its test           PASS (section 6.2)
   floorplan check of the top and its test            PASS
   flat timing, channels, IR split, and their test    PASS (section 5); test 13 passed
   four-state check, RTL, netlist and final           PASS at both levels
   scan shift                                         PASS at both levels (section 6.1)
   flat gate simulation and its test                  11 runs PASS; test 1 passed
   read-back bounds derived, and their test           PASS, +0.055 / -0.060 ns; 12 faults
                                                      caught
   hand-off read back and its test                    PASS, 12 cases; 7 faults caught
   stricter antenna check and its test                PASS, 0 nets over the limit; planted
                                                      layout without its 622 diodes caught
   diodes of the physical netlists and their test     PASS at both levels
   workload checksum and its test                     PASS, 4 files; 8 passed
   gate proof and its test                            PASS at both levels (23 and 1 listed
                                                      groups); planted input register caught
   ECO stage's tests, base-layer XOR's test           PASS
   =================================================  ==========================================

4. Levels
=========

Table 3 gives setup and hold at both levels by mode and corner, from
sign-off's reports (``build/signoff/LEVEL/report.json``), against the
sign-off of release 1.3.1 (``build/eco/metal_1/signoff/`` of its release
run, which the power record of release 1.3.1 read).

.. table:: Table 3. Setup and hold slack by mode and corner (ns)

   ============================  =============  =============  ============  ============
   Figure                        Partition      Partition      Top 1.3.1     Top 1.4
                                 1.3.1          1.4
   ============================  =============  =============  ============  ============
   setup, func, slow             +1.131         +1.089         +0.856        +0.811
   setup, func, typical          +2.866         +2.956         +2.080        +2.090
   setup, func, fast             +3.278         +3.327         +2.766        +2.800
   setup, shift, slow            +18.204        +18.284        +16.850       +16.811
   setup, shift, typical         +18.821        +18.878        +17.995       +17.943
   setup, shift, fast            +19.173        +19.211        +18.630       +18.578
   hold, func, slow              +0.306         +0.326         +0.278        +0.321
   hold, func, typical           +0.147         +0.178         +0.146        +0.186
   hold, func, fast              +0.061         +0.088         +0.066        +0.100
   hold, shift, slow             +0.306         +0.326         +0.278        +0.321
   hold, shift, typical          +0.147         +0.178         +0.146        +0.186
   hold, shift, fast             +0.061         +0.088         +0.066        +0.100
   ============================  =============  =============  ============  ============

Table 4 gives the other figures of the same reports. Power is at the
typical corner on the workload case, and the top's figures hold its four
partitions.

.. table:: Table 4. Sign-off figures

   ============================  =============  =============  ============  ============
   Figure                        Partition      Partition      Top 1.3.1     Top 1.4
                                 1.3.1          1.4
   ============================  =============  =============  ============  ============
   power (mW)                    15.2755        13.3348        81.8932       69.7961
   clock group (mW)              2.4398         1.7201         9.1881        6.7319
   sequential group (mW)         3.5291         2.3219         10.3436       8.5262
   combinational group (mW)      0.7269         0.7126         1.2019        1.1414
   macro group (mW)              8.5798         8.5802         61.1596       53.3965
   ``workload_ns``               108,798.104    108,798.104    108,798.104   108,798.104
   wire length (um)              686,079        685,076        3,243,138     3,207,893
   vias                          80,081         80,600         240,866       233,420
   static IR drop                0.020%         0.020%         0.045%        0.034%
   synthesized cells             8,890          8,795          20,845        20,155
   placed cells                  12,119         12,250         30,447        28,484
   registers                     1,613          1,614          5,057         5,058
   timed endpoints               7,115          7,146          24,061        24,094
   cell area (um2)               208,801        209,351        581,180       562,811
   clock skew, own (ns)          0.272          0.205          0.453         0.348
   clock latency, slow (ns)      1.155          1.322          2.332         2.578
   mutants caught (1)            100%           100%           96.7%         96.7%
   control mutants caught        75%            75%            100%          100%
   lines covered                 100%           100%           99.80%        99.80%
   branches covered              100%           100%           99.83%        99.83%
   DRC, router violations        0, 0           0, 0           0, 0          0, 0
   ============================  =============  =============  ============  ============

The top's own share is 69.7961 less four partitions at 13.3348 mW,
16.4571 mW, against 20.7911 mW in release 1.3.1. The goals of 14.5 mW,
77.8 mW and 19.8 mW (Tacna-CIE specification, section 8.6) hold with
1.165, 8.004 and 3.343 mW to spare, 12.7%, 14.8% and 20.8% under release
1.3.1.

5. Flat figures
===============

Table 5 gives ``make flat-timing`` on both levels' netlists and
parasitics (``build/tacna_cie/flat/flat_timing.txt``). Every check passed.

.. table:: Table 5. Flat timing of release 1.4

   ==============================  ==========  ==========  ==========  ===========  ===========  ==========
   Figure                          func,       func,       func,       shift,       shift,       Limit
                                   slow        typical     fast        slow         fast
   ==============================  ==========  ==========  ==========  ===========  ===========  ==========
   setup slack                     +0.770 ns   +2.044 ns   +2.770 ns   +16.766 ns   +18.538 ns   0
   hold slack                      +0.200 ns   +0.107 ns   +0.070 ns   +0.199 ns    +0.070 ns    0
   clk_core insertion              3.110 ns    1.919 ns    1.250 ns    3.110 ns     1.250 ns     5.1 ns
   insertion at a partition pin    1.691 ns    1.034 ns    0.676 ns    1.691 ns     0.676 ns     2.0 ns
   skew over 11,690 clock pins     0.579 ns    0.376 ns    0.268 ns    0.579 ns     0.268 ns     0.7 ns
   strips outside 0 to 0.2 ns      0 of 16     0 of 16     0 of 16     0 of 16      0 of 16      0
   ==============================  ==========  ==========  ==========  ===========  ===========  ==========

The latest pin is ``u_partition_1/u_accumulator/held_i[1][24]`` in every
case. At the slow corner the earliest is the nav-bit SRAM's ``A_CLK``,
and at the fast and typical corners
``u_channels_0/g_channel[2].next_word[14]``. Release 1.3.1 had setup
+0.711 ns and hold +0.057 ns (fast), an insertion of 2.785 ns with
1.465 ns to a partition pin, and a skew of 0.568 / 0.246 ns (run record
of release 1.3.1). The insertion rose by 0.325 ns and the partition pin
by 0.226 ns, both inside their budgets.

``make flat-channels`` found the three channels at 40.00 um, and ``make
flat-ir`` gave the drops of table 6.

.. table:: Table 6. Static IR drop by level

   =============  ====  ==============  ==========================================
   Level          Rail  Drop (limit)    Worst instance
   =============  ====  ==============  ==========================================
   tacna_cie      VDD   0.034% (1.0%)   ``clkbuf_4_3_0_clk_core``, 0.412 mV
   tacna_cie      VSS   0.031% (1.0%)   ``clkbuf_leaf_105_clk_core``, 0.373 mV
   cie_partition  VDD   0.020% (2.0%)   ``clkbuf_3_5__f_clk_core``, 0.241 mV
   cie_partition  VSS   0.020% (2.0%)   ``clkbuf_3_5__f_clk_core``, 0.237 mV
   sum            VDD   0.054% (3.0%)   --
   sum            VSS   0.051% (3.0%)   --
   =============  ====  ==============  ==========================================

6. Own checks
=============

6.1 Scan chains
---------------

The chain trace of ``make scan-shift`` found 5,058 scan flip-flops at the
top and 1,614 in the partition, none off a chain and none without scan,
with 88 and 36 unused spare flip-flops passed over. Every chain shifted
without a mismatch or an unknown bit. Table 7 gives the lengths.

.. table:: Table 7. Scan chains of release 1.4

   ==========  ==============================================  =============  ===========
   Chains      Path                                            Release 1.3.1  Release 1.4
   ==========  ==============================================  =============  ===========
   0 to 6      top segment, then a partition chain             1,428 or       1,428
                                                               1,427
   7           top segment, then chain 1 of ``u_partition_3``  1,427          1,429
   8           ``clk_reg`` registers                           89             89
   ==========  ==============================================  =============  ===========

In release 1.3.1 the even chains held 1,428 flip-flops and the odd ones
1,427. Each chain starts in ``u_readout/buffer`` and ends at
``parameter_write`` (even) or ``u_slot/queue_head[0]`` (odd) of its
partition.

6.2 Spares, revision and four-state
-----------------------------------

The spare report found 18 of 18 clusters and 270 of 270 cells other than
ties (90 ties) in the partition, with the farthest row site 223.71 um from
a cluster centre, and 44 of 44 clusters and 660 of 660 cells (220 ties)
at the top, farthest 246.44 um, against a limit of 250 um. The revision
check passed with 27 checks on the synthesized top and 55 on the final
top, REVISION 010400. ``make xcheck`` and ``make xcheck-final`` passed at
both levels on the RTL, the synthesized netlist and the final netlist, and
the flat gate simulation passed 11 of 11 runs.

6.3 Read-back bounds
--------------------

``make derive-read-bounds`` measured the three terms at 4,272 port checks
of the twelve cases on the release views, each adding up within
0.001 ns, and ``make test-derive-read-bounds`` caught its 12 faults::

    Term         Optimistic  At                                           Pessimistic  At
    timer          0.003 ns  tacna_cie func slow scan_out[0] hold            0.004 ns  tacna_cie func slow scan_out[0] setup
    port drive     0.036 ns  tacna_cie func slow rd_data[21] hold            0.040 ns  tacna_cie func slow scan_in[8] setup
    table          0.016 ns  tacna_cie func slow scan_in[3] setup            0.016 ns  tacna_cie func slow scan_out[6] setup
    bound          0.055 ns                                                  0.060 ns
    comparison     0.042 ns  tacna_cie func slow scan_out[6] hold            0.056 ns  tacna_cie shift slow scan_out[7] setup

Against release 1.3's +0.042 / -0.062 ns (run record of release 1.3,
section 4), the optimistic port drive term rose from 0.020 to 0.036 ns,
now at ``rd_data[21]``. The read back of ``make read-handoff``
passed inside +0.055 / -0.060 ns.

7. Power breakdown
==================

``make power-breakdown-cie_partition`` and ``make
power-breakdown-tacna_cie`` read the trial's sign-off. Both sums equal
the reports::

    sum 13.3348 mW, report power_mw 13.3348 mW, difference 0.0000% (limit 0.1%)
    sum 69.7961 mW, report power_mw 69.7961 mW, difference 0.0000% (limit 0.1%)

Sign-off's clock, sequential, combinational and macro groups equal the
sums of the cell classes at both levels. Table 8 gives the partition by
unit against release 1.3.1 (power record of release 1.3.1, table 3).
``u_parameter_gate`` is the new gate of the parameter port.

.. table:: Table 8. cie_partition by unit (mW)

   ====================  =====  =========  =========  =======
   Unit                  Flops  1.3.1      1.4        Change
   ====================  =====  =========  =========  =======
   ``u_accumulator``     217    9.6771     9.4916     -0.1855
   clock tree            0      2.4092     1.6536     -0.7556
   no hierarchy          151    1.4358     1.2488     -0.1870
   ``u_rotator``         130    0.6647     0.3106     -0.3541
   ``u_slot``            244    0.4561     0.1964     -0.2597
   spare cells           36     0.1828     0.1827     -0.0001
   ``u_sincos``          48     0.2497     0.1198     -0.1299
   ``u_drain``           76     0.1215     0.0770     -0.0445
   ``u_nco``             748    0.0784     0.0523     -0.0261
   ``u_parameter_gate``  0      --         0.0018     +0.0018
   ====================  =====  =========  =========  =======

Table 9 gives the top's own share by unit. The channel groups are summed
over the four, and the reset synchronizers over the two. In both tables
the flip-flops are release 1.4's.

.. table:: Table 9. tacna_cie own share by unit (mW)

   ==============================  =====  =========  =========  =======
   Unit                            Flops  1.3.1      1.4        Change
   ==============================  =====  =========  =========  =======
   clock tree                      0      9.0122     6.5257     -2.4865
   ``u_readout``                   621    2.8062     2.7841     -0.0221
   ``u_registers``                 518    2.5888     2.1448     -0.4440
   ``u_channels_0`` to ``_3``      3,428  2.6089     2.0043     -0.6046
   ``u_ingress``                   255    1.2168     0.6620     -0.5548
   no hierarchy                    0      1.1929     1.1309     -0.0620
   spare cells                     88     0.4461     0.4446     -0.0015
   ``u_navbits``                   64     0.3585     0.3566     -0.0019
   ``u_sequencer``                 46     0.2258     0.2254     -0.0004
   ``u_regport_core``              35     0.1748     0.0186     -0.1562
   ``u_regport_reg``               87     0.1464     0.1464     0.0000
   reset synchronizers             4      0.0138     0.0138     0.0000
   ==============================  =====  =========  =========  =======

Table 10 gives both levels by cell class against the power record of
release 1.3.1 (tables 4 and 6). The top's macro row holds the four
partitions and the nav-bit SRAM.

.. table:: Table 10. Power by cell class (mW)

   ====================  ==========  ==========  ===========  ==========
   Class                 Partition   Partition   Top 1.3.1    Top 1.4
                         1.3.1       1.4
   ====================  ==========  ==========  ===========  ==========
   macro                 8.5798      8.5802      61.1596      53.3965
   flip-flop             3.5291      2.3219      10.3436      8.5262
   clock gate            0.0305      0.0664      0.1759       0.2062
   clock-tree buffer     2.4092      1.6536      9.0122       6.5257
   hold/delay cell       0.0404      0.0283      0.0044       0.0135
   other logic           0.6864      0.6843      1.1974       1.1278
   antenna/fill/tap/tie  0.0001      0.0001      0.0000       0.0000
   ====================  ==========  ==========  ===========  ==========

The partition holds 30 clock gates (17 in release 1.3.1) and 307 clock
tree cells (309), the top 114 gates (100) and 1,611 clock tree cells
(2,325). In the partition 320 of 1,650 flip-flops are free-running and
draw 1.574 mW, against 694 of 1,648 at 3.440 mW in release 1.3.1. At the
top 1,804 of 5,146 are free-running at 8.232 mW, against 2,225 of 5,145
at 10.302 mW. ``u_readout/rd_data`` (64 flip-flops, 0.333 mW) and
``u_sequencer/cfg_addr`` (16, 0.082 mW) are free-running again. The
specification sets the measured savings against its estimates
(Tacna-CIE specification, section 8.4).

8. ECO dry runs
===============

Both dry runs ran on a working build whose final DEFs equal
release_1.4_trial2's by MD5 (partition
``a25296552257155ed4ce09366dafd9f9``).

``make eco-dry-spare-buffer`` ended with exit 0::

    SIGNOFF PASS eco_dry_spare_buffer: 30 passed

Its ``make check-base-layers`` passed: 17 base layers compared, 0 XOR
shapes and 17 allowed layers not compared, in 23.8 s on 4 threads.

``make eco-dry-revision`` ended with exit 0 (44 min 15 s for both dry
runs together). It signed off the partition in its copy and then the
edited top::

    SIGNOFF PASS cie_partition: 29 passed
    SIGNOFF PASS eco_dry_revision: 31 passed

Its own checks passed: the revision check on the edited top read 010401
(``check-revision-value``), the release top failed it on its value alone
(010400, ``check-revision-base-fails``), and the base-layer XOR of the
merged top compared 17 base layers with 0 XOR shapes and 21 allowed layers
not compared, in 139.8 s on 4 threads.

9. Release verdicts
===================

Both commands ran in the release run's folder after ``make signoff``.
The excerpts are ``runs/signoff_cie_partition.txt`` and
``runs/signoff_tacna_cie.txt``, written by ``scripts/signoff_excerpt.py``
from the logs.

::

    signoff run signoff/cie_partition.toml --release     (5 min 52 s)
    SIGNOFF PASS cie_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/tacna_cie.toml --release         (11 min 20 s)
    SIGNOFF PASS tacna_cie: 31 passed; not applicable: frozen, rebuilt, faults

The goals check passed at both levels (5 of 5 items in the partition, 6
of 6 at the top), power_mw included, and the top's levels check passed on
the partition's run.

10. Not run
===========

The kit's density and extra DRC rules and the metal fill were not run,
as for release 1.3.

(1) The figures of table 4 are those of the runs with ``--record``,
which count the extra core reset bench. At the release the top caught 28
of 30 mutants (93.3%, bar 85%) and 20 of 20 in control logic. The two
survivors are ``u_core_reset.first_stage`` never reset, which only the
extra bench catches, and ``u_partition_1.u_accumulator.write_enable``
never reset: a strip write that a random start of that register makes at
reset lands in a strip that CLEAR then writes with zeros in full, so no
port shows it.
