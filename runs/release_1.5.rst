==============================================================================
Release 1.5 run
==============================================================================

.. make signoff from a clean checkout, then signoff run --release

1. Run
======

The release run, release_1.5, cloned commit ``3056813`` into a fresh
folder whose ``build/`` was a link to an empty folder, ran ``make
signoff`` there end to end at the committed thread counts, and then ran
``signoff run --release`` on ``cie_partition`` and on ``tacna_cie``, in
that order. ``make signoff`` ended with exit 0 in 1 h 0 min 58 s. Section 9
gives the verdicts.

The release run's final DEFs equal those of grade_trial_4,
release_1.5_trial0 and release_1.5_trial1 by MD5 (partition
``d5062c54fcfd67711e21304c342a4806``, top
``885b9de6f357c30f0e931f0f18312cfd``): the layout is deterministic at the
pinned thread counts, and the commits between them change no input of the
layout. Paths below are relative to the run's build folder.

2. Trials
=========

Table 1 gives the runs at 7.69 ns that led to the release run, with what
each found and the fix that followed. The records of grade_trial_1 and of
grade_trial_2 to grade_trial_4 give them in full.

.. table:: Table 1. Trials of release 1.5

   ==================  =======  ===========================================  ==========================================
   Run                 Commit   Found                                        Fix
   ==================  =======  ===========================================  ==========================================
   grade_trial_1       5eb4f8e  release 1.4's RTL and flow at 7.69 ns:       strip lead judged by corner at flat timing
                                every path class positive (strip read        (``8d8c22c``)
                                +0.316 ns, top +0.491 ns, flat +0.255 ns);
                                flat strip lead 0.066 ns at the fast corner
                                against one 0.1 to 0.2 ns window
   grade_trial_2       9e4a39e  whole ``make signoff``: partition passed;    release 1.4's partition core fixed in the
                                top failed its die goal (8.6243 mm2), a      floorplan (``ce65d59``)
                                slew of 1.031 ns and the spare reach
                                (257.83 um), since the partition's outline
                                followed the larger netlist
   grade_trial_3       ce65d59  partition on release 1.4's outline: slew     repair after the gates move; strip clock
                                1.147 ns at a moved gate's enable, fanout 9  buffer on a net with room (``93d7b06``)
                                on a clock net with two strip buffers
   grade_trial_4       93d7b06  both levels' timing, spares and flat timing  none
                                passed
   release_1.5_trial0  df7e028  whole ``make signoff``, exit 2: both sign-   the gate proof's base takes the current
                                offs and every other step passed; the gate   REVISION (``5c7bd9d``)
                                proof's open run at the top ended without
                                an answer, one point differing at
                                ``held_read_data[8]``, since its base still
                                read REVISION 0x0001_0400
   release_1.5_trial1  5c7bd9d  whole ``make signoff``, exit 0 in 59 min 15  the core reset bench cuts a NAV write in
                                s; ``--release`` SIGNOFF PASS at both        LOAD with ``rst_reg_n`` (``e4e7b8b``)
                                levels; control mutant 99 (held write data
                                loaded at every ``clk_reg`` edge) survived
                                at the top, as in release_1.5_trial0
   ==================  =======  ===========================================  ==========================================

3. Steps of make signoff
========================

Table 2 gives the steps of ``make signoff`` in the release run, read from
its log. Every step passed, and every test of an own check failed on its
planted fault as it must.

.. table:: Table 2. Steps of make signoff in release_1.5

   =================================================  ==========================================
   Step                                               Result
   =================================================  ==========================================
   equivalence with the frozen RTL 447c9b1,           EQUIVALENT, registers paired; planted
   REVISION set to 010500, and its test               grant order found in its cone
   planted revision bits in the bench                 both caught
   partition layout and sign-off (``--record``)       SIGNOFF PASS, 29 passed
   partition views, clock tree check and its test     PASS
   top layout, views, hand-off folder                 done
   top sign-off (``--record``)                        SIGNOFF PASS, 30 passed
   crossing and long-path reports                     written
   revision check, synthesized and final, and test    PASS, 27 and 55 checks, REVISION 010500;
                                                      test cases as expected (010501)
   spare report of both levels and its test           PASS (section 6.2)
   floorplan check of the top and its test            PASS
   flat timing, channels, IR split, and their test    PASS (section 5); test 16 passed
   four-state check, RTL, netlist and final           PASS at both levels
   scan shift                                         PASS at both levels (section 6.1)
   flat gate simulation and its test                  11 runs PASS; planted swap caught
   read-back bounds derived, and their test           PASS, +0.032 / -0.052 ns inside +0.055 /
                                                      -0.060 ns; 12 faults caught
   hand-off read back and its test                    PASS
   stricter antenna check and its test                PASS, 0 nets over the limit; planted
                                                      layout without its 622 diodes caught
   diodes of the physical netlists and their test     PASS at both levels
   workload checksum and its test                     PASS, 4 files; 8 passed
   gate proof and its tests                           PASS at both levels (23 and 1 listed
                                                      groups, every run decided); planted
                                                      input register and planted undecided
                                                      run caught
   ECO stage's tests, base-layer XOR's test           PASS
   =================================================  ==========================================

4. Levels
=========

Table 3 gives setup and hold at both levels by mode and corner, from
sign-off's reports (``build/signoff/LEVEL/report.json``), against release
1.4's release run at 8.51 ns.

.. table:: Table 3. Setup and hold slack by mode and corner (ns)

   ============================  =============  =============  ============  ============
   Figure                        Partition      Partition      Top 1.4       Top 1.5
                                 1.4            1.5
   ============================  =============  =============  ============  ============
   period of clk_core, func      8.51           7.69           8.51          7.69
   setup, func, slow             +1.089         +0.216         +0.811        +0.460
   setup, func, typical          +2.956         +2.404         +2.090        +1.481
   setup, func, fast             +3.327         +2.816         +2.800        +2.060
   setup, shift, slow            +18.284        +18.239        +16.811       +16.486
   setup, shift, typical         +18.878        +18.849        +17.943       +17.747
   setup, shift, fast            +19.211        +19.189        +18.578       +18.482
   hold, func, slow              +0.326         +0.280         +0.321        +0.242
   hold, func, typical           +0.178         +0.154         +0.186        +0.136
   hold, func, fast              +0.088         +0.088         +0.100        +0.069
   hold, shift, slow             +0.326         +0.280         +0.321        +0.242
   hold, shift, typical          +0.178         +0.154         +0.186        +0.136
   hold, shift, fast             +0.088         +0.088         +0.100        +0.069
   ============================  =============  =============  ============  ============

Table 4 gives the other figures of the same reports. Power is at the
typical corner on the workload case, and the top's figures hold its four
partitions.

.. table:: Table 4. Sign-off figures

   ============================  =============  =============  ============  ============
   Figure                        Partition      Partition      Top 1.4       Top 1.5
                                 1.4            1.5
   ============================  =============  =============  ============  ============
   power (mW)                    13.3348        14.5636        69.7961       76.9903
   clock group (mW)              1.7201         1.8698         6.7319        8.0094
   sequential group (mW)         2.3219         2.5592         8.5262        9.4457
   combinational group (mW)      0.7126         0.7587         1.1414        1.2175
   macro group (mW)              8.5802         9.3759         53.3965       58.3177
   ``workload_ns``               108,798.104    99,621.636     108,798.104   99,621.636
   ``workload_energy_nj``        1,450.80       1,450.85       7,593.68      7,669.90
   wire length (um)              685,076        692,973        3,207,893     3,198,731
   vias                          80,600         80,461         233,420       232,239
   static IR drop                0.020%         0.022%         0.034%        0.053%
   synthesized cells             8,795          8,910          20,155        20,254
   placed cells                  12,250         12,319         28,484        28,623
   registers                     1,614          1,614          5,058         5,058
   timed endpoints               7,146          7,146          24,094        24,094
   cell area (um2)               209,351        208,344        562,811       566,354
   clock skew, own (ns)          0.205          0.184          0.348         0.240
   clock latency, slow (ns)      1.322          1.458          2.578         2.506
   mutants caught (1)            100%           100%           96.7%         100%
   control mutants caught        75%            75%            100%          100%
   lines covered                 100%           100%           99.80%        99.80%
   branches covered              100%           100%           99.83%        99.83%
   DRC, router violations        0, 0           0, 0           0, 0          0, 0
   ============================  =============  =============  ============  ============

The top's own share is 76.9903 less four partitions at 14.5636 mW,
18.736 mW, against 16.457 mW in release 1.4, and 1,866.5 nJ against
1,790.5 nJ. The energy goals of 1,523.3 and 7,973.4 nJ (Tacna-CIE
specification, section 8.7) hold with 72.5 and 303.5 nJ to spare. The
partition's energy equals release 1.4's within 0.05 nJ; the top's own
energy rose by 76 nJ, more than the about 51 nJ that the specification
estimates for the register traffic's extra edges, and no run separated
the causes.

5. Flat figures
===============

Table 5 gives ``make flat-timing`` on both levels' netlists and
parasitics (``build/tacna_cie/flat/flat_timing.txt``). Every check passed.

.. table:: Table 5. Flat timing of release 1.5

   ==============================  ==========  ==========  ==========  ===========  ===========  ==========
   Figure                          func,       func,       func,       shift,       shift,       Limit
                                   slow        typical     fast        slow         fast
   ==============================  ==========  ==========  ==========  ===========  ===========  ==========
   setup slack                     +0.214 ns   +1.421 ns   +2.039 ns   +16.450 ns   +18.508 ns   0
   hold slack                      +0.197 ns   +0.121 ns   +0.069 ns   +0.197 ns    +0.069 ns    0
   clk_core insertion              3.033 ns    1.875 ns    1.224 ns    3.033 ns     1.224 ns     5.1 ns
   insertion at a partition pin    1.465 ns    0.908 ns    0.605 ns    1.465 ns     0.605 ns     2.0 ns
   skew over 11,690 clock pins     0.513 ns    0.320 ns    0.219 ns    0.513 ns     0.219 ns     0.7 ns
   strip lead (all 16 strips)      0.159 to    0.098 to    0.063 to    0.159 to     0.063 to     0.1 to 0.2
                                   0.168 ns    0.105 ns    0.069 ns    0.168 ns     0.069 ns     ns slow,
                                                                                                 0 to 0.2
                                                                                                 ns else
   buffers on ``A_DOUT`` nets      0           0           0           0            0            0
   ==============================  ==========  ==========  ==========  ===========  ===========  ==========

The latest pin is ``u_partition_2/u_slot/port_sample[31]`` in every
case, and the earliest a strip's clock pin. The flat worst setup path is
the NCO drift add inside a partition, as in the partition alone, so the
partition boundary, timed flat with both levels' trees, is not the
binding path.

``make flat-channels`` found the three channels at 40.00 um, and ``make
flat-ir`` gave the drops of table 6.

.. table:: Table 6. Static IR drop by level

   =============  ====  ==============  ==========================================
   Level          Rail  Drop (limit)    Worst instance
   =============  ====  ==============  ==========================================
   tacna_cie      VDD   0.052% (1.0%)   ``clkbuf_6_26__f_clk_core``, 0.629 mV
   tacna_cie      VSS   0.053% (1.0%)   ``clkbuf_0_clk_core``, 0.640 mV
   cie_partition  VDD   0.021% (2.0%)   ``clkbuf_leaf_11_clk_core``, 0.253 mV
   cie_partition  VSS   0.022% (2.0%)   ``clkbuf_leaf_11_clk_core``, 0.260 mV
   sum            VDD   0.073% (3.0%)   --
   sum            VSS   0.075% (3.0%)   --
   =============  ====  ==============  ==========================================

6. Own checks
=============

6.1 Scan chains
---------------

The chain trace of ``make scan-shift`` found 5,058 scan flip-flops at the
top and 1,614 in the partition, none off a chain and none without scan,
with 88 and 36 unused spare flip-flops passed over. Every chain shifted
without a mismatch or an unknown bit. Chains 0 to 6 hold 1,428 flip-flops,
chain 7 holds 1,429 and chain 8 holds 89, and each partition chain 807,
the lengths of release 1.4. Each top chain ends at ``parameter_write``
(even) or ``u_slot/stepping_count[0]`` (odd) of its partition.

6.2 Spares, revision and four-state
-----------------------------------

The spare report passed with the farthest row site 224.05 um from a
cluster centre in the partition and 245.18 um at the top, against a limit
of 250 um. The revision check passed with 27 checks on the synthesized
top and 55 on the final top, REVISION 010500. ``make xcheck`` and ``make
xcheck-final`` passed at both levels on the RTL, the synthesized netlist
and the final netlist, and the flat gate simulation passed 11 of 11 runs.

6.3 Read-back bounds
--------------------

``make derive-read-bounds`` measured the three terms at 4,272 port checks
of the twelve cases on the release views, each adding up within
0.001 ns, and derived bounds of +0.032 and -0.052 ns, inside the committed
+0.055 and -0.060 ns; ``make test-derive-read-bounds`` caught its 12
faults, and ``make read-handoff`` passed with the committed bounds.

6.4 Path classes
----------------

Table 7 gives the worst setup slack of each path class at the slow corner
in mode ``func`` from the sign-off reports' timing tables
(``signoff/LEVEL/timing/func/slow_1p08V_125C/sta.tsv``).

.. table:: Table 7. Path classes (ns)

   ==========================================  ===========  ===========  ===========
   Class                                       1.4, 8.51    trial 1,     1.5, 7.69
                                                            7.69
   ==========================================  ===========  ===========  ===========
   strip read, A_DOUT to its capture flops     +1.127       +0.316       +0.312
   partition worst, NCO drift add              +1.089       +0.258       +0.216
   ``rd_ready`` into the readout               +0.811       +0.491       +0.460
   parameter load to ``cfg_data``              +0.923       +0.516       +0.533
   refill grant round trip                     +1.408       +0.676       +1.000
   refill offers to the nav-bit SRAM address   +1.758       +0.726       +0.870
   landing word to a group                     +1.452       +1.804       +1.950
   held write fields into clk_core             +1.693       +1.107       +1.455
   read-back into ``held_read_data``           +1.764       +1.352       +1.234
   held read data into clk_reg                 +6.439       +5.988       +6.140
   clock-gate enables, top                     +2.126       +1.404       +1.742
   clock-gate enables, partition               +2.908       +2.444       +2.532
   ==========================================  ===========  ===========  ===========

7. Workload
===========

``make check-workload`` found the four stimulus files of the workload
case equal to release 1.4's by checksum. Both levels report
``workload_ns`` as 99,621.636 ns, inside the goal of 99,621.63 to
99,621.64 ns.

8. ECO dry runs
===============

Both dry runs ran on the build of release_1.5_trial0, whose final DEFs
equal the release run's by MD5 (section 1), once its ``make signoff``
had ended, with four threads for layout and sign-off.

``make eco-dry-spare-buffer`` ended with exit 0 in 11 min 56 s::

    SIGNOFF PASS eco_dry_spare_buffer: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``make check-base-layers`` passed: 17 base layers compared, 0 XOR
shapes and 17 allowed layers not compared, in 21.8 s on 4 threads.

``make eco-dry-revision`` ended with exit 0 in 29 min 5 s. It signed off
the partition in its copy and then the edited top::

    SIGNOFF PASS cie_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS eco_dry_revision: 31 passed; not applicable: rebuilt, faults, record

Its own checks passed: the revision check on the edited top read 010501
(``check-revision-value``), the release top failed it on its value alone
(``ties give 010500, REVISION is 010501``, ``check-revision-base-fails``),
and the base-layer XOR of the merged top compared 17 base layers with 0
XOR shapes and 21 allowed layers not compared, in 140.3 s on 4 threads.

9. Release verdicts
===================

Both commands ran in the release run's folder after ``make signoff``.
The excerpts are ``runs/signoff_cie_partition.txt`` and
``runs/signoff_tacna_cie.txt``, written by ``scripts/signoff_excerpt.py``
from the logs.

::

    signoff run signoff/cie_partition.toml --release -j 8     (4 min 4 s)
    SIGNOFF PASS cie_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/tacna_cie.toml --release -j 8         (9 min 21 s)
    SIGNOFF PASS tacna_cie: 31 passed; not applicable: frozen, rebuilt, faults

The goals check passed at both levels (6 of 6 items in the partition, 7
of 7 at the top): period, workload energy, workload length and die, and
at the top the latency and epoch goals. The top's levels check passed on
the partition's run. release_1.5_trial1 gave the same two verdicts on
its own build.

10. Not run
===========

The kit's density and extra DRC rules and the metal fill were not run,
as for release 1.4.

(1) The figures of table 4 are those of the runs with ``--record``,
which count the extra core reset bench. At the release the top caught
28 of 30 mutants (93.3%, bar 85%) and 19 of 20 in control logic (95%,
bar 70%). The three survivors are ``u_core_reset.first_stage`` never
reset, ``u_partition_1.u_accumulator.write_enable`` never reset (a strip
write at reset that CLEAR then overwrites, so no port shows it) and
control mutant 99, ``held_write_data`` loaded at every ``clk_reg`` edge;
the extra core reset bench catches all three outside a release
(Tacna-CIE verification, section 8.2). The partition caught 30 of 30 and
15 of 20 (75%, bar 70%), as in release 1.4.
