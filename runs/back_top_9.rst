==============================================================================
Top on the signed-off partition
==============================================================================

.. Runs back_top_9 and back_top_10: layout, flat checks and sign-off

1. Runs
=======

Run back_top_9 laid the top out again from its netlist on the views of the
signed-off partition (back_partition_12), whose clock tree path is 0.799 to
1.043 ns at the slow corner against the 0.955 to 1.201 ns of the earlier
views. It took 4.5 minutes on 4 threads to GDS. Its whole sign-off, with
``patience = 3``, ran every check in 29 minutes, the kit's deck on the
merged GDS in 1,725 s of it. Every check passed, and the run failed only
on the pending rows that it had cleared::

    fail pending/*: nothing fails under the pending row tacna_cie:drc: remove the row
    fail pending/inside/cie_partition: nothing fails under the pending row tacna_cie:lvs:inside/cie_partition: remove the row
    fail pending/cie_partition: nothing fails under the pending row tacna_cie:levels:cie_partition: remove the row
    fail pending/slew/*: nothing fails under the pending row tacna_cie:electrical:slew/*: remove the row

The flat checks failed on skew at the slow corner in both modes::

    FAIL skew func/slow: 0.818 ns (at most 0.7) over 10245 clock pins,
         u_navbits/g_channel[5].current_word[31]$_DFF_P_/CLK to u_partition_1/u_accumulator/held_i[0][0]$_DFF_P_/CLK

2. Cause
========

Partitions 0 and 3 drive their clock pins from the last ``sg13g2_buf_8``
of their trunks. Partitions 1 and 2 have shorter trunks and had one
``sg13g2_dlygate4sd3_1`` each in front of the pin, so their clock pins
arrived 0.38 ns after those of partitions 0 and 3 (1.68 against 1.30 ns)
where the balance had planned 0.16 ns. The delay cell's slow edge also
lengthened each partition's inner tree by about 0.13 ns over the view's
figure, which is read at the sharpest edge. The balance had placed that
single cell because it took the nearest cell first and then found no cell
small enough to take back the 0.14 ns by which it overshot the target.

3. Fix
======

A partition's delay cells now go in front of the last buffer of its trunk,
so that every partition pin sees a ``sg13g2_buf_8`` edge, and the balance
tries every mix of up to 12 cells for the one nearest to the target.
Table 1 compares the two runs.

.. table:: Table 1. Flat checks before and after the fix

   ===================================  ===============  ===============
   Figure (slow corner unless stated)   back_top_9       back_top_10
   ===================================  ===============  ===============
   skew, every register and SRAM        0.818 ns         0.434 ns
   skew, fast corner                    0.343 ns         0.196 ns
   clk_core insertion                   3.023 ns         2.633 ns
   insertion at a partition pin         1.760 ns         1.480 ns
   partition 0 / 1 clock, median        2.376 / 2.893    2.503 / 2.419
   setup slack, func                    +0.640 ns        +0.953 ns
   hold slack, fast                     +0.073 ns        +0.064 ns
   balance cells                        748              1,290
   ===================================  ===============  ===============

The balance now takes 1,290 cells, 542 more than before, since the search
takes more and smaller cells where they come nearer to the target.
