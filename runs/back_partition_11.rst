==============================================================================
Routed partition and its sign-off
==============================================================================

.. Runs back_partition_9 to back_partition_12: the partition to GDS as the layout document gives it, and the whole sign-off

1. Runs
=======

Each run took the synthesized partition from its netlist to GDS in
``build/cie_partition`` with the settings of sections 7 and 8 of the
layout document, and the whole sign-off then ran on its DEF and GDS. Next
to back_partition_8, the detailed router may use Metal1 and the rows take
fill cells up to ``sg13g2_fill_8``. back_partition_10 took the scan enable
tree on ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` trunks, with its nets
kept from repair, which the top needed for its slew. back_partition_11
leaves more of Metal2 and Metal3 to the global router. back_partition_12
takes the scan enable tree with leaf groups of at most 200 um, which the
top needed as well.

2. Sign-off of back_partition_9
===============================

The first whole run stopped in every check that reads the final netlist::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created

The scan enable and strip clock buffers had the names of the nets that
they drive. They now take a suffix of their own, and the layout came out
the same otherwise. The next run passed every check but ``record``,
because ``runs/signoff.csv`` had no row for the partition, and a run with
``--record`` gave SIGNOFF PASS.

3. Global routing of back_partition_10
======================================

The new scan enable tree moved the clock tree and the logic a little, and
global routing ended with one Metal3 edge a track over its adjusted
capacity, with free tracks left on it. Detailed routing was clean, but the flow routes in detail only without
overflow. With 0.6 of Metal2 and 0.45 of Metal3 kept free, in place of
0.65 and 0.5, back_partition_11 routed without overflow and signed off
(setup +1.003 ns, hold +0.089 ns).

4. back_partition_12
====================

With the narrower leaf groups the scan enable tree has 234 buffers. The
partition routed again without overflow, and its whole sign-off with
``--record`` ended::

    PASS  slack        36 of 36 items passed, 230 s
    PASS  drc          3 of 3 items passed, 1050 s
    SIGNOFF PASS cie_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The summary lines are in ``signoff_cie_partition.txt``.

5. Before and after
===================

Table 1 compares the first layout to GDS with the last.

.. table:: Table 1. First and last partition layouts

   ======================================  ==================  ==================
   Figure                                  back_partition_1    back_partition_12
   ======================================  ==================  ==================
   Clock buffers, tree levels              489, 19             284, 6
   Clock insertion, slow (ns)              1.86                1.17
   Strip lead, slow (ns)                   0.059 to 0.211,     0.150 to 0.156
                                           two strips judged
   Strip lead, fast (ns)                   0.022 to 0.077      0.060 to 0.062
   scan_en levels                          12                  3
   Hold buffers (tree, global route)       119, 134            190, 55
   Global routing overflow                 0                   0
   Setup slack, slow (ns)                  0.76 (flow)         1.007
   Hold slack, fast (ns)                   not measured        0.060
   Static drop                             passed              0.021%
   Sign-off                                all but gatesim,    PASS
                                           DRC cut short
   ======================================  ==================  ==================

The whole sign-off on back_partition_1 failed gate simulation on an
assertion of the top's register port that fired before reset had acted, in
the synthesized netlist as in the routed one. The RTL has disabled its
assertions in reset since, and gate simulation passes from back_partition_9
on. Its DRC was stopped after the extra rules had run for over an hour.

6. Not checked
==============

Sign-off treats the strips as black boxes in DRC and LVS and did not check
density. Its drop is static with ideal supplies on the 84 TopMetal1 pins of
each rail, so the drop of the top's grid comes on top. ``B_CLK`` is covered
by setup and hold alone. Flat timing with the top has not been run here.
