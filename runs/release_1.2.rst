==============================================================================
Release 1.2 run
==============================================================================

.. make signoff from a clean checkout, then signoff run --release

1. Run
======

Commit ``f9a8c0c`` was cloned into a fresh folder whose ``build/`` was a
link to an empty folder. ``tb/`` equals the locked testbench, and the
locked limits of both levels equal the lock. ``make signoff`` ran there
end to end, at the committed thread counts (4 for layout, 8 for
sign-off, 3 for the own checks), and took 63 min 31 s with a peak of
5.1 GB. It ended with exit 0: every step passed. Table 1 gives the
stages, as minutes from the start by the time stamps of their outputs.

.. table:: Table 1. Stages of make signoff

   =================================================  ===========  ==========================
   Stage                                              Ends at      Result
   =================================================  ===========  ==========================
   equivalence with the frozen RTL and its test       1 min        EQUIVALENT (3 steps); test
                                                                   PASS
   kit copy, partition synthesis and layout to GDS    1 min        done
   partition sign-off (``--record``)                  7 min        PASS, 29
   partition views                                    8 min        done
   top synthesis, layout to GDS                       14 min       done
   top views and hand-off folder                      15 min       done, withdrawn macro
                                                                   absent
   top sign-off (``--record``)                        27 min       PASS, 30
   crossing and long-path reports                     27 min       done
   floorplan check of the top and its test            27 min       PASS, 58 rules
   flat timing, channels, IR split and their tests    28 min       PASS
   four-state reset check, scan shift, flat gate      28 min       PASS
   simulation and its test
   hand-off read back and its test                    33 min       PASS, 12 of 12
   stricter antenna check                             46 min       PASS, none over 200
   its test                                           62 min       PASS, 9 of 9
   =================================================  ===========  ==========================

The global route ended without overflow at both levels, the top's
tightest area at 92% and the partition's at 96%, and the detailed router
reported no violation. The top's layout is that of back_top_52, made from
the same flow files in a scratch checkout: the sign-off figures are the
same to the last digit. ``signoff run --release`` then ran on
``cie_partition`` (3 min) and on ``tacna_cie`` (10 min), in that
order, on the figures that ``--record`` had written to
``runs/signoff.csv`` in the same run:

::

    SIGNOFF PASS cie_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tacna_cie: 31 passed; not applicable: frozen, rebuilt, faults

Nothing stands in ``signoff/pending``.

2. Partition unchanged
======================

The partition's files of this run were compared with those of the release
1.1 run (``cmp`` unless said otherwise):

- the synthesized netlist, the final DEF and netlist, the LEF and the
  slow, typical and fast Liberty views, and the hand-off netlist, LEF,
  Liberty views and both SDC files: the same files;
- the hand-off SPEF of each corner: the same but for the ``*DATE`` line;
- the final GDS, the view GDS and the hand-off GDS: the same layout, cell
  by cell (KLayout's layout compare), with 1,500 bytes of time stamps
  differing.

3. Results
==========

Table 2 gives the main figures.

.. table:: Table 2. Release 1.2 figures

   ====================================  =====================  =====================
   Figure                                cie_partition          tacna_cie
   ====================================  =====================  =====================
   Setup, slow corner, func              +1.135 ns              +0.589 ns
   Hold, fast corner                     +0.033 ns              +0.086 ns
   Static IR drop                        0.019%                 0.056%
   Power, typical corner, workload       14.59 mW               80.8 mW
   Placed cells                          11,809                 29,623
   Synthesized cells                     8,827                  20,683
   Wire                                  0.682 m                3.223 m
   Die                                   1,400.64 x 1,077.30    1,936.32 x 4,437.72
                                         um (1.509 mm2)         um (8.593 mm2)
   Die-area goal                         1.48 to 1.54 mm2       at most 8.6 mm2
   Latency, epoch (bench)                13, 1,020 cycles       13, 1,020 cycles
   Coverage, lines and branches          100%, 100%             99.8%, 99.8%
   Mutants, all and control              30/30, 15/20           30/30, 20/20
   DRC, LVS, router violations           0, clean, 0            0, clean, 0
   ====================================  =====================  =====================

The top's worst setup path runs from the ``rd_ready`` port to the
readout's word count; its budget refers to a register clocked 2.69 ns
after the port.

Equivalence (record of the equivalence with the frozen RTL): the frozen
RTL of a26e81e against its netlist, that netlist against a flat netlist of
the new RTL with 5,057 flip-flops paired, and that against the top's
netlist paired by name, all EQUIVALENT; the planted group-order grant
fails the proof with 16 differing points.

The top's west column is crossed by at most 620 nets at y = 2,000 um
(``make report-crossings``; by kind in Tacna-CIE specification, table
8a). Its four long paths, read in the placed timing
(``make report-long-paths``): read-back +0.200 ns, offers to the SRAM
address +0.597 ns, grant round trip of group 3 +1.163 ns, landing word to
group 3 +0.649 ns.

Flat timing of both levels' netlists on parasitics of each corner: setup
+0.673 ns (slow), hold +0.033 ns (fast), insertion 2.953 ns (1.571 ns to
a partition pin), skew 0.436 ns slow and 0.201 ns fast, all 16 strips
0.163 to 0.168 ns ahead of their capture flops at the slow corner,
channels 40 um, drop 0.074% of VSS over both levels. The floorplan check
of the top passes 58 rules. The scan shift passes through all nine
chains: chains 0 to 7 of 1,427 flops each (621 top flops and a partition
chain of 806) and chain 8 of 89 ``clk_reg`` flops. The four-state reset
check passes at both levels on RTL and netlists, and the flat gate
simulation passes 11 of 11 runs. Each of these checks' tests catches its
planted fault.

The hand-off read back passes all twelve cases, each within 0.039 ns
optimistic and 0.048 ns pessimistic, and both GDS files match their LEF
(157 and 213 pins). Table 3 gives the largest differences.

.. table:: Table 3. Hand-off read back, release 1.2 run

   ==============  ======  ======================================  ======================================
   Level           Corner  Most optimistic                         Most pessimistic
   ==============  ======  ======================================  ======================================
   cie_partition   slow    +0.016 ns, hold at ``cfg_data[25]``     -0.019 ns, setup at ``drain_credit``
   cie_partition   typ     +0.013 ns, hold at ``drain_credit``     -0.016 ns, setup at ``drain_credit``
   cie_partition   fast    +0.009 ns, hold at ``drain_credit``     -0.010 ns, setup at ``drain_credit``
   tacna_cie       slow    +0.020 ns, hold at ``scan_out[5]``      -0.032 ns, setup at ``scan_out[2]``
   tacna_cie       typ     +0.017 ns, hold at ``scan_out[4]``      -0.023 ns, setup at ``scan_out[2]``
   tacna_cie       fast    +0.013 ns, hold at ``scan_out[5]``      -0.016 ns, setup at ``scan_out[2]``
   ==============  ======  ======================================  ======================================

The func and shift modes gave the same extremes, but for the ports of a
few equal figures. The bounds were derived on release 1.1's views and
their terms were not measured again here.

The stricter antenna check found no ratio over 200 on the merged top in
805 s. Its test, which removes all 616 partition pin diodes from a copy of
the whole top, found 35 nets over the limit and 32 over the bar (largest
489.47) in 865 s, and its reader and runner failed on each unreadable
report and run: 9 of 9.

The same run was repeated from a clean checkout of the release commit
7dffaa3, whose design, constraint, layout and sign-off files are those of
f9a8c0c: ``make signoff`` ended with exit 0 in 63 min 18 s, its sign-off
figures lines were the same, the top's and the partition's final DEF and
the top's hand-off netlist were the same files, and ``signoff run
--release`` gave the same two verdicts (SIGNOFF PASS cie_partition, 30
passed; SIGNOFF PASS tacna_cie, 31 passed).

4. Unchecked
============

Sign-off's notes name what it left out: the kit's extra DRC rules (over
10,000 cells at a release) and the density rules, which need fill; glitch
power; the scan outputs, compared only with the scan enable low; and the
partition's bench, which runs through the top's testbench. The top's
hand-off read-back bounds were not derived again (section 3). The
partition's clock tree check (``make check-clock-tree-cie_partition``) is
not a step of ``make signoff``; it ran on this build after the run
and passed: insertion 1.365 ns and skew 0.235 ns at the slow corner,
0.562 and 0.095 ns at the fast corner, all 16 strips inside their range.

5. Repository checks
====================

A search of every tracked file outside ``tools/`` for the names of the
synthesis, layout, simulation and equivalence programs found none. The
duplicate finder over the changes since commit 9fca29f found one pair, in
``tests/antenna/cut_diode.py``, which was folded after the run (commit
e560068); the folded script's whole-top mode was run again on this build
by ``make test-antenna-strict``, which passed 9 of 9 (largest ratio of the
faulty copy 489.47, as in the run). CI (``.ci/run`` with an empty
HOME) passed on a clean clone of f9a8c0c in 3 min 5 s.
