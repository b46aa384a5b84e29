==============================================================================
Release 1.0 run
==============================================================================

.. make signoff from a clean checkout, then signoff run --release

1. Run
======

Commit ``48cb6ff`` was cloned into a fresh folder whose ``build/`` was a
link to an empty folder. ``make signoff`` ran there end to end, at the
committed thread counts (4 for layout, 8 for sign-off, 3 for the own
checks), and took 55 min 52 s with a peak of 5.8 GB. Table 1 gives the
stages, as minutes from the start by the time stamps of their outputs.

.. table:: Table 1. Stages of make signoff

   =================================================  ===========  ==========
   Stage                                              Ends at      Result
   =================================================  ===========  ==========
   kit copy, partition synthesis and layout to GDS    1 min        done
   partition sign-off (``--record``)                  19 min       PASS, 29
   partition views                                    20 min       done
   top synthesis, layout to GDS                       25 min       done
   top views                                          30 min       done
   top sign-off (``--record``)                        53 min       PASS, 30
   flat timing, channels, IR split and their tests    54 min       PASS
   four-state reset check, scan shift                 54 min       PASS
   hand-off read back and its test                    56 min       FAIL, 1
   =================================================  ===========  ==========

The global route ended without overflow at both levels, and the top's
final DEF is the same file as that of back_top_27, made from the same
scripts in another checkout. ``signoff run --release`` then ran on
``cie_partition`` (6 min) and on ``tacna_cie`` (18 min), in that
order. Both used the figures that ``--record`` had written to
``runs/signoff.csv`` in the same run.

::

    SIGNOFF PASS cie_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tacna_cie: 31 passed; not applicable: frozen, rebuilt, faults

The flat gate simulation was added at commit ``ec364cb``, after the run
had started. Its script was run on the release build's final netlists
(11 of 11 runs pass in 74 s, and its planted fault is caught), and so were
the parts of the hand-off read back that ``make signoff`` had not reached.

2. Results
==========

Table 2 gives the main figures. Both levels' figures equal those of
back_partition_15 and back_top_27.

.. table:: Table 2. Release 1.0 figures

   ====================================  =====================  =====================
   Figure                                cie_partition          tacna_cie
   ====================================  =====================  =====================
   Setup, slow corner, func              +1.135 ns              +0.885 ns
   Hold, fast corner                     +0.033 ns              +0.075 ns
   Static IR drop                        0.019%                 0.053%
   Power, typical corner, workload       14.59 mW               77.0 mW
   Placed cells                          11,809                 26,914
   Die                                   1,400.64 x 1,077.30    2,108.64 x 4,437.72
                                         um                     um
   Latency, epoch (bench)                13, 1,020 cycles       13, 1,020 cycles
   Coverage, lines and branches          100%, 100%             99.8%, 99.8%
   Mutants, all and control              30/30, 15/20           30/30, 20/20
   DRC, LVS, router violations           0, clean, 0            0, clean, 0
   ====================================  =====================  =====================

Flat timing of both levels' netlists on parasitics of each corner: setup
+0.988 ns (slow), hold +0.033 ns (fast), insertion 3.035 ns (1.624 ns to a
partition pin), skew 0.455 ns slow and 0.189 ns fast, all 16 strips 0.163
to 0.168 ns ahead of their capture flops, channels 40 um, drop 0.072% of
VDD over both levels.

3. Failed or unchecked
======================

The hand-off read back failed at the slow corner: the top's Liberty view
gives ``corr_valid`` a hold slack 0.061 ns below the netlist's, against a
tolerance of 0.05 ns (record of the hand-off read). The item stands in
``signoff/pending``. ``make signoff`` therefore ended with exit 2, although
every other step passed.

Sign-off's notes name what it left out: the kit's extra DRC rules (over
10,000 cells at a release) and the density rules, which need fill; glitch
power; 68 of 6,139 compare points of the partition's RTL check, which rest
on 20,000 random cycles and not on a proof; the scan outputs, compared only
with the scan enable low; and the partition's bench, which runs through
the top's testbench. The stricter antenna check across the partition's
edge was not run.

4. Repository checks
====================

A search of every tracked file outside ``tools/`` found no name of the
synthesis, layout, simulation or equivalence program. The duplicate finder
over ``rtl/``, ``flow/``, ``scripts/`` and ``tb/`` found 51, 2, 7 and 1
pairs of places. They are port lists and port connections of the frozen
RTL and of the per-level testbenches, argument handling of the runners,
and two settings files of the same shape with different values. None is
the same logic in two files that one shared file could serve, so nothing
was folded. The scripts of this release that were checked for references
are all reached from the Makefile, by name or by level. The sections of the
documents that the release changed were read again after the change. The
other documents were not read in full for this release.
