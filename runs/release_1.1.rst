==============================================================================
Release 1.1 run
==============================================================================

.. make signoff from a clean checkout, then signoff run --release

1. Run
======

Commit ``d65c5f3`` was cloned into a fresh folder whose ``build/`` was a
link to an empty folder, with ``tb/`` equal to the locked testbench.
``make signoff`` ran there end to end, at the committed thread counts (4
for layout, 8 for sign-off, 3 for the own checks), and took 52 min 30 s
with a peak of 5.9 GB. Table 1 gives the stages, as minutes from the
start by the time stamps of their outputs.

.. table:: Table 1. Stages of make signoff

   =================================================  ===========  ==========
   Stage                                              Ends at      Result
   =================================================  ===========  ==========
   kit copy, partition synthesis and layout to GDS    1 min        done
   partition sign-off (``--record``)                  11 min       PASS, 29
   partition views                                    11 min       done
   top synthesis, layout to GDS                       16 min       done
   top views                                          19 min       done
   top sign-off (``--record``)                        31 min       OPEN, goals
   floorplan check of the top and its test            32 min       PASS
   flat timing, channels, IR split and their tests    32 min       PASS
   four-state reset check, scan shift, flat gate      34 min       PASS
   simulation and its test
   hand-off read back and its test                    37 min       PASS
   stricter antenna check                             51 min       PASS
   its test                                           52 min       FAIL, 2 of 9
   =================================================  ===========  ==========

The global route ended without overflow at both levels. The top's final
DEF is the same file as that of back_top_38, and the partition's final DEF
the same as in release 1.0, made from the same scripts in other
checkouts. ``signoff run --release`` then ran on ``cie_partition`` (3 min)
and on ``tacna_cie`` (9 min), in that order, on the figures that
``--record`` had written to ``runs/signoff.csv`` in the same run:

::

    SIGNOFF PASS cie_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL tacna_cie (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top's one failing item is the die-area goal (8,859,109 against
8,600,000 um2), which stands in ``signoff/pending``. Without
``--release``, as ``make signoff`` runs it, the listed item leaves the top
open (``SIGNOFF OPEN tacna_cie: 29 passed; open: goals``). With
``--release`` nothing may be open, so the same item fails.

2. Results
==========

Table 2 gives the main figures.

.. table:: Table 2. Release 1.1 figures

   ====================================  =====================  =====================
   Figure                                cie_partition          tacna_cie
   ====================================  =====================  =====================
   Setup, slow corner, func              +1.135 ns              +0.820 ns
   Hold, fast corner                     +0.033 ns              +0.048 ns
   Static IR drop                        0.019%                 0.051%
   Power, typical corner, workload       14.59 mW               79.3 mW
   Placed cells                          11,809                 29,469
   Die                                   1,400.64 x 1,077.30    1,996.32 x 4,437.72
                                         um (1.509 mm2)         um (8.859 mm2)
   Die-area goal                         1.48 to 1.54 mm2       at most 8.6 mm2 (open)
   Latency, epoch (bench)                13, 1,020 cycles       13, 1,020 cycles
   Coverage, lines and branches          100%, 100%             99.8%, 99.8%
   Mutants, all and control              30/30, 15/20           30/30, 20/20
   DRC, LVS, router violations           0, clean, 0            0, clean, 0
   ====================================  =====================  =====================

Flat timing of both levels' netlists on parasitics of each corner: setup
+0.745 ns (slow), hold +0.033 ns (fast), insertion 2.873 ns (1.486 ns to a
partition pin), skew 0.463 ns slow and 0.202 ns fast, all 16 strips 0.163
to 0.168 ns ahead of their capture flops, channels 40 um, drop 0.069% of
VSS over both levels. The floorplan check of the top passes 53 rules,
the scan shift passes through all nine chains, the four-state reset check
passes at both levels on RTL and netlists, and the flat gate simulation
passes 11 of 11 runs. Each of these checks' tests catches its planted
fault.

The hand-off read back passes all twelve cases, each within 0.039 ns
optimistic and 0.048 ns pessimistic, and both GDS files match their LEF.
Table 3 gives the largest differences.

.. table:: Table 3. Hand-off read back, release 1.1 run

   ==============  ======  ======================================  ======================================
   Level           Corner  Most optimistic                         Most pessimistic
   ==============  ======  ======================================  ======================================
   cie_partition   slow    +0.016 ns, hold at ``cfg_data[25]``     -0.019 ns, setup at ``drain_credit``
   cie_partition   typ     +0.013 ns, hold at ``drain_credit``     -0.016 ns, setup at ``drain_credit``
   cie_partition   fast    +0.009 ns, hold at ``drain_credit``     -0.010 ns, setup at ``drain_credit``
   tacna_cie       slow    +0.031 ns, hold at ``scan_in[4]``       -0.042 ns, setup at ``scan_in[4]``
   tacna_cie       typ     +0.023 ns, hold at ``scan_out[7]``      -0.027 ns, setup at ``scan_in[4]``
   tacna_cie       fast    +0.016 ns, hold at ``scan_out[7]``      -0.019 ns, setup at ``scan_in[4]``
   ==============  ======  ======================================  ======================================

The func and shift modes gave the same extremes but at the typical and
fast corners of the top, where the shift mode's largest pessimistic
difference fell on a scan output by the same figure.

The stricter antenna check found no ratio over 200 on the merged top in
844 s.

3. Failed or unchecked
======================

``make signoff`` ended with exit 2 for two steps:

- ``signoff-tacna_cie``: the die-area goal, open as listed.
- ``test-antenna-strict``: 2 of 9 cases failed. The test still took its
  pin from the release 1.0 layout, whose net no longer passes the bar
  without its diode, and its window cut other nets off their drivers. The
  test was rewritten at commit ``98e189a`` to remove the diode of
  ``u_partition_1/scan_in[0]`` from a copy of the whole top, and ``make
  test-antenna-strict`` was run again on this release build, where 9 of 9
  cases pass in 12 min 28 s (record of the stricter antenna check,
  section 6).

Sign-off's notes name what it left out: the kit's extra DRC rules (over
10,000 cells at a release) and the density rules, which need fill; glitch
power; 68 of 6,139 compare points of the partition's RTL check, which rest
on random cycles and not on a proof; the scan outputs, compared only with
the scan enable low; and the partition's bench, which runs through the
top's testbench.

4. Repository checks
====================

A search of every tracked file outside ``tools/`` found no name of the
synthesis, layout, simulation or equivalence program. The duplicate finder
over the changes since release 1.0 found seven pairs of places, all
argument handling, usage lines and report endings of the new own checks
and their tests, so nothing was folded. The sections of the documents that
the release changed were read again after the change. The other documents
were not read in full for this release.
