==============================================================================
Partition at five channels
==============================================================================

.. Runs back_partition_13, back_partition_14 and back_partition_15

1. Runs
=======

The partition was laid out from its netlist at five channels (8,831
synthesized cells). The floorplan step derived the outline from the
netlist at 1.3:1 and 52%:

::

    [INFO FLW-0910] Cells 173571 um2 with scan, macros 602601 um2, core 1392.96 x 1069.74 um, die 1400.64 x 1077.30 um.

The die is 1.5089 mm2, inside the outline goal of 1.48 to 1.54 mm2. Every
run took under two minutes to GDS on 4 to 8 threads.

Run back_partition_13 (placement density 0.50, the setting of four
channels) left one Metal2 edge a track over its adjusted capacity at the
end of the global route, although Metal2 carried 21% of its tracks::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Vertical congestion
        comment: capacity:7 usage:8 congestion:1
        bbox = (813.6000, 460.8000) - (820.8000, 468.0000) on Layer -

2. Cause
========

The edge lies under a TopMetal1 strap of the core grid (x = 818.4 um),
whose via stacks down to the Metal1 rails take about half of the Metal2
tracks of the gcell. The eight nets on it belong to the sine and cosine
logic of the NCOs, which the placer packed there at a target density of
0.50. Run back_partition_14 lowered the Metal2 adjustment from 0.60 to
0.55 and left the same edge at a capacity of 7, since the via stacks, not
the adjustment, set it.

3. Fix
======

Run back_partition_15 places at a target density of 0.46, with the Metal2
adjustment at 0.60 again. The logic spreads a little further over the band
between the strips, and the global route ends without overflow. A partial
sign-off of back_partition_15 (every check but the function checks, which
waited for the five-channel testbench) passed 23 checks, DRC, LVS and the
outline goal among them.

.. table:: Table 1. Partition runs at five channels

   ===============================  ===================  ===================  ===================
   Figure                           back_partition_13    back_partition_14    back_partition_15
   ===============================  ===================  ===================  ===================
   Placement density                0.50                 0.50                 0.46
   Metal2 adjustment                0.60                 0.55                 0.60
   Global-route overflow            1 track, 1 edge      1 track, 1 edge      0
   Placed cells                     11,059               -                    11,103
   Setup, flow's final report       +1.05 ns             -                    +1.13 ns
   Router violations                0                    -                    0
   Sign-off setup / hold            -                    -                    +1.135 / +0.033 ns
   ===============================  ===================  ===================  ===================

4. Not checked
==============

back_partition_14 was stopped after its global route. The sign-off figures
of back_partition_15 come from a partial run with its own output folder;
the whole run is recorded in the run table.
