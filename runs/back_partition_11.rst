==============================================================================
Routed partition and its sign-off
==============================================================================

.. Run back_partition_9: the partition to GDS as the layout document gives it, and the whole sign-off

1. Run
======

back_partition_9 took the synthesized partition from its netlist to GDS in
``build/cie_partition`` with the settings of sections 7 and 8 of the
layout document. Next to back_partition_8, the detailed router may use
Metal1 and the rows take fill cells up to ``sg13g2_fill_8``. The whole
sign-off then ran on its DEF and GDS (``signoff run
signoff/cie_partition.toml --record``), and the project's clock tree check
on the hand-off SPEF.

2. Sign-off
===========

The first whole run on this layout stopped in every check that reads the
final netlist::

    ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same name was already created

The scan enable and strip clock buffers had the names of the nets that they
drive. They now take a suffix of their own, and the layout came out the
same otherwise. The second run passed every check but ``record``, because
``runs/signoff.csv`` had no row for the partition. The third run, with
``--record``, wrote that row and ended::

    PASS  slack        36 of 36 items passed, 98 s
    PASS  drc          3 of 3 items passed, 1050 s
    SIGNOFF PASS cie_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The summary lines are in ``signoff_cie_partition.txt``.

3. Before and after
===================

Table 1 compares the first layout to GDS with this one.

.. table:: Table 1. First and final partition layouts

   ======================================  ==================  ==================
   Figure                                  back_partition_1    back_partition_9
   ======================================  ==================  ==================
   Clock buffers, tree levels              489, 19             281, 7
   Clock insertion, slow (ns)              1.86                1.27
   Strip lead, slow (ns)                   0.059 to 0.211,     0.150 to 0.154
                                           two strips judged
   Strip lead, fast (ns)                   0.022 to 0.077      0.060 to 0.062
   scan_en levels                          12                  3
   Hold buffers (tree, global route)       119, 134            202, 79
   Setup slack, slow (ns)                  0.76 (flow)         1.086
   Hold slack, fast (ns)                   not measured        0.058
   Static drop                             passed              0.017%
   Sign-off                                all but gatesim,    PASS
                                           DRC cut short
   ======================================  ==================  ==================

The whole sign-off on back_partition_1 failed gate simulation on an
assertion of the top's register port that fired before reset had acted, in
the synthesized netlist as in the routed one. The RTL has disabled its
assertions in reset since, and gate simulation passes here. Its DRC was
stopped after the extra rules had run for over an hour.

4. Not checked
==============

Sign-off treats the strips as black boxes in DRC and LVS and did not check
density. Its drop is static with ideal supplies on the 84 TopMetal1 pins of
each rail, so the drop of the top's grid comes on top. ``B_CLK`` is covered
by setup and hold alone. Flat timing with the top has not been run here.
