==============================================================================
Stricter antenna check on the merged top
==============================================================================

.. make antenna-strict and its test on a build of commit b554e36

1. Run
======

The top's hand-off GDS (``build/tacna_cie/views/tacna_cie.gds``, the same
file as the flow's ``6_final.gds``) of a build of commit ``b554e36`` was
checked with ``scripts/antenna/strict_antenna.sh``, as ``make
antenna-strict`` runs it. The GDS holds the four partitions, their sixteen
strips and the nav-bit SRAM, and 618 ``sg13g2_antennanp`` diodes that
``flow/tacna_cie/global_route.tcl`` placed beside the partition pins and
the top gates that partition outputs drive. The script builds the stricter
deck from the kit's ``antenna.drc`` at run time. Each layer's area then
counts toward a net's ratio only while no diffusion larger than 0.16 um2 is
joined through that layer or a lower one, and every net is judged against
the limits without a diode (Ant.b, 200 for metal, and Ant.d, 20 for vias).

The layout was not run again. To see which diodes matter, the same check
ran on a copy of the GDS from which all 618 partition diodes were deleted
at their DEF locations, and the kit's own deck ran on that copy too. Table
1 gives the results.

.. table:: Table 1. Antenna runs on the merged top

   ================================  ==========  ========  ========  ========  ================
   GDS                               Deck        Over 200  Over 220  Largest   Time
   ================================  ==========  ========  ========  ========  ================
   hand-off GDS                      stricter    0         0         none      849 s, 4 threads
   hand-off GDS                      stricter    0         0         none      702 s, 3 threads
   copy without partition diodes     stricter    24        20        696.18    788 s, 3 threads
   copy without partition diodes     kit's       0         0         none      787 s, 2 threads
   ================================  ==========  ========  ========  ========  ================

The check passes on the hand-off GDS with no item in any rule, in 2.8 GB
at most. A third run on four threads took 752 s, so more threads do not
shorten it. Its record ends:

::

    largest  none over a limit
    count    0 over the limit, 0 over the bar, 0 items of rules without a ratio
    seconds  849
    antenna-strict: PASS, 0 nets over the limit and none over the bar

The first run with the Makefile's relative paths failed. KLayout takes a
relative report path from the layout's folder, could not save its report
there, and still exited 0. The script stopped on the missing report, and
it now makes every path absolute.

2. Nets that rely on their diodes
=================================

Without the partition diodes 24 nets pass the limit of 200 and 20 pass
the bar of 220, all in Ant.b. Ten are partition inputs, whose gates lie
inside the partition, and fourteen are partition outputs that drive a top
gate. The kit's deck passes every one of them, because each has a driver
somewhere on the finished net. Table 2 gives the six largest.

.. table:: Table 2. Largest ratios without the partition diodes

   ======  ===========  ====================================  =============================
   Ratio   First over   Partition pin                         Gate
   ======  ===========  ====================================  =============================
   696.18  Metal4       ``u_partition_0/cfg_addr[0]``         ``hold4340`` in the partition
   516.33  Metal4       ``u_partition_2/ev_epoch_done``       top ``rebuffer5185``
   496.17  Metal4       ``u_partition_1/ev_saturate``         top ``saturate_event[1]`` flop
   463.28  Metal4       ``u_partition_3/in_channel[2]``       ``input2622`` in the partition
   447.62  Metal4       ``u_partition_3/cfg_data[7]``         ``input2612`` in the partition
   404.98  Metal4       ``u_partition_0/cmd_clear``           ``input2616`` in the partition
   ======  ===========  ====================================  =============================

The largest is ``net9335``, from ``rebuffer9336`` in the west column to
``cfg_addr[0]`` of partition 0. The driver stands 500 um north of the pin.
The route runs down on Metal2, climbs to Metal4 and makes a 2.4 um jog on
Metal5 before its last 324 um on Metal4 and 29 um on Metal3 to the pin, so
the driver joins the pin's side only once Metal5 is etched. Until then
those wires and the partition's Metal1 and Metal2 stub charge the 0.11 um2
input of ``hold4340`` alone. The Metal4 run gives 594 of the 696. Its diode
(``partition_diode_2``) joins on Metal1 beside the pin and takes every layer
from Metal3 up out of the count.

3. Fix
======

No net of the build passes the limit, so no change to the diode placement
in ``flow/tacna_cie/global_route.tcl`` or to the partition's flow is
proposed. The diodes are needed, as section 2 shows, and each must reach
its pin through layers no higher than the pin's own (Metal3).

4. Planted fault on the release 1.0 layout
==========================================

On that layout ``make test-antenna-strict`` deleted ``partition_diode_2`` from a copy of
the GDS and checks the net of ``u_partition_0/cfg_addr[0]``. The whole deck
takes over ten minutes, so both copies are cut to a flat window that holds
the net's wires at the top and inside the partition, widened by 10 um,
with no more of the partition than the net needs (21,243 um2 in all). With
the diode the window passes. Without it the window fails with the ratio
that the whole top without diodes gave:

::

    PASS window with the diode passes
    PASS window without the diode fails: largest  696.18 (Ant.b, limit 200) at (605.57, 523.42) in tacna_cie

The window with the diode lists one net at 213.78, a top net that the
window cuts off from its driver. It lies under the bar, and the whole top
has no such net. The test also feeds the reader a truncated report, a
missing section, an unknown value and an absent report, and the script an absent and an
unreadable GDS and a time limit of 2 s. Each must fail. All nine cases
gave the expected result, in under half a minute.

5. Not checked
==============

The planted fault was not run on the whole top, only in the window and as
part of the copy without all partition diodes. The check runs on the
merged top, and the partition's GDS was not checked alone. Neither
``make antenna-strict`` nor its test was run through make here, since the
build's stamps hold another folder's paths and make would run the layout
again. Both scripts ran directly on the build's files with the Makefile's
settings.

6. Release 1.1 layout
=====================

On the replanned top of back_top_38 the check passes again: no net over
200, 983 s in a working build and 844 s in the release run. With all 624
partition diodes removed, 38 nets pass 200 and 35 pass 220, the largest
750.41 on Metal2 at (1925.40, 1049.03) um in the east column, where a
partition's drain output drives a readout gate.

The test's pin of the release 1.0 layout no longer serves. The parameter
registers now stand elsewhere in the west column, so the net of
``u_partition_0/cfg_addr[0]`` stays under the bar without its diode, and
the window around it cut other nets whose drivers it left out (up to
1216.93 with the diode in place). In the release run ``make
test-antenna-strict`` therefore failed two of its nine cases. The test
now removes the diode of ``u_partition_1/scan_in[0]`` (``partition_diode_309``)
from a copy of the whole top and runs the whole deck on it, with the
record of ``make antenna-strict`` as the clean case. That net passes the
bar without its diode in the whole top:

::

    largest  377.50 (Ant.b, limit 200) at (531.57, 1387.68) in tacna_cie
    count    1 over the limit, 1 over the bar, 0 items of rules without a ratio
    antenna-strict: FAIL, 1 nets over the bar, 0 other items

The test takes as long as the check itself, about 14 minutes.
