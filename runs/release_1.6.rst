==============================================================================
Release 1.6 run
==============================================================================

.. make signoff from a clean checkout, then signoff run --release

1. Run
======

The release run, release_1.6, cloned commit ``59be9be`` into a fresh
folder whose ``build/`` was a link to an empty folder, ran ``make
signoff`` there end to end at the committed thread counts, and then ran
``signoff run --release`` on ``cie_partition`` and on ``tacna_cie``, in
that order. ``make signoff`` ended with exit 0 in 1 h 54 min 22 s. It
ran beside the ECO dry runs of section 8, which made it slower than
release 1.5's 1 h 0 min 58 s. Section 9 gives the verdicts.

Release 1.6 changes two units of the top and REVISION (Tacna-CIE
specification, section 12.7). The partition's RTL is unchanged, and the
run's final partition DEF equals release 1.5's by MD5
(``d5062c54fcfd67711e21304c342a4806``). The top's final DEF
(``672b293e1b9576915dba4e8ed88ad41f``) equals that of the trial
release_1.6_trial1. Paths below are relative to the run's build folder.

2. Trials
=========

Table 1 gives the run that led to the release run.

.. table:: Table 1. Trials of release 1.6

   ==================  =======  ===========================================  ==========================================
   Run                 Commit   Found                                        Fix
   ==================  =======  ===========================================  ==========================================
   release_1.6_trial1  9a7cb55  whole ``make signoff`` on the RTL freeze     none; the core reset bench's two trials
                                2ee25a6, exit 0 in 1 h 44 min 30 s, both     (``e99d14c``) and the pending rows
                                sign-offs SIGNOFF PASS (29 and 30 checks),   (``59be9be``) came after it
                                every own check passed; the core reset
                                bench of release 1.5 still ran as the
                                extra bench
   ==================  =======  ===========================================  ==========================================

release_1.6_trial1 ran beside other work on the machine, which made it
slower than the release run. Its partition sign-off, top sign-off and
own checks gave the figures of sections 4 to 7 to the last digit.

3. Steps of make signoff
========================

Table 2 gives the steps of ``make signoff`` in the release run, read from
its log. Every step passed, and every test of an own check failed on its
planted fault as it must.

.. table:: Table 2. Steps of make signoff in release_1.6

   =================================================  ==========================================
   Step                                               Result
   =================================================  ==========================================
   equivalence with the frozen RTL 2ee25a6,           EQUIVALENT, registers paired; planted
   REVISION 010600, and its test                      grant order found in its cone
   planted revision bits in the bench                 both caught
   partition layout and sign-off (``--record``)       SIGNOFF PASS, 29 passed
   partition views, clock tree check and its test     PASS
   top layout, views, hand-off folder                 done
   top sign-off (``--record``)                        SIGNOFF PASS, 30 passed
   crossing and long-path reports                     written
   revision check, synthesized and final, and test    PASS, 27 and 55 checks, REVISION 010600
   spare report of both levels and its test           PASS (section 6.2)
   floorplan check of the top and its test            PASS
   flat timing, channels, IR split, and their test    PASS (section 5)
   four-state check, RTL, netlist and final           PASS at both levels
   scan shift                                         PASS at both levels (section 6.1)
   flat gate simulation and its test                  11 runs PASS; planted swap caught
   read-back bounds derived, and their test           PASS, +0.037 / -0.056 ns inside +0.055 /
                                                      -0.060 ns; planted faults caught
   hand-off read back and its test                    PASS
   stricter antenna check and its test                PASS, 0 nets over the limit; planted
                                                      layout without its 620 diodes caught
   diodes of the physical netlists and their test     PASS at both levels
   workload checksum and its test                     PASS, 4 files
   gate proof and its tests                           PASS at both levels, every run decided,
                                                      its base taking the freeze's change of
                                                      ``cie_regport_reg`` and ``cie_sequencer``;
                                                      planted input register and planted
                                                      undecided run caught
   ECO stage's tests, base-layer XOR's test           PASS
   =================================================  ==========================================

4. Levels
=========

Table 3 gives setup and hold at both levels by mode and corner, from
sign-off's reports (``build/signoff/LEVEL/report.json``), against release
1.5's release run. The partition's figures equal release 1.5's.

.. table:: Table 3. Setup and hold slack by mode and corner (ns)

   ============================  =============  ============  ============
   Figure                        Partition      Top 1.5       Top 1.6
                                 1.5 and 1.6
   ============================  =============  ============  ============
   setup, func, slow             +0.216         +0.460        +0.445
   setup, func, typical          +2.404         +1.481        +1.518
   setup, func, fast             +2.816         +2.060        +2.107
   setup, shift, slow            +18.239        +16.486       +15.738
   setup, shift, typical         +18.849        +17.747       +17.364
   setup, shift, fast            +19.189        +18.482       +18.270
   hold, func, slow              +0.280         +0.242        +0.296
   hold, func, typical           +0.154         +0.136        +0.158
   hold, func, fast              +0.088         +0.069        +0.079
   hold, shift, slow             +0.280         +0.242        +0.296
   hold, shift, typical          +0.154         +0.136        +0.158
   hold, shift, fast             +0.088         +0.069        +0.079
   ============================  =============  ============  ============

Table 4 gives the other figures of the same reports. Power is at the
typical corner on the workload case, and the top's figures hold its four
partitions.

.. table:: Table 4. Sign-off figures

   ============================  =============  ============  ============
   Figure                        Partition      Top 1.5       Top 1.6
                                 1.5 and 1.6
   ============================  =============  ============  ============
   power (mW)                    14.5636        76.9903       77.1569
   clock group (mW)              1.8698         8.0094        8.1594
   sequential group (mW)         2.5592         9.4457        9.4517
   combinational group (mW)      0.7587         1.2175        1.2280
   macro group (mW)              9.3759         58.3177       58.3177
   ``workload_ns``               99,621.636     99,621.636    99,621.636
   ``workload_energy_nj``        1,450.85       7,669.90      7,686.50
   wire length (um)              692,973        3,198,731     3,189,318
   vias                          80,461         232,239       233,630
   static IR drop                0.022%         0.053%        0.037%
   synthesized cells             8,910          20,254        20,222
   placed cells                  12,319         28,623        28,882
   registers                     1,614          5,058         5,058
   timed endpoints               7,146          24,094        24,094
   cell area (um2)               208,344        566,354       568,172
   clock skew, own (ns)          0.184          0.240         0.322
   clock latency, slow (ns)      1.458          2.506         2.477
   mutants caught (1)            100%           100%          100%
   control mutants caught        75%            100%          100%
   lines covered                 100%           99.80%        99.80%
   branches covered              100%           99.83%        99.83%
   DRC, router violations        0, 0           0, 0          0, 0
   ============================  =============  ============  ============

The top's own share is 77.1569 mW less four partitions at 14.5636 mW,
18.902 mW and 1,883.1 nJ, against 18.736 mW and 1,866.5 nJ in release 1.5.
Of the 16.6 nJ, 14.9 come from the clock group (0.150 mW more), whose
tree was built again on the new netlist. The energy goals of 1,523.3 and
7,973.4 nJ hold with 72.5 and 286.9 nJ to spare.

The top's worst setup path is ``rd_ready`` into ``u_readout/rd_data``
(+0.445 ns). In the sign-off timing table at the slow corner
(``signoff/tacna_cie/timing/func/slow_1p08V_125C/sta.tsv``) the held write
fields reach ``clk_core`` with +1.734 ns and the read-back
(``u_regport_core/held_read_data``) with +1.396 ns under their 7.69 ns
bound, against +1.455 and +1.234 ns in release 1.5. The held fields'
own inputs, which now take the ``clk_reg`` side's synchronized reset in
their load term, keep +10.840 ns, and the abort mark +1.072 ns.

5. Flat figures
===============

Table 5 gives ``make flat-timing`` on both levels' netlists and
parasitics (``build/tacna_cie/flat/flat_timing.txt``). Every check passed.

.. table:: Table 5. Flat timing of release 1.6

   ==============================  ==========  ==========  ==========  ===========  ===========  ==========
   Figure                          func,       func,       func,       shift,       shift,       Limit
                                   slow        typical     fast        slow         fast
   ==============================  ==========  ==========  ==========  ===========  ===========  ==========
   setup slack                     +0.214 ns   +1.452 ns   +2.068 ns   +15.701 ns   +18.301 ns   0
   hold slack                      +0.275 ns   +0.150 ns   +0.080 ns   +0.275 ns    +0.080 ns    0
   clk_core insertion              3.022 ns    1.869 ns    1.220 ns    3.022 ns     1.220 ns     5.1 ns
   insertion at a partition pin    1.454 ns    0.902 ns    0.600 ns    1.454 ns     0.600 ns     2.0 ns
   skew over 11,690 clock pins     0.588 ns    0.362 ns    0.243 ns    0.588 ns     0.243 ns     0.7 ns
   strip lead (all 16 strips)      0.159 to    0.098 to    0.063 to    0.159 to     0.063 to     0.1 to 0.2
                                   0.168 ns    0.105 ns    0.069 ns    0.168 ns     0.069 ns     ns slow,
                                                                                                 0 to 0.2
                                                                                                 ns else
   buffers on ``A_DOUT`` nets      0           0           0           0            0            0
   ==============================  ==========  ==========  ==========  ===========  ===========  ==========

The latest pin is ``u_partition_2/u_slot/port_sample[31]`` in every case,
as in release 1.5. The earliest is now
``u_channels_0/g_channel[1].next_word[8]`` of the top, where it was a
strip's clock pin, so the skew grew by 0.075 ns at the slow corner and
stays 0.112 ns under its limit. The flat worst setup path is the NCO drift
add inside a partition, as in the partition alone.

``make flat-channels`` found the three channels at 40.00 um, and ``make
flat-ir`` gave the drops of table 6.

.. table:: Table 6. Static IR drop by level

   =============  ====  ==============  ==========================================
   Level          Rail  Drop (limit)    Worst instance
   =============  ====  ==============  ==========================================
   tacna_cie      VDD   0.037% (1.0%)   ``clkbuf_1_1_0_clk_core``, 0.439 mV
   tacna_cie      VSS   0.031% (1.0%)   ``_11067_``, 0.374 mV
   cie_partition  VDD   0.021% (2.0%)   ``clkbuf_leaf_11_clk_core``, 0.253 mV
   cie_partition  VSS   0.022% (2.0%)   ``clkbuf_leaf_11_clk_core``, 0.260 mV
   sum            VDD   0.058% (3.0%)   --
   sum            VSS   0.053% (3.0%)   --
   =============  ====  ==============  ==========================================

6. Own checks
=============

6.1 Scan chains
---------------

The chain trace of ``make scan-shift`` found 5,058 scan flip-flops at the
top and 1,614 in the partition, none off a chain and none without scan,
with 88 and 36 unused spare flip-flops passed over. Every chain shifted
without a mismatch or an unknown bit. Chains 0 to 6 hold 1,428
flip-flops, chain 7 holds 1,429 and chain 8 holds 89, and each partition
chain 807. Chain 8 runs from ``u_regport_reg/held_write_data[1]`` to
``u_regport_reg/reg_ack``.

6.2 Spares, revision and four-state
-----------------------------------

The spare report passed with the farthest row site 224.05 um from a
cluster centre in the partition and 246.85 um at the top, against a limit
of 250 um. The revision check passed with 27 checks on the synthesized
top and 55 on the final top, REVISION 010600. ``make xcheck`` and ``make
xcheck-final`` passed at both levels on the RTL, the synthesized netlist
and the final netlist, and the flat gate simulation passed 11 of 11 runs.

6.3 Read-back bounds
--------------------

``make derive-read-bounds`` measured the three terms at 4,272 port checks
on the release views, each adding up within 0.001 ns, and derived bounds
of +0.037 and -0.056 ns, inside the committed +0.055 and -0.060 ns, and
``make read-handoff`` passed with the committed bounds.

6.4 Core reset trials
---------------------

The sign-off bench ran the core reset bench, with its trials of both RTL
changes, as an extra bench at both levels' runs with ``--record``. The
same trials fail on release 1.5's RTL (Tacna-CIE verification, section
8.10).

7. Workload
===========

``make check-workload`` found the four stimulus files of the workload
case equal to release 1.5's by checksum. Both levels report
``workload_ns`` as 99,621.636 ns, inside the goal of 99,621.63 to
99,621.64 ns, so neither RTL change moved a cycle of the case.

8. ECO dry runs
===============

Both dry runs ran on the build of release_1.6_trial1, whose final DEFs
equal the release run's by MD5 (section 1), once its ``make signoff``
had ended, with ``ECO_SOURCE=59be9be`` so that each copy holds the
release commit's files, and with four threads for layout and sign-off.

``make eco-dry-spare-buffer`` ended with exit 0 in 22 min 5 s. It took
``spare_band_c3_r01_buf_0``, 104.1 um from ``u_sincos/sine[9]``::

    SIGNOFF PASS eco_dry_spare_buffer: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``make check-base-layers`` passed: 17 base layers compared, 0 XOR
shapes and 17 allowed layers not compared, in 32.8 s on 4 threads.

``make eco-dry-revision`` ended with exit 0 in 52 min 54 s. It signed off
the partition in its copy and then the edited top::

    SIGNOFF PASS cie_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eco_dry_revision: 31 passed; not applicable: rebuilt, faults, record

Its own checks passed: the revision check on the edited top read 010601
(``check-revision-value``), the release top failed it on its value alone
(``check-revision-base-fails``), and the base-layer XOR of the merged top
compared 17 base layers with 0 XOR shapes and 21 allowed layers not
compared, in 262.2 s on 4 threads. Both dry runs ran beside the release
run, which made them slower than release 1.5's.

9. Release verdicts
===================

Both commands ran in the release run's folder after ``make signoff``.
The excerpts are ``runs/signoff_cie_partition.txt`` and
``runs/signoff_tacna_cie.txt``, written by ``scripts/signoff_excerpt.py``
from the logs.

::

    signoff run signoff/cie_partition.toml --release -j 8     (8 min 1 s)
    SIGNOFF PASS cie_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/tacna_cie.toml --release -j 8         (19 min 50 s)
    SIGNOFF PASS tacna_cie: 31 passed; not applicable: frozen, rebuilt, faults

The goals check passed at both levels (6 of 6 items in the partition, 7
of 7 at the top): period, workload energy, workload length and die, and
at the top the latency and epoch goals. The top's levels check passed on
the partition's run.

The first run of the top's command failed, and its verdict is not the
release's::

    ERROR drc          0 of 1 items passed, 28 s
            error run: build/tacna_cie/results/ihp-sg13g2/tacna_cie/base/6_final.gds is not a readable layout: Unexpected end-of-file (position=10903552, ...)
    SIGNOFF FAIL tacna_cie (not signed off): 29 passed; failed: drc, lvs; not applicable: frozen, rebuilt, faults

A ``make`` of the layout pictures had been started in the same folder
once the command was running. Its layout stage found the merged GDS
older than the partition's views, which the read-back steps had written
again, and merged the GDS anew from the same final DEF while sign-off
was reading it. Every other check of that run passed with the figures
above. The merge had ended when the command was run again, with nothing
else running in the folder, and that run gave the verdict above. The new
GDS has the size of the hand-off copy that ``make signoff`` wrote
(68,860,434 bytes) and differs from it in 2,136 bytes, those of the
records' time stamps. The layout pictures are therefore made only after
the release commands have ended.

10. Not run
===========

The kit's density and extra DRC rules and the metal fill were not run,
as for release 1.5.

(1) The figures of table 4 are those of the runs with ``--record``,
which count the extra core reset bench. At the release the top caught
28 of 30 mutants (93.3%, bar 85%) and 20 of 20 in control logic. The two
survivors are ``u_core_reset.first_stage`` never reset and
``u_partition_1.u_accumulator.write_enable`` never reset (a strip write at
reset that CLEAR then overwrites, so no port shows it); the extra core
reset bench catches both outside a release (Tacna-CIE verification,
section 8.2). Release 1.6's draw of control mutants holds no mutant of the
held write data's load. The partition caught 30 of 30 and 15 of 20 (75%,
bar 70%), as in release 1.5.
