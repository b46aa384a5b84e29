==============================================================================
Top west column and the nav-bit SRAM
==============================================================================

.. Runs floor_top_7 and floor_top_8, with the route trial of floor_top_6

1. Cause
========

A trial global route of floor_top_6 (``make route-trial-tacna_cie``) could
not finish. The nav-bit SRAM blocks Metal1 to Metal4 over 417 um of the
480 um west column, and it stood across the mouth of the middle channel:

::

    [WARNING GRT-1285] 389 nets must cross the edge of the area from (0.0, 2253.6) to (489.6, 4407.5) um,
    but at these settings the router counts 342 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Run floor_top_7 moved the SRAM down until its top edge lies 20 um below the
channel, which opened the channel's mouth but left the column's cut as
narrow (420 nets against 338 tracks).

2. Fix
======

The west column is 540 um wide in floor_top_8. The extra 60 um add about 250
Metal2 and Metal4 tracks past the SRAM. The die grows to 2056.80 um, which is
still less than the plan's 2.13 mm, because the synthesized partition is
smaller than planned. The SRAM keeps its place below the channel.

.. table:: Table 1. Top before and after the wider column

   ==============================  ===============  ===============  ===============
   Figure                          floor_top_6      floor_top_7      floor_top_8
   ==============================  ===============  ===============  ===============
   West column (um)                480              480              540
   SRAM top below the channel      across it        20 um            20 um
   Die width (um)                  1996.32          1996.32          2056.80
   Trial global route              GRT-0116         GRT-0116         finished
   Nets across the column's cut    389 / 342        420 / 338        fits
   against tracks
   Edges over adjusted capacity    -                -                535, by 740
                                                                     tracks
   clk_core setup, slow (ns)       0.23             0.24             0.18
   Hold, fast (ns)                 0.145            0.146            0.145
   ==============================  ===============  ===============  ===============

All 382 congestion regions of floor_top_8 lie in the west column between
2,000 and 2,500 um, beside the SRAM and the middle channel, and every edge
over its adjusted capacity (0.7 of the tracks) still has free tracks.

3. Not checked
==============

The trial route does not write the database, and detailed routing has not
been run, so whether the congested edges route without violations is open.
The specification's floorplan still gives a 480 um west column.
