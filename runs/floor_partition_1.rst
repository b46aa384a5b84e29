==============================================================================
Partition read-data capture bands
==============================================================================

.. Runs floor_partition_1 and floor_partition_2: the synthesized partition at global placement

1. Runs
=======

Both runs took the synthesized partition (8,242 cells, 1,478 flip-flops)
through floorplan and global placement at 8.51 ns with the slow and fast
corners loaded. The outline came out at 1388.64 x 1069.74 um: 160,393 um2 of
cells after the scan swap and 602,601 um2 of strips at 52%. The core is 1380.96
um wide, 10 um more than two strips, so the strips of a row almost touch.

2. Cause
========

In floor_partition_1 timing-driven placement met every path, with 0.83 ns to
spare, and therefore had no reason to hold the read-data capture flops at the
strips. The floorplan check then failed on their distance from the A_DOUT
pins:

::

    FAIL capture u_accumulator/u_bank0_i/u_macro: farthest capture flop 260.1 um from its A_DOUT pin, reach 100 um
    FAIL capture u_accumulator/u_bank0_q/u_macro: farthest capture flop 168.8 um from its A_DOUT pin, reach 100 um
    FAIL capture u_accumulator/u_bank1_i/u_macro: farthest capture flop 440.1 um from its A_DOUT pin, reach 100 um

The specification leaves 0.945 ns of the read path for wire and clock skew,
and the skew budget of the capture flops needs them on the strip's own clock
branch, so placement slack alone is no guide.

3. Fix
======

The macro placement script finds each strip's 32 capture flops from the
A_DOUT nets and puts them in a region 30 um deep along the strip's pin edge,
just past the 17.5 um keep-out. The placer keeps other cells out of these
bands.

.. table:: Table 1. Partition before and after the capture bands

   ====================================  =================  =================
   Figure                                floor_partition_1  floor_partition_2
   ====================================  =================  =================
   Worst setup slack, slow (ns)          0.83               0.82
   Farthest capture flop (um)            440.1              66.9
   Worst hold slack, fast (ns)           not measured       -0.09
   Utilization, cells and strips         53%                53.0%
   Floorplan check                       3 failed           49 passed
   ====================================  =================  =================

The worst setup path of floor_partition_2 runs inside the NCO's offset
adder, and the read path from the strip comes next:

::

    u_nco/offset_triple[1]$_DFF_P_/Q  u_nco/offset_triple[32]$_DFF_P_/D   0.82
    u_accumulator/u_bank0_i/u_macro/A_DOUT[7]  u_accumulator/held_i[0][7]$_DFF_P_/D   0.87

4. Not checked
==============

Clocks are ideal and parasitics are placement estimates, so the strip clock
offset of 0 to 0.2 ns is not yet measured. Five address pins of the strips
miss hold at the fast corner by up to 0.09 ns (A_ADDR[5] of bank 0 I); the
specification expects hold buffers there, which the clock tree step adds.
