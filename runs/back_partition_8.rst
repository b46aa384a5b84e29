==============================================================================
Partition scan outputs, tree depth and hold margin
==============================================================================

.. Runs back_partition_5 to back_partition_8: sign-off's slack, electrical and clocks checks between layouts

1. Runs
=======

Each run was judged by ``signoff run signoff/cie_partition.toml --only
slack,electrical,clocks`` on its final database, and by the project's
clock tree check.

2. Scan outputs
===============

back_partition_5 failed the electrical check on one port::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

Placement buffers the ports before the chains are stitched. Chain 0 now
ends on ``parameter_write``, whose output also feeds logic, and the stitch
joined ``scan_out[0]`` to that net. In back_partition_1 a hold buffer had
happened to sit on it. The stitch now gives each scan output a buffer of
its own beside its pin, and back_partition_6 passed all 19 items.

3. Tree depth
=============

back_partition_6 met every check, with 2.30 ns of insertion at the slow
corner against the 2.6 ns of the partition. The tree was 17 to 20 levels
deep, with buffers at most 150 um apart (taken as 151.2 um). Table 1 gives
the tree at other spacings, at placement parasitics after the tree.

.. table:: Table 1. Tree by buffer spacing

   ==============  ==============  ======  ===============  ================================
   Spacing (um)    Clock buffers   Levels  Latency (ns)     Note
   ==============  ==============  ======  ===============  ================================
   150             463             17-20   1.96 to 2.04     back_partition_6
   300             304             7-8     1.15 to 1.24
   500             262             6       0.94 to 1.05     back_partition_7
   1000            258             5       0.86 to 0.99     A_CLK shares a leaf
   ==============  ==============  ======  ===============  ================================

The spacing is 500 um from back_partition_7 on, where the routed insertion
came to 1.13 ns.

4. Hold margin
==============

With a hold margin of 0.1 ns in the flow's repair, back_partition_7 kept
24 ps at sign-off::

    hold/func/fast_1p32V_m40C | 0.024423 ns (at least 0), u_accumulator/write_word[8]$_DFF_P_/Q to u_accumulator/u_bank0_q/u_macro/B_ADDR[8]

Table 2 compares it with back_partition_8, whose margin is 0.15 ns.

.. table:: Table 2. Hold margin

   ===================================  ================  ================
   Figure                               back_partition_7  back_partition_8
   ===================================  ================  ================
   Hold margin of the repair (ns)       0.10              0.15
   Hold buffers (tree, global route)    117, 59           239, 57
   Setup, slow (ns)                     0.999             0.999
   Hold, fast (ns)                      0.024             0.063
   ===================================  ================  ================

5. Not checked
==============

These runs were not taken through the whole sign-off. Drop and LVS were
judged on back_partition_1, back_partition_9 and back_partition_11, and DRC
with every rule deck on the last two alone.
