==============================================================================
Tacna-CIE layout
==============================================================================

.. Floorplan, grid, scan, placement and the partition's back end as the flow builds them

1. Design
=========

Both levels run the ORFS flow with the project's own hooks (``flow/``), from
the synthesized netlist and the functional constraints, to global and
detailed placement. The partition is placed first. Its placed database then
gives the abstract LEF and one Liberty view per corner, each written in a
session of its own, and the top reads the partition through them. The
partition goes on through the clock tree and routing to its GDS and
hand-off views (sections 7 and 8), which replace the placed abstract at the
top once they exist. The design has five channels in each of its four
partitions, 20 channels of 51 taps in all. Sizes in this document follow
from the specification's floorplan (Tacna-CIE specification, section 7) and
from the netlists at five channels, and each measured figure names the run
that it comes from.

.. figure:: images/cie_partition_placed.png

   Placed partition at five channels (run back_partition_15), with the
   strips, the capture bands along their pin edges, the placement density
   and the TopMetal1 supply straps.

2. Partition
============

2.1 Outline
-----------

The outline is computed from the netlist before the floorplan is made. Every
flip-flop counts with the area of its scan twin, because the swap follows in
the same step. The core area is the cell area plus the strip area divided by
0.52. The width is the square root of 1.3 times that area, rounded to whole
sites of 0.48 um, and the height is the area over the width, rounded to
whole rows of 3.78 um. One row of margin (3.84 um across, 3.78 um along the
rows) keeps the edge rails inside the die. A core narrower than two strips
side by side is widened to them at the same ratio.

For the netlist of run back_partition_15 the core area comes to
(173,571 + 602,601) / 0.52 = 1,492,638 um2. The width is
sqrt(1.3 x 1,492,638) = 1,392.99 um, which rounds to 2,902 sites or
1,392.96 um, and the height is 1,492,638 / 1,392.96 = 1,071.56 um, which
rounds to 283 rows or 1,069.74 um. Two strips side by side take
2 x 685.49 = 1,370.98 um, so the core is 21.98 um wider than they are and is
not widened. Each strip is 219.77 um high, which leaves a band of
1,069.74 - 2 x 219.77 = 630.20 um between the pin edges. Table 1 gives the
outline.

.. table:: Table 1. Partition outline, run back_partition_15

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   Cells after the scan swap       173,571 um2
   Strips                          602,601 um2
   Core                            1,392.96 x 1,069.74 um
   Core ratio                      1.302:1
   Die                             1,400.64 x 1,077.30 um
   Die area                        1.5089 mm2
   Die area goal of sign-off       1.48 to 1.54 mm2
   Band between the pin edges      630.20 um high
   ==============================  ======================

2.2 Strips and keep-outs
------------------------

The strips are found by master and path and placed flush with the core's
corners as table 2 gives, so that every pin edge faces the band. Each strip
carries a placement blockage 17.5 um deep beyond its pin edge and 10 um wide
beyond its inner end, and rows are cut to the same distances. Beyond the pin
keep-out, a band 30 um deep holds the strip's 32 read-data capture flops and
no other cell.

.. table:: Table 2. Strip placement

   ===============================  =====  ======  ===========  =========
   Instance                         Row    Column  Orientation  Pins face
   ===============================  =====  ======  ===========  =========
   u_accumulator/u_bank0_i/u_macro  north  west    R0           south
   u_accumulator/u_bank0_q/u_macro  north  east    R0           south
   u_accumulator/u_bank1_i/u_macro  south  west    MX           north
   u_accumulator/u_bank1_q/u_macro  south  east    MX           north
   ===============================  =====  ======  ===========  =========

2.3 Pins
--------

Signal pins lie on Metal3, 1.2 x 0.24 um, 4.2 um apart. ``clk_core`` takes
the middle of the west edge. The samples and commands run north from it, and
the reset, parameters, events and scan run south. The drain port is centred
on the east edge.

2.4 Placement
-------------

The partition is placed at a target density of 0.46. Its logic fills about
a quarter of the band, so a density a little under one half keeps it near
the strip pins and the port edges. At 0.50, the setting of four channels,
the placer packed the sine and cosine logic of the NCOs under the TopMetal1
strap at x = 818.4 um. The strap's via stacks down to the Metal1 rails take
about half of the Metal2 tracks in that gcell, and the global route ended
with one Metal2 edge a track over its adjusted capacity (run
back_partition_13). A Metal2 adjustment of 0.55 in place of 0.60 left the
same edge over (run back_partition_14), since the via stacks set its
capacity. At 0.46 the logic spreads a little further over the band, and the
global route ends without overflow (run back_partition_15).

3. Top
======

3.1 Outline
-----------

The die follows from the partition's abstract and the widths of the two
side columns, as table 3 gives. Its height is four partitions and three
40 um channels, rounded up to whole rows, and its width is the west column,
the partition and the east column, each a whole number of sites. The margin
round the core is the partition's::

    core width  = 440.16 + 1,400.64 + 87.84 = 1,928.64 um  =  4,018 sites
    core height = 4 x 1,077.30 + 3 x 40 = 4,429.20 um  ->  1,172 rows = 4,430.16 um

and a die of 1,936.32 x 4,437.72 um, or 8.593 mm2, under the goal of
8.6 mm2, 3.0% under release 1.1 and 8.2% under release 1.0.

.. table:: Table 3. Top outline

   ============================  ======================  ======================  ======================
   Figure                        Release 1.0             Release 1.1             Release 1.2
   ============================  ======================  ======================  ======================
   Partition abstract            1,400.64 x 1,077.30 um  1,400.64 x 1,077.30 um  1,400.64 x 1,077.30 um
   West column                   580 um                  500.16 um               440.16 um
   East column                   120 um                  87.84 um                87.84 um
   Channels between partitions   40 um                   40 um                   40 um
   Core                          2,100.96 x 4,430.16 um  1,988.64 x 4,430.16 um  1,928.64 x 4,430.16 um
   Die                           2,108.64 x 4,437.72 um  1,996.32 x 4,437.72 um  1,936.32 x 4,437.72 um
   Die area                      9.358 mm2               8.859 mm2               8.593 mm2
   ============================  ======================  ======================  ======================

The east column holds the readout (about 60,000 um2 of cells) and the
scan pins, which take 20 x 3.84 = 76.8 um of its south edge, so 87.84 um
(183 sites, 77.84 um clear of the keep-out) is its floor. The west column's
floor is the nav-bit SRAM in MX with the partition keep-out, 416.64 + 20 =
436.64 um, and its width is set by the routes that cross it from north to
south. 440.16 um (917 sites) is the widest column that the goal allows.

Those routes are counted on the placed database as the nets whose pins in
the column span a horizontal line (``scripts/report_crossings.tcl``,
every 100 um, ``make report-crossings``). The usable vertical tracks are
the column's width over the pitch of Metal2 (0.48 um), Metal4 (0.48 um)
and TopMetal1 (2.28 um), less the global router's reserves of 0.40, 0.15
and 0.15, which is 3.394 tracks per um, or 1,494 at 440.16 um. The peak
count over those tracks is the column's average load at its busiest
height. The router's load is higher where the routes gather, and the ratio
of its tightest area to that average calibrates one against the other.
The rule for a width is

    peak x ratio x 1.05  <=  3.394 x width

with a 5% margin. On the runs that routed the ratio came out as table 4
gives.

.. table:: Table 4. Router load against crossings

   ============  ==========  =========  ==============  ==========  ======
   Run           West (um)   Peak nets  Average load    Tightest    Ratio
   ============  ==========  =========  ==============  ==========  ======
   back_top_27   580.00      712        36.2%           99%         2.74
   back_top_32   440.16      686        45.9%           106%        2.31
   back_top_36   460.32      645        41.3%           98%         2.37
   back_top_35   480.00      658        40.4%           98%         2.43
   back_top_37   500.16      673        39.6%           93%         2.35
   back_top_49   440.16      620        41.5%           91%         2.19
   release 1.2   440.16      620        41.5%           92%         2.22
   ============  ==========  =========  ==============  ==========  ======

Release 1.0's ratio of 2.74 came from a plan that gathered the column's
logic round the correlator pins. Release 1.1 spread that logic along the
column and took its width, 500.16 um, from its own global routes (ratios
2.31 to 2.43); by 2.74 it would have needed 571 um. Its peak stayed
at about 650 nets or more wherever the logic stood, because the register
map, the nav-bit state and the parameter load indexed the channels by
channel number, so that their first gates mixed all four partitions
(runs back_top_29 to back_top_38).

Release 1.2 keeps each partition's channel state in a channel group beside
it (Tacna-CIE specification, section 5.2). With synthesis keeping the
groups apart the peak fell to 620 nets at y = 2,000 um (524 at mid
height), and with the groups' regions given up before the clock tree
(section 3.2) the global route ends without overflow at 91% (back_top_49)
and 92% (back_top_52 and the release 1.2 run, whose layout is the same).
The ratio that release 1.2 uses is the largest of these global routes of
its plan, 2.22 from the release 1.2 run: the peak then needs
620 x 2.22 x 1.05 = 1,445 of the 1,494 tracks, 3.3% in hand beyond the
5% margin. By release 1.0's ratio of 2.74 it would need 1,784, so this
width rests on the plan's own global routes, as release 1.1's did, and on
the global route ending at most 95% full before detailed routing. Table 5 gives the runs
that set the width; the run record of back_top_39 has the crossings by
kind.

.. table:: Table 5. West column width

   ============  ==========  ==========  =========  ==================  ==========
   Run           West (um)   Die (mm2)   Peak nets  Global route        Tightest
   ============  ==========  ==========  =========  ==================  ==========
   back_top_32   440.16      8.593       686        99 tracks           106%
   back_top_37   500.16      8.859       673        0                   93%
   back_top_38   500.16      8.859       674        0                   95%
   back_top_44   440.16      8.593       620        2 tracks            102%
   back_top_48   460.32      8.682       597        1 track             101%
   back_top_49   440.16      8.593       620        0                   91%
   release 1.2   440.16      8.593       620        0                   92%
   ============  ==========  ==========  =========  ==================  ==========

back_top_38 is the layout of release 1.1. back_top_49 is the plan of
release 1.2, whose layout adds the scan enable trunk and partition output
buffers of back_top_52 (Tacna-CIE top clock tree, routing and hand-off,
sections 2 and 4).

.. figure:: images/tacna_cie_placed.png

   Placed top (release 1.2 run), with the 440.16 um west column, the
   nav-bit SRAM in its south-west corner and the density of the west and
   east columns.

3.2 Placement
-------------

The partitions stand in R0 at the core's west column edge, ``u_partition_0``
at the south, with a keep-out 20 um wide at their west edges and 10 um
wide at their east edges, and the channels closed to cells. The die's
3.78 um margins above and below the partition column are closed to routing,
because the scan routes from the south-east pins crowded the margin under
``u_partition_0`` (run back_top_33). The nav-bit SRAM stands in MX, flush
with the core's west and south edges, so that its pins face north into the
column. It carries a placement blockage 17.5 um deep beyond its pin edge
and 5 um wide round its other sides.

Five kinds of region hold the top's logic where its data goes:

- ``register_port``: the ``clk_reg`` side of the register port
  (``u_regport_reg``, ``u_reg_reset`` and the gates that feed only them),
  across the column under the register pins.
- ``slice_0`` to ``slice_3``: each partition's distribution, command and
  event registers and the gates that feed only them, 120 um wide, 30 um
  clear of the partition keep-out and centred 30 um south of the
  partition's middle, where its west pins gather.
- ``group_0`` to ``group_3``: each channel group (``u_channels_p``) with
  the gates whose loads all lie in the group and those that read only the
  group, from the core's west edge to 10 um short of the slice, centred
  on its partition's middle.
- ``readout_port``: the readout's valid and last flags, word count and
  read pointer, which take ``rd_ready`` through the pop decision, with the
  gates that feed only them, across the east column and centred on the
  readout pins. The data register stays out of it, because its read
  multiplexers would draw the word buffer away from the partitions'
  drain pins.
- Each region is sized to its cells at a density of 0.35 (0.25 for a
  slice, ``GROUP_DENSITY`` for a group, 0.35 in this release).

The legalizer keeps every cell outside a region's group out of the
region, which would push the repair, clock and port buffers that belong
inside it out. Before each legalization (``flow/tacna_cie/regions.tcl``),
a cell that belongs to no group and lies in a region joins that region's
group. The channel groups' regions shape the global placement only and
are given up before the clock tree: with them kept, the clock tree's
buffers, its balance cells and the hold cells of the groups' registers,
placed beside those registers, were moved to the nearest site outside the
region, and 1,665 of them stood in the 12 um strip along the regions'
east edges, where the global route overflowed (back_top_44; run record of
back_top_39, section 4). The rest of the column's logic is placed at a
target density of 0.28, so that it spreads along the column instead of
gathering round the correlator pins at 0.60 as in release 1.0. A core
reset tree of three levels (``flow/tacna_cie/reset_tree.tcl``) takes the
core reset to the groups before the clock tree, in place of the chain of
about 60 buffers that repair had strung along the column and that missed
recovery by 0.72 ns (back_top_39).

3.3 Pins
--------

West and east pins lie on Metal3, 4.2 um apart, and north pins on Metal4,
4.8 um apart. ``clk_core`` takes the middle of the west edge with the
correlator inputs beside it, and the readout is centred on the east edge.
The register port pins run along the north edge over the west column,
starting 10 um from the core's west edge. The nav-bit SRAM fills the west
column's south edge and blocks Metal4 over its width, so the scan pins run
along the south edge of the east column, on Metal4 3.84 um apart, starting
10 um east of the partitions.

4. Power grid
=============

Table 6 gives the grid of each level. Every SRAM has a macro grid of Metal5
straps, 2 um wide, that cross its upright Metal4 supply pins and join the
TopMetal1 straps above. The partition band has no Metal5 straps (run
floor_partition_grid).

.. table:: Table 6. Grid

   =============  ============================  ===============================
   Level          Straps                        Supply pins
   =============  ============================  ===============================
   cie_partition  Metal1 rails 0.44 um;         TopMetal1
                  TopMetal1 3.6 um every
                  50.16 um; Metal5 over strips
                  every 30 um
   tacna_cie      Metal1 rails and TopMetal1    TopMetal2
                  in the columns;
                  TopMetal2 5 um every 60 um;
                  Metal5 over the nav-bit SRAM
                  every 20 um
   =============  ============================  ===============================

5. Scan
=======

After the floorplan and before the grid, every flip-flop is replaced by its
scan twin (``sg13g2_dfrbp`` and ``sg13g2_dfrbpq`` by ``sg13g2_sdfrbp`` and
``sg13g2_sdfrbpq``) with its test enable on ``scan_en``, and the constraints
are read again so that their exceptions bind to the new instances. After
global placement the chains are stitched by location, as table 7 gives. A
chain is ordered along a serpentine that runs east through its lower half
and back west through its upper half. The last flop of a segment is the
nearest one to its end that has a reset and is not a first synchronizer
stage, so that a scan output is known after reset in function mode. Each
scan output port is driven through a buffer of its own beside its pin,
because placement buffered the other ports before the chains existed. The
top's scan inputs get their port buffers at the floorplan, while they still
drive the partitions, so each top chain starts behind that buffer. A flop
on the port's own net fails sign-off's port-buffer rule wherever no repair
buffer happens to come between, as the chain on ``scan_in[0]`` did in run
back_top_19.

.. table:: Table 7. Scan chains

   =============  ======  ==================================================
   Level          Chains  Order
   =============  ======  ==================================================
   cie_partition  2       chain 0 south half, chain 1 north half
   tacna_cie      8       clk_core flops in eight bands from south to north,
                          east column first, each then feeding
                          u_partition_p scan_in[j]
   tacna_cie      1       clk_reg flops
   =============  ======  ==================================================

6. Check
========

``make check-floorplan`` holds each placed database and its settings to the
rules of ``scripts/check_floorplan.tcl``. The partition's utilization must
lie within 3 points of 52% and its outline ratio within 0.02 of 1.3. Each
macro must have its orientation, its flush edges within 0.5 um of the core
edges and its pins facing the logic, with a keep-out of at least 10 um past
the pin edge that is free of cells and Metal5 straps across it. The macros
must lie inside the die, on the manufacturing grid and apart, and every
supply pin must be connected. Pins must lie on their edges, the middle pins
within 250 um of the middle, and signals and supplies on their layers. Each
strip's capture flops must lie within 100 um of its pins. At the top the
check holds the partition column, the channels, the side columns and the
register port, and it requires the nav-bit SRAM in MX with its lower left
corner on the core's south-west corner. Every flop and clock gate must take
its test enable from ``scan_en``, and every chain is traced from
``scan_in`` to ``scan_out``. ``make test-check-floorplan`` plants a turned
strip, a pin on the wrong edge and a cell in a keep-out into the partition's
DEF and requires the check to fail on each.

7. Partition clock tree and routing
===================================

7.1 Scan enable
---------------

``scan_en`` is held constant in both modes, so placement repair only keeps
its fanout within the limit of 8, in a chain up to 12 buffers deep. Ahead of
the clock tree the chain is removed and the net is built again as a tree
(``flow/common/scan_enable.tcl``, which the top uses too). Its loads, the
flops and the clock gates, are halved across their longer side until each
group fits the fanout limit, and each leaf group spans at most 200 um. At
four channels, in run back_partition_12, the tree had 234 buffers in 3
levels for 1,493 loads (1,478 flops and 15 clock gates). Each group is
driven by a buffer at its centre, ``sg13g2_buf_4`` at the leaves and
``sg13g2_buf_8`` above. The buffers and their nets are kept from later
repairs, because repair leaves the nets of a port under case analysis alone
and the tree must keep the slew limit by itself.

7.2 Clock tree
--------------

Before the tree is built, every clock gate is moved to the centre of the
cells that its gated clock reaches and the design is placed again in
detail (``flow/common/clock_gates.tcl``, which the top runs too). The
placer sets a gate beside the logic of its enable, because it weighs the
gated clock net like any other net, and the tree builder then has to
carry the gated clock from there to every register behind the gate. The
move lengthens only the enable net, which has the whole period. The move
runs ahead of the scan enable tree, which reaches the gates' test
enables. On the partition's release 1.4 RTL of commit 7587d2e, the move
lowered the power from 13.130 mW (run back_partition_24) to 13.008 mW
(back_partition_25), with setup at +0.993 ns against +0.996 ns and hold
at +0.077 ns against +0.103 ns. Both runs are partial sign-offs of
power, slack, clocks and electrical, and back_partition_25 passed all
four.

Table 8 lists the tree's settings and the repair's. The skew bound and
the timing repair follow the tree, after the constraints are read again
on it, so that the port budgets count from the registers' mean clock
arrival.

.. table:: Table 8. Clock tree and repair settings

   ===========================  ============  ===================================
   Setting                      Value         Reason
   ===========================  ============  ===================================
   ``CTS_CLUSTER_SIZE``         8             the kit's fanout limit
   ``CTS_BUF_DISTANCE``         500 um        6 levels; 150 um gave 17 to 20
                                              levels and 2.0 ns (back_partition_8)
   ``CTS_MAX_SKEW``             0.15 ns       bounds the skew that the builder
                                              would spend on timing
   ``SKIP_CTS_REPAIR_TIMING``   1             repair after the strip clocks and
                                              the constraints on the tree
   ``HOLD_SLACK_MARGIN``        0.15 ns       0.1 ns left 24 ps at sign-off on
                                              a write address pin
   ``SLEW_MARGIN``              10%           with none, a gate enable net of the
                                              nav parameter writes ended at
                                              1.053 ns against 1.0 ns once
                                              extracted (back_partition_22)
   ===========================  ============  ===================================

7.3 Strip clocks
----------------

Each strip's ``A_CLK`` must arrive 0.1 to 0.2 ns ahead of its 32 read-data
capture flops at the slow corner, and 0 to 0.2 ns ahead at typical and
fast (Tacna-CIE specification, section 6.1). The tree balances
the strip clock pins against the registers, so after it each strip's
capture flops move behind the buffer that drives its ``A_CLK``. That
buffer, an ``sg13g2_buf_8``, drives ``A_CLK`` and four ``sg13g2_buf_8``
leaves of eight capture flops each, in a row along the strip, and all of
them stand in the strip's capture band. ``A_CLK`` thus leads its flops by
one leaf buffer at every corner (run record back_partition_5). ``B_CLK``
stays where the tree puts it.

7.4 Routing and fill
--------------------

The global router keeps the share of each layer's tracks that table 9
gives free, set before global routing so that the placer keeps its flat
0.3. With 0.65 on Metal2 and 0.5 on Metal3, one Metal3 edge stayed a track
over its adjusted capacity (run record back_partition_11). Antennas are
repaired once on the global routes with diodes (``sg13g2_antennanp``) and
30% margin below the allowed ratios, in place of the flow's repair without
margin. The detailed router uses Metal1 to Metal5. Rows are filled with
``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone, since decap cells break rule
M1.b of the kit's deck.

Before the global route, a diode (``sg13g2_antennanp``) is placed beside
every strip input that logic drives, 208 in all
(``flow/cie_partition/global_route.tcl``). The router's antenna check
passed every strip input, but sign-off's check found the write address at ``B_ADDR[3]`` of
``u_bank1_i`` at a ratio of 206.34 on Metal4 against 200 (run
back_partition_27). With the diodes in place, sign-off's antenna check
passed (back_partition_28 and the layouts of release 1.4).

.. table:: Table 9. Global routing adjustment by layer

   ==========  ==========
   Layer       Adjustment
   ==========  ==========
   Metal2      0.60
   Metal3      0.45
   Metal4      0.15
   Metal5      0.15
   ==========  ==========

7.5 Restarts
------------

The partition runs in ``build/cie_partition``. Each stage after placement
restarts when the content of its own hooks changes
(``flow/stage_inputs.sh``), and every later stage follows by date. A change
of the settings in ``config.mk`` or of a placement script reruns the flow
from the netlist. Table 10 gives the targets.

.. table:: Table 10. Partition targets after placement

   ==========================================  =========================================
   Target                                      Result
   ==========================================  =========================================
   ``make cts-cie_partition``                  ``4_cts.odb``
   ``make route-cie_partition``                ``5_route.odb``, filled
   ``make final-cie_partition``                ``6_final.odb``, ``.def``, ``.v``,
                                               ``.spef``, ``.gds``
   ``make views-cie_partition``                hand-off views (section 8)
   ``make check-clock-tree-cie_partition``     insertion, skew and strip leads at the
                                               slow and fast corners
   ``make test-check-clock-tree``              the same check on a planted late
                                               strip clock, which must fail
   ``make signoff-cie_partition``              the whole sign-off of the routed
                                               partition
   ==========================================  =========================================

8. Partition hand-off views
===========================

``make views-cie_partition`` writes the views that the top reads into
``build/cie_partition/views``, as table 11 lists. The kit's extraction
rules hold the nominal model alone, so each corner's SPEF is extracted
from the final DEF with resistance and capacitance scaled together by 1.12
at the slow corner and 0.88 at the fast one. Sign-off's own slow corner
scales the capacitance alone, so the hand-off views and the flat checks
are 12% more pessimistic in resistance. Each Liberty view is written in a session with that corner alone,
from the routed database and its SPEF, with propagated clocks and without
the port driver.

.. table:: Table 11. Hand-off views

   ==========================================  =============================================
   File                                        Contents
   ==========================================  =============================================
   ``cie_partition.lef``                       abstract, every used layer blocked over the
                                               die, pins and TopMetal1 supply pins
   ``cie_partition_slow.lib``, ``_typ``,       timing model of the corner
   ``_fast``
   ``cie_partition_slow.spef``, ``_typ``,      parasitics of the corner
   ``_fast``
   ``cie_partition.v``                         routed netlist
   ``cie_partition.gds``                       merged GDS with the strips
   ``cie_partition.sdc``, ``.func.sdc``,       the partition's constraints
   ``.shift.sdc``
   ==========================================  =============================================

9. Results and open items
=========================

The partition's hold misses on the strip address pins are repaired after
the clock tree. Table 12 gives the routed partition at five channels (run
back_partition_15) beside the partition at four channels (run
back_partition_12), as sign-off measured them on the extracted layouts,
with the clock figures of ``make check-clock-tree-cie_partition``. The
utilization counts the cells and the strips over the core, so that at five
channels it is (203,640 + 602,601) / (1,392.96 x 1,069.74) = 54.1%. A
dash marks a figure that is not recorded for the run. The clock figures
of back_partition_15 come from the extracted SPEF of each corner, whose
resistance is scaled with the capacitance.

.. table:: Table 12. Routed partition

   ========================================  ==================  ==================  ==============
   Figure                                    back_partition_15   back_partition_12   Limit
                                             (five channels)     (four channels)
   ========================================  ==================  ==================  ==============
   Cells after routing, fill left out        11,809              10,907              30,000
   Standard-cell area                        203,640 um2         187,184 um2
   Utilization, cells and strips over core   54.1%               53.8%               52% planned
   Setup slack, slow corner                  +1.135 ns           +1.007 ns           0
   Hold slack, fast corner                   +0.033 ns           +0.060 ns           0
   Clock insertion, slow corner              1.365 ns            1.17 ns             2.6 ns
   Register skew, slow corner                0.235 ns            0.23 ns             0.7 ns, flat
   Strip lead, slow corner                   0.155 to 0.160 ns   0.150 to 0.156 ns   0 to 0.2 ns
   Strip lead, fast corner                   0.061 to 0.065 ns   0.060 to 0.062 ns   0 to 0.2 ns
   Global routing overflow                   0                   0
   Router violations                         0                   0
   Static drop, VDD and VSS                  0.019% and 0.018%   0.021%              2.0%
   Power of the workload                     14.59 mW            14.8 mW
   Wire length                               681,630 um          612,925 um
   ========================================  ==================  ==================  ==============

The whole sign-off of back_partition_15 passes its 29 checks, the clock
checks and the outline goal among them. Sign-off's own utilization figure
counts only the rows, which are cut under the strips and their keep-outs,
so it is not the figure of table 12. Its drop is taken with ideal supplies
on the partition's TopMetal1 pins, so the top's share of the drop comes on
top.

Release 1.4 builds the partition again with its clock gates and strip
diodes. Table 12a gives its figures from sign-off's report in the trial
release_1.4_trial2, whose layouts the release run builds again (run
record of release 1.4, table 4), beside release 1.3.1's.

.. table:: Table 12a. Routed partition of release 1.4

   ========================================  ==================  ==================  ==============
   Figure                                    Release 1.4         Release 1.3.1       Limit
   ========================================  ==================  ==================  ==============
   Placed cells                              12,250              12,119              -
   Standard-cell area                        209,351 um2         208,801 um2         -
   Setup slack, slow corner                  +1.089 ns           +1.131 ns           0
   Hold slack, fast corner                   +0.088 ns           +0.061 ns           0
   Clock latency, slow corner                1.322 ns            1.155 ns            2.6 ns
   Register skew, slow corner                0.205 ns            0.272 ns            0.7 ns, flat
   Static drop, VDD and VSS                  0.020% and 0.020%   0.020%              2.0%
   Power of the workload                     13.335 mW           15.276 mW           14.5 mW goal
   Wire length                               685,076 um          686,079 um          -
   Router violations                         0                   0                   0
   ========================================  ==================  ==================  ==============

The top's sign-off at five channels follows. Its routing is described in
Tacna-CIE top clock tree, routing and hand-off, section 7.

Table 13 gives the top's whole sign-off in the release 1.2 run, whose
layout is that of back_top_52, beside release 1.1's (back_top_38). It
passes every check with the partition's views of back_partition_15, with
``--release`` too, and nothing stays pending.

.. table:: Table 13. Routed top

   ========================================  ==================  ==================  ==============
   Figure                                    Release 1.2         Release 1.1         Limit
                                             (back_top_52)       (back_top_38)
   ========================================  ==================  ==================  ==============
   Die                                       1,936.32 x          1,996.32 x          8.6 mm2
                                             4,437.72 um         4,437.72 um
   Die area                                  8.593 mm2           8.859 mm2           8.6 mm2
   Cells after routing, fill left out        29,623              29,469              -
   Standard-cell area                        571,188 um2         555,767 um2         -
   Setup slack, slow corner                  +0.589 ns           +0.820 ns           0
   Hold slack, fast corner                   +0.086 ns           +0.048 ns           0
   Static drop, VDD and VSS                  0.044% and 0.056%   0.042% and 0.051%   1.0%
   Power of the workload                     80.8 mW             79.3 mW             -
   Wire length                               3,223,266 um        3,251,816 um        -
   Global-route overflow, tightest area      0, 92%              0, 95%              0, 95%
   Router violations                         0                   0                   0
   ========================================  ==================  ==================  ==============

The worst setup path runs from ``rd_ready``, whose budget refers to a
register clocked 2.69 ns after the port, through its fanout tree to the
readout's word count in the east column. The cell limit of 39,000 applies
to the synthesized netlist's logic cells (18,769 of 20,683 cells by
sign-off's count, buffers and ties aside).

10. Spare cells
===============

10.1 Cluster
------------

Both levels carry clusters of spare cells for metal-only changes. Every
spare instance and net is named ``spare_AREA_cCOLUMN_rROW_...`` after its
cluster's place in the grid (for example ``spare_band_c2_r01_nand2_0``).
Table 14 gives the cells of one cluster (``SPARE_CELLS`` in
``flow/common/settings.mk``).

.. table:: Table 14. Cells of a spare cluster

   ====================  =====  ========================================
   Cell                  Count  Inputs
   ====================  =====  ========================================
   ``sg13g2_sdfrbp_1``   2      CLK on a clock leaf, RESET_B high, D, SCD
                                and SCE low
   ``sg13g2_mux2_1``     1      low
   ``sg13g2_nand2_1``    2      low
   ``sg13g2_nor2_1``     2      low
   ``sg13g2_xor2_1``     1      low
   ``sg13g2_a21oi_1``    1      low
   ``sg13g2_o21ai_1``    1      low
   ``sg13g2_inv_1``      2      low
   ``sg13g2_buf_4``      1      low
   ``sg13g2_antennanp``  2      low
   ``sg13g2_tielo``      4      drives at most 8 pins
   ``sg13g2_tiehi``      1      drives the two RESET_B pins
   ====================  =====  ========================================

Every input is held through a tie cell of its own cluster, never by a rail,
and every output is left open, so that a change only moves a tie's net to
a routed net. The 24 logic and diode pins take three ``sg13g2_tielo`` cells
of 8 pins each. The flops' D, SCD and SCE take a fourth, and their RESET_B
pins a ``sg13g2_tiehi``, which keeps the flops out of reset. A cluster
holds 20 cells, in five rows of about 20 um: the logic in the middle three
and a flop with its tie in each of the outer two.

10.2 Grid
---------

The clusters of an area are spread evenly over the box of its rows, in C
columns and R rows. A row site then lies at most W / 2C + H / 2R from the
nearest cluster centre (along x plus y), for a box W wide and H high, and
this reach may not exceed 250 um. Table 15 gives the boxes, which are
those of the rows in the release 1.2 floorplans, and the grids. The
partition's box is the band between the strips' pin edges less the
17.5 um keep-outs, and the top's boxes are its two side columns, the west
one above the nav-bit SRAM and its keep-out.

.. table:: Table 15. Spare grids

   ==============  ====================  ======================  =======  ========  =========
   Area            Rows x (um)           Rows y (um)             Grid     Clusters  Reach
   ==============  ====================  ======================  =======  ========  =========
   Partition band  3.84 to 1,396.80      241.92 to 835.38        6 x 3    18        215.0 um
   Top west        3.84 to 433.92        143.64 to 4,433.94      2 x 16   32        241.6 um
   Top east        1,854.72 to 1,932.48  3.78 to 4,433.94        1 x 12   12        223.5 um
   ==============  ====================  ======================  =======  ========  =========

In the partition each cluster also stands 1 um clear of the TopMetal1
strap pairs, since their via stacks down to the Metal1 rails take about
half of the Metal2 tracks below them (section 2.4). The straps are found
on the database, and a cluster centre moves to the nearest place at which
the cluster's 20.16 um width clears them. The straps repeat every
50.16 um and leave 36.96 um between pairs, so a centre moves by up to
16 um. On 5 columns by 3 rows (15 clusters, reach 238.2 um on the even
grid) the moves brought the reach to 245.9 um, and the placed clusters
left a site 246.93 um from its nearest centre (run back_partition_16). On
6 columns the moved grid reaches 223.2 um, and the placed clusters
225.14 um (run back_partition_17). The east column of the top first had
11 clusters (reach 240.3 um on the grid), but legalization in the column's
77.76 um of rows moved their centres up to 10 um west of its middle, and
a site on its east edge lay 249.68 um from the nearest (run back_top_53).
With 12 the grid reaches 223.5 um. One spare cluster has 20 cells, so the
partition holds 360 spare cells, 3.0% of its 12,169 placed cells in run
back_partition_18, and the top 880, 3.0% of the 29,344 of back_top_54. The spare flops
take no clock buffers of their own (section 10.3).

10.3 Insertion
--------------

The logic cells, their ties and the diodes are added in the hook after
global placement (``flow/common/spares.tcl``, after the scan chains are
stitched) and set dont_touch as soon as their ties are connected, so that
repair, resizing and buffer removal leave them. The detailed placement
that follows legalizes them.

The spare flops are added in the hook before the clock tree
(``flow/common/spare_flops.tcl``, from each level's ``pre_cts.tcl``),
after the placed database that CI checks is written, so that database
holds none. Each stands in the rows above or below its cluster's logic,
with RESET_B held high and D, SCD and SCE low by ties of the cluster, and
its CLK on the ``clk_core`` net at the port, ahead of every clock gate.
The tree builder then takes the flops as sinks of the free-running tree:
it puts them in leaves of at most 8 and balances them with the other
registers. They stay free until the tree is built, since a dont_touch
flop stops the tree builder, and the hook after the tree sets them
dont_touch ahead of timing repair, which would otherwise remove a flop
whose output is open. The flow's log gives the largest distance of a
spare flop's clock arrival from the mean of the ``clk_core`` registers
(FLW-1037).

Spare flops first joined leaves of the built tree, or a leaf buffer of
their cluster's own on a nearby branch. At the top that left them up to
0.62 ns after the clock's mean, took the flat skew to 0.697 ns against
its limit of 0.7 ns, and seven of them saw clock edges of 173.5 ps at
sign-off's typical corner, over its 150 ps (runs back_top_54 to
back_top_56). As sinks of the tree they arrive within 0.125 ns of the
mean at the top and 0.091 ns in the partition, and the global routes
end without overflow at 89% (top) and 95% (partition) (run record of
release 1.3).

10.4 Checks
-----------

The floorplan check's scan rules (``scripts/check_scan.tcl``), the chain
trace of the scan shift simulation and the flow's own stitching leave out
every instance named ``spare_``. The constraint check finds nothing to
report on the spare flops (their D is a constant), and the four-state
check watches ports alone, so neither needed a change. The clock tree
checks count the spare flops as sinks, as the tree drives them.

``make report-spares-LEVEL`` reads the level's final DEF and writes
``build/LEVEL/spares.txt``: each cluster with its centre, the spread of its
cells and its cells by type, the totals by type, and the farthest row site
from its nearest cluster centre, over every row of the DEF. It fails on a
missing or unplanned cluster, a cell count that differs from the plan, an
input not held by a tie of its own cluster (the clock aside), a tie with
more than 8 pins, a connected output, a cell more than 50 um from its
cluster's centre, a site more than 250 um from every centre, and a spare
flop whose CLK is on no clock net of the tree.
``make test-report-spares`` takes one cluster out of a copy of the
partition's final DEF, and the report must fail on it.
