==============================================================================
Partition power grid without Metal5 in the band
==============================================================================

.. Run floor_partition_grid: the first partition floorplan through the grid

1. Run
======

The first partition floorplan ran on a stand-in netlist of 15,008 cells with
the real strip instances and ports, before the partition RTL had been
synthesized. Its grid had Metal1 rails, TopMetal1 straps, Metal5 straps of
1.6 um every 50.4 um over the whole core, and a Metal5 macro grid over each
strip. The run stopped in the power grid step.

2. Cause
========

Metal5 runs east-west like the rails, so the core's Metal5 straps join
nothing below them. The grid generator kept the rail via stacks to TopMetal1
away from the Metal5 straps and left every rail within about 10 um of a
strap without a via. It then failed to repair these rows:

::

    [WARNING PDN-0178] Remaining channel (3.8400, 222.8000) - (1488.0000, 242.1400) on Metal1 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (3.8400, 271.9400) - (1488.0000, 291.2800) on Metal1 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The run reported 23 such channels, 14 across the band and 9 in the pockets
between the strips. Centering each Metal5 strap on a rail of its own net
(1.6 um straps, 2.18 um apart, 52.92 um pitch) still left 11.

3. Fix
======

Metal5 carries supply only over the strips, in a macro grid whose straps
cross the strips' upright Metal4 supply pins every 30 um. The band gets its
supply from the rails through TopMetal1, and Metal5 stays free for signals
there. This departs from the specification's grid table, which lists Metal5
straps without saying where; the straps over the strips, which the table
does require, are kept.

.. table:: Table 1. Grid step before and after

   ==================  ===========================  ===========================
   Figure              Metal5 over the core         Metal5 over the strips only
   ==================  ===========================  ===========================
   Grid step           PDN-0179, stopped            completed
   Channels reported   23                           none
   Metal5 over strips  not reached                  14 VDD, 16 VSS per strip
   ==================  ===========================  ===========================

4. Not checked
==============

Static drop was not computed at this stage. The TopMetal1 strap width
(3.6 um every 50.16 um) is a first choice that the drop analysis after
routing has to confirm against the 2.0% share of the partition.
