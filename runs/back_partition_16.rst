==============================================================================
Spare cells in the partition
==============================================================================

.. Runs back_partition_16 to back_partition_19

1. Runs
=======

The partition was laid out from the release 1.2 netlist with spare
clusters (Tacna-CIE layout, section 10). Each run took about five minutes
to GDS on 4 threads.

Run back_partition_16 placed 15 clusters, 5 columns by 3 rows over the
band's rows, each moved clear of the TopMetal1 strap pairs. Columns 1 and
3 moved by 15.87 um and 10.45 um::

    [INFO FLW-1032] spare_band_c1_r01: moved 15.87 um to clear the straps.
    [INFO FLW-1033] Spare logic: 240 cells in 15 clusters.

Every spare cell reached the final DEF, but the spare report found a row
site 246.93 um from its nearest cluster centre, 3 um inside the limit,
since the moved columns stand up to 294 um apart and legalization moved
the cluster centres by up to 8 um::

    reach: 455614 row sites in 157 rows, farthest 246.93 um from a cluster centre, at (285.36, 636.93) um beside spare_band_c0_r02, limit 250 um

Its global route also ended one track over on one Metal2 edge, in the
gcell beside the strap at x = 876.2 um that holds the tightest area of
release 1.2, 200 um from the nearest cluster::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (878.4, 446.4) (907.2, 475.2) um: 97% of what detailed routing can fill; 0.0% of the die is above 100%.

2. Fix
======

Run back_partition_17 places 6 columns by 3 rows, 18 clusters. The moved
grid reaches 223.2 um and the placed clusters 225.14 um, and the global
route ends without overflow. Its first step after the tree found no
qualifying leaf, since the tree of that run had a pair of inverters at
its root::

    [ERROR FLW-1034] No clock leaf takes a spare flop.

A leaf now qualifies behind pairs of inverters and behind clock gates.
Run back_partition_18 is back_partition_17 with the final rules for the
spare flops' leaves (section 10.3 of the layout document). Its layout was
built twice, from each version of the flop script, with the same final
DEF and netlist. The whole sign-off of back_partition_17 failed on the
record check alone, whose cell area (208,350 um2 against 203,640 um2
recorded, 2.3% more) the spare cells and their hold repairs explain. The
whole sign-off of back_partition_18, run with ``--record``, gives SIGNOFF
PASS with 29 checks and writes the new figures to ``runs/signoff.csv``.

.. table:: Table 1. Partition with spare cells

   ===============================  ===================  ===================  ===================  ===================
   Figure                           back_partition_15    back_partition_16    back_partition_17    back_partition_18
                                    (release 1.2)
   ===============================  ===================  ===================  ===================  ===================
   Spare clusters, cells            0                    15, 300              18, 360              18, 360
   Farthest row site                -                    246.93 um            225.14 um            225.14 um
   Global-route overflow            0                    1 track, 1 edge      0                    0
   Tightest global-route area       96%                  97%                  95%                  94%
   Placed cells                     11,809               -                    -                    12,169
   Setup slack, slow corner         +1.135 ns            -                    +1.130 ns            +1.124 ns
   Hold slack, fast corner          +0.033 ns            -                    +0.063 ns            +0.086 ns
   Clock skew (sign-off)            -                    -                    -                    0.259 ns
   Power of the workload            14.59 mW             -                    14.79 mW             14.76 mW
   Router violations                0                    -                    0                    0
   Sign-off                         PASS                 not run              record only failed   PASS
   ===============================  ===================  ===================  ===================  ===================

The spare flops of back_partition_18 join leaves 52 to 582 um from their
cluster centres, and arrive 0.002 to 0.163 ns after the mean of the
clk_core registers (FLW-1037). The three clusters of the east column of
the band (column 5) found no leaf with room within 300 um and no branch
whose new leaf arrived within 0.1 ns, and took leaves 487 to 582 um away,
0.12 to 0.16 ns late. Sign-off's clock checks pass with them.

Run back_partition_19 has the final leaf rules of the layout document
(section 10.3), set after sign-off of the top (run record back_top_53): a
spare flop joins a leaf within 150 um, and otherwise its cluster takes a
leaf buffer of its own. Seven clusters got one, the 36 spare flops stand
at most 145 um from their leaf and arrive within 0.068 ns of the mean, and
the global route ends without overflow at 94%, in the same gcell as
before. The farthest row site lies 224.80 um from its cluster centre. The
partition holds 367 spare cells with the leaf buffers. Its whole sign-off,
with ``--record``, gives SIGNOFF PASS with 29 checks: 12,174 placed cells,
setup +1.130 ns, hold +0.091 ns, clock skew 0.329 ns and clock slew
76.7 ps by sign-off's count, 14.82 mW, and 0.019% of static drop.

3. Checks run
=============

On the placed databases of back_partition_17 and back_partition_19 the CI
steps passed:
``make check-floorplan-cie_partition`` (51 items), ``test-check-floorplan``,
``check-constraints-cie_partition`` and its test, and
``equiv-place-cie_partition`` (EQUIVALENT, with the 36 spare diodes let
off as cells that only load a net). Both early sign-offs passed (PARTIAL,
4 checks each), run by hand with ``-j 4`` in place of ``make ci-early``.
``make report-spares-cie_partition`` and ``make test-report-spares``
passed on back_partition_18 and back_partition_19, and ``make
scan-shift-cie_partition`` and ``make test-scan-shift`` on
back_partition_18's final netlist with its 36 spare flops. The four-state
simulation was not run, since it reads the synthesized netlist, which has
no spare cells.
