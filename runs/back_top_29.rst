==============================================================================
Top replanned by data flow on a smaller outline
==============================================================================

.. Runs back_top_29 to back_top_38

1. Starting point
=================

Release 1.0 (the layout of back_top_27) has a die of 2,108.64 x 4,437.72 um
(9.358 mm2) with a 580 um west column and a 120 um east column. The placer
gathered the west column's logic in one block round the correlator pins at
a target density of 0.60. Counting every net whose pins in a column span a
horizontal line (``scripts/report_crossings.tcl`` on ``3_place.odb``) gives
712 nets at y = 2,400 um in the west column, and fewer than 200 at its ends.
The router's tightest area in that run was 99% of what detailed routing
can fill:

::

    [INFO GRT-9011] Tightest area (244.8, 2692.8) (273.6, 2721.6) um: 99% of what detailed routing can fill

The goal was a die of at most 8.6 mm2. With the partition column fixed, that
leaves 528 um for both side columns together, for example a west column of
440.16 um (the nav-bit SRAM in MX, 416.64 um, and the 20 um keep-out) and
an east column of 87.84 um.

2. Attempts at 8.6 mm2
======================

Three plans were placed at a 440 um west column, each from a different
reading of the data flow. In all three the scan pins lie on the south edge
of the east column, the register port's ``clk_reg`` side and its
synchronizers stand in a region under the north pins, and each partition's
distribution, command and event registers stand in a small region beside
that partition's pin cluster (``flow/tacna_cie/slices.tcl``).

- back_top_29 also put each channel's parameter and nav-bit state, with
  every gate whose loads lay inside, in the slice of its partition
  (channel c with partition c mod 4). The register read-back, nav-bit
  lookup and refill muxes mix the channels of all four partitions in their
  first gates, so they were left between the slices and their inputs ran
  the column's length: 700 to 891 nets crossed at every height from 600 to
  3,700 um.
- back_top_31 placed the register map, the channel state, the parameter
  load and the register port's core side in one block under the register
  port, at a density of 0.48, with the gates that read only its registers.
  The column's south half fell to about 200 nets, but the block's own
  fabric (write data and address trees from the register port, read-back
  muxes, reset and scan enable trees) gave 851 nets inside it. The flow's
  global route of the same plan at 440.16 um ended with 2,404 tracks of
  overflow.
- back_top_32 left the shared logic free and spread it at a target density
  of 0.28, which took the peak to 664 nets (686 at 440.16 um). Its global
  route after the clock tree ended with 99 tracks of overflow, 97 of them on
  TopMetal1, at y = 2,200 to 3,000 um, and 4.00 m of wire against 2.99 m in
  back_top_27.

A fourth placement (back_top_30, target density 0.40 without the block)
gave 713 nets. Table 1 gives the figures.

.. table:: Table 1. Plans at a 440 um west column

   ============  =====================================  ==========  ===================  ==========
   Run           Plan                                   Peak nets   Global route         Wire (m)
   ============  =====================================  ==========  ===================  ==========
   back_top_27   release 1.0, 580 um, density 0.60      712         0, tightest 99%      2.99
   back_top_29   channel state in partition slices      891         not routed           -
   back_top_30   port slices, density 0.40              713         not routed           -
   back_top_31   north block at 0.48                    851         2,404 tracks         -
   back_top_32   port slices, density 0.28              686         99 tracks, 106%      4.00
   ============  =====================================  ==========  ===================  ==========

The crossings come from logic that every plan must carry across the column:
the register port's write data and address fan out to 3,300 per-channel
registers, the read-back and lookup muxes gather them again, and the reset,
scan enable and gated clock trees reach all of them. The RTL was left as it
is. No plan at 440 um brought the peak near the 540 nets that the 580 um
column carried in back_top_27 scaled to 440 um, and the global routes agree,
so the 8.6 mm2 goal is missed.

3. Smallest outline that routes clean
=====================================

The plan of back_top_32 was then placed and routed at wider west columns.
At 480 um (back_top_33) the global route left one track on a gcell under
``u_partition_0``, in the 3.78 um die margin below the partition column,
which the scan routes from the south-east pins used as a way west. Both
margins above and below the partition column are now closed to routing, so
these routes take the channels. Table 2 gives the runs.

.. table:: Table 2. West column width, plan of back_top_32

   ============  ==========  ==========  =========  ==================  ==========  ========
   Run           West (um)   Die (mm2)   Peak nets  Global route        Tightest    Setup
   ============  ==========  ==========  =========  ==================  ==========  ========
   back_top_32   440.16      8.593       686        99 tracks           106%        -
   back_top_36   460.32      8.682       645        0                   98%         met
   back_top_35   480.00      8.770       658        1 track (Metal4)    98%         met
   back_top_33   480.00      8.770       651        1 track (margin)    91%         met
   back_top_37   500.16      8.859       673        0                   93%         met
   back_top_34   520.00      8.947       663        0                   103%        met
   ============  ==========  ==========  =========  ==================  ==========  ========

back_top_33 and back_top_34 ran before the margins were closed, and their
tightest areas lay in the margin under ``u_partition_0``. Setup "met" is the
flow's final report (no negative slack at the slow corner). At 460 and 480
um the column sits at 98% of what detailed routing can fill, and whether a
track overflows changes with the smallest change of placement. At 500.16
um the tightest area is 93%, and that width is kept (Tacna-CIE layout,
section 3.1, gives the derivation).

back_top_37 passed sign-off but for one item: the slew at the partitions'
``scan_mode`` pins and on its repair buffers, 1.034 ns against 0.996 ns at
the slow corner. Repair had buffered the net as a chain of small cells to
the flow's own estimate, and sign-off's slow corner scales wire
capacitance by 1.12. Repair now keeps slews 20% under their limits
(``SLEW_MARGIN``). back_top_38 ends its global route without overflow at
95% in its tightest area, with 3.90 m of wire, and is the layout of
release 1.1.

::

    back_top_37, sign-off:
    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst u_partition_2/scan_mode 1.034 ns (at most 0.9961)
    back_top_38, 5_1_grt:
    [INFO GRT-9011] Tightest area (374.4, 3240.0) (403.2, 3268.8) um: 95% of what detailed routing can fill

4. Ratio of local load to crossings
===================================

The usable vertical tracks of a column are its width over the pitch of
Metal2 (0.48 um), Metal4 (0.48 um) and TopMetal1 (2.28 um), less the
router's reserves of 0.40, 0.15 and 0.15: 3.394 tracks per um. Table 3
divides the peak crossings by them and sets the router's tightest area
against that average.

.. table:: Table 3. Router load against crossings

   ============  ==========  =========  ==============  ==========  ======
   Run           West (um)   Peak nets  Average load    Tightest    Ratio
   ============  ==========  =========  ==============  ==========  ======
   back_top_27   580.00      712        36.2%           99%         2.74
   back_top_32   440.16      686        45.9%           106%        2.31
   back_top_36   460.32      645        41.3%           98%         2.37
   back_top_35   480.00      658        40.4%           98%         2.43
   back_top_37   500.16      673        39.6%           93%         2.35
   ============  ==========  =========  ==============  ==========  ======

The replanned runs load the router less for the same crossings than the
release did, because the block round the correlator pins is gone. By
back_top_27's ratio with a 5% margin, the replanned column would need
673 x 2.74 x 1.05 / 3.394 = 571 um. The 500.16 um column was taken on the
replanned runs' own global routes instead, which is stated as a departure
from that rule.

5. Not run
==========

back_top_29 and back_top_30 were judged at placement only. The runs at 460,
480 and 520 um were not signed off.
