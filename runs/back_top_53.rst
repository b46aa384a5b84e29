==============================================================================
Spare cells at the top
==============================================================================

.. Runs back_top_53 to back_top_56

1. Runs
=======

The top was laid out from the release 1.2 netlist with 43 and then 44
spare clusters on its side columns (Tacna-CIE layout, section 10), each
run with the views of the partition of the same commit (back_partition_17
to back_partition_19). Each run took about ten minutes to GDS on 4
threads, and the router ended with no violation in every run.

Run back_top_53 placed 11 clusters in the east column. The spare report
passed, with a site on the column's east edge 249.68 um from the nearest
cluster centre, since legalization in the column's 77.76 um of rows moved
the centres up to 10 um west. Run back_top_54 places 12, and the farthest
site lies in the west column, 246.34 um from its cluster.

In back_top_54 the spare flops took leaves up to 450 um away, and clusters
shared the leaf buffers of clusters 270 um away. Its whole sign-off failed
on the clock check alone::

    fail slew/func/typ_1p20V_25C: 173.5 ps (at most 150), spare_west_c0_r03_sdfrbp_0/CLK; 7 of 5145 pins over

2. Fix
======

A spare flop now joins a free-running leaf within 150 um, and its cluster
otherwise takes a leaf buffer of its own at its centre that no other
cluster joins. In back_top_55 that leaf buffer went on the first branch
within tolerance, and the balance cells' nets far from the cluster gave
leaves up to 1.0 ns after the clock's mean::

    [INFO FLW-1037] spare_east_c0_r11_sdfrbp_1: CLK on spare_east_c0_r11_clock_0 (free clk_core, 2 sinks, 0 um away), 1.003 ns from the mean of 2.428 ns.

Run back_top_56 tries up to twelve branches for each leaf buffer and keeps
the one measured nearest to the mean. Its 88 spare flops arrive from 0.011
ns before to 0.618 ns after the mean of clk_core, with a median of 0.061 ns
and nine tenths within 0.184 ns. The two clusters at the ends of the east
column (``spare_east_c0_r00`` and ``r11``) are the latest, at 0.40 and
0.62 ns, since no branch with room lies near them.

.. table:: Table 1. Top with spare cells

   ===============================  ============  ============  ============  ============  ============
   Figure                           release 1.2   back_top_53   back_top_54   back_top_55   back_top_56
   ===============================  ============  ============  ============  ============  ============
   Spare clusters, east column      0             11            12            12            12
   Spare cells with leaf buffers    0             874           891           912           916
   Farthest row site                -             249.68 um     246.34 um     245.71 um     247.03 um
   Global-route overflow            0             1 track       1 track       0             1 track
   Tightest global-route area       92%           100%          95%           97%           97%
   Setup, flow's final report       +0.82 ns      -             +0.35 ns      +0.41 ns      +0.52 ns
   Flat setup, slow corner          +0.673 ns     -             +0.333 ns     -             +0.452 ns
   Flat hold, fast corner           +0.033 ns     -             +0.072 ns     -             +0.017 ns
   Flat skew, slow corner           0.436 ns      -             0.491 ns      -             0.697 ns
   Sign-off setup, hold             +0.589, +0.086 -            +0.316, +0.092 -            +0.462, +0.087
   Sign-off                         PASS          not run       clocks failed not run       2 checks failed
   ===============================  ============  ============  ============  ============  ============

The whole sign-off of back_top_56 (``--record``, with the partition's
passing run of back_partition_19) passes 28 checks, clocks among them
(skew 0.601 ns, slew 68 ps), and fails two::

    fail synchroniser/rst_core_n: rst_core_n to u_regport_reg.u_core_reset_sync.first_stage: stage 1 of 2 (u_regport_reg.u_core_reset_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[8], u_regport_reg.u_core_reset_sync.second_stage
    fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer4760/A 1.021 ns (at most 1)

Scan chain 8 ends on the reset synchronizer's first stage. Its D comes
from rst_core_n through two inverters that the floorplan's repair put
there, and the stitching's test of a first stage (``flow/common/scan.tcl``)
looks for a tie or a flop of another clock alone, so it took the stage
for an ordinary end. Release 1.2 escaped it only because another flop
came last in the chain's order. The slew miss is a repair chain from the
east column to the west column over the partitions (a ``sg13g2_buf_2``
at x = 1,855.7 um driving 1.5 mm to ``rebuffer4760`` at x = 420.5 um). The
recorded figures of the top in ``runs/signoff.csv`` stay those of
release 1.2, since no top run with spare cells has passed.

3. Open
=======

The global route of back_top_56 ends with one Metal2 edge a track over its
adjusted capacity, and its tightest area at 97%, against no overflow and at
most 95% before detailed routing. Global routes of back_top_54's clock
tree database alone ended at 94% with its spare cells and at 92% with
them taken out, in the gcell at x = 187 to 216 um, y = 1,958 to 1,987 um,
where the flow's route of back_top_56 is tightest too, so the spare cells
and their clock wires in the west column take the last tracks there. The
flat skew at the slow corner, 0.697 ns, is 3 ps inside the limit of
0.7 ns: the latest register is in the readout (``u_readout/buffer[0][37]``),
whose leaves share branches with spare leaf buffers of the east column.
Both want a plan of the spare flops' clock at the top, such as leaf buffers
on the tree's upper levels or room left in the leaves by the tree builder.
The chain end wants the first-stage test to follow buffers and inverters
back to a port or tie, which moves chain ends at both levels and so needs
both levels run and signed off again.
The hand-off read-back, the gate-level simulation and the stricter antenna
check were not run on these layouts.
