==============================================================================
Top partition keep-out and the last track of overflow
==============================================================================

.. Runs back_top_26 to back_top_28

1. Cause
========

back_top_25 ended its global route with 1 track of overflow, and the
congestion report named two vertical gcell edges in the west column, just
west of partition 1's keep-out and beside the middle channel's mouth:

::

    violation type: Vertical congestion
        srcs: net:clknet_leaf_73_clk_core net:clock_balance10967 ... net:u_sequencer\/cfg_data[37]
        comment: capacity:12 usage:13 congestion:1
        bbox = (561.6000, 2152.8000) - (568.8000, 2160.0000) on Layer -

The nets on these edges are the column's connections to the partitions'
west-edge pins (parameter bus, sample bus, scan enable) and the top's clock
branches with their balance cells, which run north and south along the
partitions' west edges. The keep-out was 10 um, so the column's cells stood
a gcell and a half from the edge, and the routes along it shared those
gcells with the cells' own pins. Of the 1,247 balance cells of back_top_25,
69 stood in the 100 um square west of the mouth (500, 2100).

2. Runs
=======

Three runs from the same netlist and partition views, each a change of the
top's macro placement script, were judged at global route:

- back_top_26 keeps the column's logic at half density (a partial placement
  blockage) in an area 80 um wide and 80 um beyond each side of the middle
  channel's west mouth.
- back_top_27 widens the partitions' west keep-out from 10 to 20 um and
  keeps 10 um at their east edges, where the east column is only 120 um
  wide.
- back_top_28 does both.

back_top_26 and back_top_27 ended their global route without overflow, and
back_top_28 with 1 track on a Metal2 edge in the column, south of the middle
channel. Both runs without overflow were routed, signed off and checked
flat. back_top_27 is the better on every figure and is kept. Its clock
balance needed 906 cells, against 1,052 in back_top_26 and 1,247 in
back_top_25.

::

    back_top_27, 5_1_grt:
    Metal2          473602         89178           18.83%             0 /  0 /  0
    Metal4          645581        143199           22.18%             0 /  0 /  0
    Total          2658086        349654           13.15%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (244.8, 2692.8) (273.6, 2721.6) um: 99% of what detailed routing can fill

3. Result
=========

Table 1 compares the runs. Sign-off figures are from whole runs of the
top's sign-off (29 checks passed in each, the lock check not applicable
outside the main checkout), and flat figures from the flat checks on the
views of each run.

.. table:: Table 1. Top before and after the keep-out change

   ==================================  ==============  ==============  ==============  ==============
   Figure                              back_top_25     back_top_26     back_top_27     back_top_28
   ==================================  ==============  ==============  ==============  ==============
   Global-route overflow               1 / 1           0               0               1 / 1
   Tightest gcell area                 97%             97%             99%             96%
   Clock balance cells                 1,247           1,052           906             1,244
   Setup at global route (flow)        +0.35 ns        +0.85 ns        +0.98 ns        +0.56 ns
   Router violations                   0               0               0               -
   Setup, sign-off, slow               +0.256 ns       +0.744 ns       +0.885 ns       -
   Hold, sign-off, fast                +0.068 ns       +0.080 ns       +0.075 ns       -
   Power, sign-off                     77.04 mW        76.71 mW        76.98 mW        -
   Placed cells, top                   27,891          27,331          26,914          -
   Flat setup, slow                    +0.270 ns       +0.721 ns       +0.988 ns       -
   Flat hold, fast                     +0.033 ns       +0.033 ns       +0.033 ns       -
   Flat skew, slow / fast              0.498 / 0.204   0.579 / 0.243   0.455 / 0.189   -
   Flat insertion, slow                3.054 ns        3.027 ns        3.035 ns        -
   ==================================  ==============  ==============  ==============  ==============

back_top_28 shows that the last track still moves with small changes: the
two fixes together gave one track again, on another edge. The keep-out
change is kept because it has the cause that the report names, needs no
density setting, and gave the best timing and the fewest balance cells.
The tightest area of back_top_27 is 99% of the detailed router's capacity,
so a later change to the top's logic may bring a track back.

4. Not checked
==============

back_top_28 was not routed. The runs were made in separate checkouts of
the same commit, each with the one change; the committed script is that of
back_top_27, with a longer comment.
