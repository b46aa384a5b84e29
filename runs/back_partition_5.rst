==============================================================================
Strip clocks ahead of their capture flops
==============================================================================

.. Runs back_partition_1 to back_partition_5: the strips' read clocks after the tree

1. Runs
=======

Each run took the placed partition through the clock tree, global and
detailed routing to GDS, with the slow and fast corners and the strips'
views loaded. The strip leads were measured by ``make
check-clock-tree-cie_partition`` on the final database with the hand-off
SPEF of each corner. A lead is the clock arrival at a capture flop minus
the arrival at its strip's ``A_CLK``, both taken midway between early and
late. The specification asks 0 to 0.2 ns at every corner.

2. Cause
========

The tree builder takes the eight strip clock pins as sinks of the register
tree, each behind a leaf buffer of its own, and balances them to the
registers. ``A_CLK`` then arrives together with its capture flops, a few ps
before or after them. At placement parasitics after the tree, bank 1's I
strip came out late on one leaf::

    u_bank1_i: 4 capture flops on clknet_leaf_11_clk_core led A_CLK by -0.004 ns

3. Fixes tried
==============

Table 1 gives the leads of each attempt, over the capture flops of all
four strips unless noted.

.. table:: Table 1. Strip leads by attempt

   ================  ============================================  ==============  ==============  ==========================
   Run               Strip clock                                   Slow (ns)       Fast (ns)       Result
   ================  ============================================  ==============  ==============  ==========================
   back_partition_1  a buffer in front of the capture flops of     0.059 to 0.211  0.022 to 0.077  over 0.2 on bank 0 Q; two
                     each leaf that led by under 0.03 ns                                           strips not judged
   trial             A_CLK moved one level up the tree             0.135 to 0.212  0.048 to 0.087  over 0.2 (placement
                                                                                                   parasitics)
   back_partition_2  the same buffers below a lead of 0.02 ns      0.043 to 0.187  0.006 to 0.067  passes, 6 ps to spare
   back_partition_3  the same rule on a changed tree               -0.014 to       not measured    A_CLK late on bank 1 Q
                                                                   0.127
   back_partition_4  capture flops behind A_CLK's own buffer,      0.195 to 0.203  not measured    over 0.2
                     leaves of sg13g2_buf_4
   back_partition_5  the same with leaves of sg13g2_buf_8          0.151 to 0.155  0.060 to 0.062  passes
   ================  ============================================  ==============  ==============  ==========================

In back_partition_1 the check found 31 capture flops on two strips,
because repair had put a buffer on ``A_DOUT[7]``. The capture flops are
traced through such buffers from back_partition_2 on. The first rule
judged each leaf at placement parasitics, which missed the routed lead by
up to 35 ps, so it could not keep both ends of the range.

4. Fix
======

After the tree, each strip's 32 capture flops move behind the buffer that
drives its ``A_CLK``. That buffer becomes an ``sg13g2_buf_8`` and drives
``A_CLK`` and four leaf buffers (``sg13g2_buf_8``), each for eight capture
flops in a row along the strip. The lead is then one leaf buffer's delay,
and it varies by under 5 ps over a strip. Leaves of ``sg13g2_buf_16`` gave
the same leads. Where ``A_CLK`` shares its leaf with other sinks, a new
buffer beside that leaf takes its place, which a trial with 1000 um between
tree buffers showed at 0.152 to 0.155 ns.

5. Not checked
==============

``B_CLK`` stays where the tree puts it. Its offset to the flops that launch
the write address and data is covered by setup and hold alone. The capture
flops arrive about 0.15 ns after the other registers at the slow corner,
which the partition's register skew counts.
