==============================================================================
Top west column at five channels
==============================================================================

.. Runs back_top_11 to back_top_25

1. Runs
=======

Run back_top_11 laid the top out at five channels on the floorplan of four
channels: a west column of 540 um with the nav-bit SRAM against its east
side, 20 um below the middle channel. The global route ended with 398
tracks of overflow on 260 edges, three times the 135 tracks of back_top_10.
Every overflowing edge lay beside the SRAM, in the 108 um strip between it
and the die's west edge and in the 15 um gap between it and the partition
keep-out:

::

    [INFO GRT-9010] 260 gcell edges exceed the adjusted capacity by 398 tracks; all have free tracks.
    Metal2   399987   82464   20.62%   0 / 4 / 283
    Metal4   555411  130436   23.48%   0 / 3 / 113

The detailed router cleared it (no violation, setup +0.81 ns in the flow's
report), but the global route must end without overflow before detailed
routing starts.

2. Cause
========

The west column holds the input registers, the sequencer, the parameter
registers and the nav-bit logic, and all of it talks to partitions north
and south. The placer gathers it round the column's mid height, which is
where the SRAM stood. Counting every net of the placed design whose pins
span a horizontal line across the column gives the north-south demand:

.. table:: Table 1. Nets across the west column, back_top_11

   ============  ======  ======  ======  ======  ======  ======  ======  ======
   y (um)        1000    1500    1900    2100    2400    2600    3000    3500
   ============  ======  ======  ======  ======  ======  ======  ======  ======
   Nets          172     336     688     637     829     857     517     253
   ============  ======  ======  ======  ======  ======  ======  ======  ======

At y = 2100 the SRAM blocks Metal1 to Metal4 over 417 of the 540 um, so
about 640 nets share the two strips beside it and the TopMetal1 tracks over
it. The cells in the picture of the placement stop at the SRAM's keep-out;
the congestion comes from routes passing it, not from cells packed beside
it. The nets on the overflowing edges were mostly buffered stretches of
long nets (repair buffers at y = 1,900 and 2,200 um on either side of the
SRAM), the parameter bus (``u_sequencer/cfg_data``) and the nav-bit words.

3. Attempts
===========

Each run kept the partition column, the channels and the pins, and changed
one thing in the west column.

.. table:: Table 2. West-column runs at five channels

   ============  =======  ===============================  ====================  ================
   Run           Column   Nav-bit SRAM                     Adjustments M2 / M4   Overflow, edges
   ============  =======  ===============================  ====================  ================
   back_top_11   540 um   east side, below middle channel  0.45 / 0.25           398 / 260
   back_top_12   580 um   east side, below middle channel  0.45 / 0.25           8 / 8
   back_top_13   600 um   25 um from the partition keep-   0.45 / 0.25           85 / 61
                          out, below middle channel
   back_top_14   580 um   as back_top_13                   0.45 / 0.25           382 / 244
   back_top_15   580 um   as back_top_12                   0.45 / 0.25           134 / 121
   back_top_16   580 um   as back_top_12                   0.40 / 0.20           12 / 11
   back_top_17   540 um   south-west corner, MX            0.45 / 0.25           3 / 2
   back_top_18   540 um   north end, under register port   0.45 / 0.25           21 / 21
   back_top_19   540 um   south-west corner, scan pins     0.45 / 0.25           1 / 1
                          moved east of it
   back_top_20   540 um   as back_top_19                   0.45 / 0.20           1 / 1
   back_top_21   580 um   as back_top_19                   0.45 / 0.20           0
   back_top_22   580 um   as back_top_21, scan chains      0.45 / 0.20           2 / 2
                          start behind the port buffers
   back_top_23   580 um   as back_top_22                   0.40 / 0.20           1 / 1
   back_top_24   580 um   as back_top_22                   0.40 / 0.15           2 / 2
   back_top_25   580 um   as back_top_24, clock balance    0.40 / 0.15           1 / 1
                          planned in rounds
   ============  =======  ===============================  ====================  ================

Runs back_top_12 to back_top_16 kept the SRAM at mid height. A wider
column helped (back_top_12), but the figure swung from 8 to 134 tracks
when only the partition's views changed (back_top_15, on the views of
back_partition_15), so the column stood at the edge of its capacity. A gap
between the SRAM and the partitions (back_top_13 and back_top_14) made it
worse, since the placer filled the gap with the input registers and their
buffers, which then took the tracks that the gap was meant to open.

Run back_top_17 moved the SRAM to the south-west corner of the column, pins
facing north. Fewer than 200 nets cross the column there, and the overflow
at mid height was gone. The three tracks left lay over the SRAM, where the
scan pins on the south edge had no Metal4 to reach down on. Run
back_top_19 placed them 20 um east of the SRAM and left one track, and the
north end (back_top_18) left 21 tracks in the column's middle, since the
nets that the SRAM's logic adds still crossed there. The placed setup
slack rose from +0.46 ns (back_top_11) to +0.81 ns (back_top_17), as the
nav-bit logic no longer sits between the column's two halves.

back_top_19's partial sign-off failed one rule: the chain on scan_in[0]
started on the port's own net, beside its input buffer, since the scan
inputs get their buffers at the floorplan while they still feed the
partitions. The stitch now starts each chain behind that buffer
(back_top_22).

The overflow left after the SRAM moved, one to three tracks on Metal2 or
Metal4, fell on a different edge in every run (beside the middle channel's
mouth in back_top_19 and back_top_22, at mid column in back_top_20). It
is the column's general load, not one spot: the west column grew back to
580 um, 40 um wider than at four channels, and the global router keeps 40%
of Metal2 and 20% of Metal4 in reserve, against 45% and 25% before. Metal2
carries 20% and Metal4 22% of their tracks over the whole die.

4. Result
=========

The last tracks of overflow sit at partition 1's pin cluster beside the
middle channel (x = 562 um, y = 2,153 um in back_top_25), where the
parameter bus, the balance cells in front of the partition's clock pin and
the scan-enable tree run along the partition's west edge. They moved from
edge to edge, and between Metal2 and Metal4, at every change of reserve,
and never exceeded two tracks once the SRAM stood in the corner. The item
stays open in the sign-off list with its best figure (0 in back_top_21).
The detailed router ends without a violation in every run.

back_top_24 gave SIGNOFF PASS on all 30 checks, but the flat check across
both levels found a skew of 0.708 ns (limit 0.7) and an output hold of
-0.100 ns on ``rd_data`` against the mean-arrival reference. The top's
registers stood 0.35 ns ahead of the partitions' (medians 2.43 and 2.77 ns
at the slow corner): the clock balance had left the top's branches 0.1 to
0.4 ns short of its target, since a delay cell put in front of another
drives a lighter load than the branch that it was measured on. The balance
now measures and plans each branch again until the gap stops shrinking,
and back_top_25 passes every flat check.

.. table:: Table 3. Top before and after the floorplan change

   ==================================  ===============  ===============  ===============
   Figure                              back_top_11      back_top_24      back_top_25
   ==================================  ===============  ===============  ===============
   West column                         540 um           580 um           580 um
   Global-route overflow               398 / 260        2 / 2            1 / 1
   Die (mm2)                           9.181            9.358            9.358
   Setup, sign-off, slow               +0.866 ns [1]    +0.299 ns        +0.256 ns
   Hold, sign-off, fast                +0.081 ns [1]    +0.087 ns        +0.068 ns
   Flat skew, slow                     -                0.708 ns         0.498 ns
   Flat hold, fast / slow              -                -0.047 / -0.100  +0.033 / +0.213
   Flat setup, slow                    -                -0.000 ns        +0.270 ns
   Clock insertion, flat, slow         -                2.942 ns         3.054 ns
   ==================================  ===============  ===============  ===============

[1] Partial sign-off of back_top_19, which has the same partition views.

The worst setup path at sign-off runs from ``rd_ready``, budgeted at half
the period, through the fanout tree to the 64 ``rd_data`` registers in the
east column.

5. Not checked
==============

The column was not tried at 560 um. Runs back_top_12 to back_top_23 were
not signed off, except back_top_19 in a partial run.
