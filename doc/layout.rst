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
top once they exist. Sizes in
this document follow from the specification's floorplan (Tacna-CIE
specification, section 7) and from the netlists, and the figures in the
tables were measured on the placed databases of runs floor_partition_2 and
floor_top_6.

.. figure:: images/cie_partition_placed.png

   Placed partition: strips, capture bands along their pin edges, placement
   density and the TopMetal1 supply straps.

2. Partition
============

2.1 Outline
-----------

The outline is computed from the netlist before the floorplan is made. Every
flip-flop counts with the area of its scan twin, because the swap follows in
the same step. The core area is the cell area plus the strip area divided by
0.52, the width is the square root of 1.3 times that area, rounded to whole
sites, and the height is the area over the width, rounded to whole rows. One
row of margin (3.84 um across, 3.78 um along the rows) keeps the edge rails
inside the die. A core narrower than two strips is widened to them at the
same ratio. Table 1 gives the result for the synthesized partition.

.. table:: Table 1. Partition outline

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   Cells after the scan swap       160,393 um2
   Strips                          602,601 um2
   Core                            1380.96 x 1062.18 um
   Die                             1388.64 x 1069.74 um
   Band between the pin edges      622.6 um high
   Utilization after placement     53.0%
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

3. Top
======

3.1 Outline
-----------

The die follows from the partition's abstract, as table 3 gives. Its height
is four partitions and three 40 um channels, rounded up to whole rows, and
its width is the west column, the partition and the 120 um east column. The
west column is 540 um wide, 60 um more than planned: the nav-bit SRAM fills
417 um of it, and at 480 um the routes between the north and south halves of
the column did not fit past it (run floor_top_7). The specification's
2.13 x 4.82 mm rested on the plan's larger partition, so the die still comes
out narrower than planned.

.. table:: Table 3. Top outline

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   Partition abstract              1388.64 x 1069.74 um
   Core                            2049.12 x 4399.92 um
   Die                             2056.80 x 4407.48 um
   ==============================  ======================

.. figure:: images/tacna_cie_placed.png

   Placed top: partition column, nav-bit SRAM at mid height and the density
   of the west and east columns.

3.2 Placement
-------------

The partitions stand in R0 at the core's west column edge, ``u_partition_0``
at the south, with 10 um keep-outs at their west and east edges and the
channels closed to cells. The nav-bit SRAM stands in R0 against the east
side of the west column, with its top 20 um below the middle channel, whose
mouth lies at the die's mid height. The correlator pins at the middle of the
west edge thus keep a strip for the input registers, and the channel stays
open. The clk_reg
side of the register port (``u_regport_reg``, ``u_reg_reset`` and the gates
that feed only them) is held in a region 300 um deep at the north end of the
west column. The readout finds the east column through its pins and the
partitions' drain pins, without a region, because a region also shuts out
the port and repair buffers that belong beside it.

3.3 Pins
--------

West and east pins lie on Metal3, 4.2 um apart, and north and south pins on
Metal4, 4.8 um apart. ``clk_core`` takes the middle of the west edge with the
correlator inputs beside it, and the readout is centred on the east edge. The
register port pins run along the north edge over the west column, and the
scan pins along the south edge.

4. Power grid
=============

Table 4 gives the grid of each level. Every SRAM has a macro grid of Metal5
straps, 2 um wide, that cross its upright Metal4 supply pins and join the
TopMetal1 straps above. The partition band has no Metal5 straps (run
floor_partition_grid).

.. table:: Table 4. Grid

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
global placement the chains are stitched by location, as table 5 gives. A
chain is ordered along a serpentine that runs east through its lower half
and back west through its upper half. The last flop of a segment is the
nearest one to its end that has a reset and is not a first synchronizer
stage, so that a scan output is known after reset in function mode. Each
scan output port is driven through a buffer of its own beside its pin,
because placement buffered the other ports before the chains existed.

.. table:: Table 5. Scan chains

   =============  ======  =========================================  ===========
   Level          Chains  Order                                      Flops
   =============  ======  =========================================  ===========
   cie_partition  2       chain 0 south half, chain 1 north half     739 each
   tacna_cie      8       clk_core flops in eight bands from south   537 or 538,
                          to north, east column first, each then     then the
                          feeding u_partition_p scan_in[j]           partition's
   tacna_cie      1       clk_reg flops                              89
   =============  ======  =========================================  ===========

6. Check
========

``make check-floorplan`` holds each placed database and its settings to the
rules of ``scripts/check_floorplan.tcl``: utilization (partition 52% within
3 points), outline ratio (1.3 within 0.02), macro orientation, flush edges
within 0.5 um, pins facing the logic, keep-outs of at least 10 um past each
pin edge and free of cells, Metal5 straps over every SRAM, macros inside the
die, on the manufacturing grid and apart, every supply pin connected, pin
edges and the middle pins within 250 um, signal and supply layers, capture
flops within 100 um of their strip's pins, the partition column, channels,
columns and register port of the top, the test enable of every flop and
clock gate, and every chain traced from ``scan_in`` to ``scan_out``. ``make test-check-floorplan`` plants a turned strip, a pin on
the wrong edge and a cell in a keep-out into the partition's DEF and requires
the check to fail on each.

7. Partition clock tree and routing
===================================

7.1 Scan enable
---------------

``scan_en`` is held constant in both modes, so placement repair only keeps
its fanout within the limit of 8, in a chain up to 12 buffers deep. Ahead
of the clock tree the chain is removed and the net is built again as a
tree of 234 buffers in 3 levels (``flow/common/scan_enable.tcl``, which
the top uses too). Its 1,493 loads (1,478 flops and 15 clock gates) are
halved across their longer side until each group fits the fanout limit,
and each leaf group spans at most 200 um. Each group is driven by a
buffer at its centre, ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8``
above. The buffers and their nets are kept from later repairs, because
repair leaves the nets of a port under case analysis alone and the tree
must keep the slew limit by itself.

7.2 Clock tree
--------------

Table 7 lists the tree's settings. The skew bound and the timing repair
follow the tree, after the constraints are read again on it, so that the
port budgets count from the registers' mean clock arrival.

.. table:: Table 7. Clock tree settings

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
   ===========================  ============  ===================================

7.3 Strip clocks
----------------

Each strip's ``A_CLK`` must arrive 0 to 0.2 ns ahead of its 32 read-data
capture flops (Tacna-CIE specification, section 6.1). The tree balances
the strip clock pins against the registers, so after it each strip's
capture flops move behind the buffer that drives its ``A_CLK``. That
buffer, an ``sg13g2_buf_8``, drives ``A_CLK`` and four ``sg13g2_buf_8``
leaves of eight capture flops each, in a row along the strip, and all of
them stand in the strip's capture band. ``A_CLK`` thus leads its flops by
one leaf buffer at every corner (run record back_partition_5). ``B_CLK``
stays where the tree puts it.

7.4 Routing and fill
--------------------

The global router keeps the share of each layer's tracks that table 8
gives free, set before global routing so that the placer keeps its flat
0.3. With 0.65 on Metal2 and 0.5 on Metal3, one Metal3 edge stayed a track
over its adjusted capacity (run record back_partition_11). Antennas are
repaired once on the global routes with diodes (``sg13g2_antennanp``) and
30% margin below the allowed ratios, in place of the flow's repair without
margin. The detailed router uses Metal1 to Metal5. Rows are filled with
``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone, since decap cells break rule
M1.b of the kit's deck.

.. table:: Table 8. Global routing adjustment by layer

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
from the netlist. Table 9 gives the targets.

.. table:: Table 9. Partition targets after placement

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
``build/cie_partition/views``, as table 10 lists. The kit's extraction
rules are nominal, so the slow and fast SPEF take the capacitance 12%
higher and lower, the spread that sign-off gives the kit's other rule
sets. Each Liberty view is written in a session with that corner alone,
from the routed database and its SPEF, with propagated clocks and without
the port driver.

.. table:: Table 10. Hand-off views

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

Table 6 gives the timing of the placed levels at 8.51 ns, with placement
parasitics, ideal clocks, scan flops, clock gates, 5% derates and the
specification's uncertainties.

.. table:: Table 6. Placed levels

   =============  ==========  ===========  ===========  ============
   Level          Cells       Setup, slow  Hold, fast   Utilization
   =============  ==========  ===========  ===========  ============
   cie_partition  10,340      +0.82 ns     -0.09 ns     53.0%
   tacna_cie      21,027      +0.18 ns     +0.145 ns    71.2% (with
                                                        partitions)
   =============  ==========  ===========  ===========  ============

A trial global route of each placed database (``make route-trial-LEVEL``)
finished. The partition has no edge over its adjusted capacity. At the top,
535 edges exceed their adjusted capacity by 740 tracks in all, with free
tracks left on each, mostly beside the nav-bit SRAM.

The partition's hold misses on the strip address pins were repaired after
the clock tree. Table 11 gives the routed partition of run
back_partition_12, as sign-off measured it on the extracted layout, and the
clock figures of ``make check-clock-tree-cie_partition``.

.. table:: Table 11. Routed partition

   ========================================  ======================  ==============
   Figure                                    Value                   Limit
   ========================================  ======================  ==============
   Cells after routing, fill left out        10,907                  30,000
   Standard-cell area                        187,184 um2
   Utilization, cells and strips over core   53.8%                   52% planned
   Setup slack, slow corner                  +1.007 ns               0
   Hold slack, fast corner                   +0.060 ns               0
   Clock insertion, slow corner              1.17 ns                 2.6 ns
   Register skew, slow corner                0.23 ns                 0.7 ns, flat
   Strip lead, slow corner                   0.150 to 0.156 ns       0 to 0.2 ns
   Strip lead, fast corner                   0.060 to 0.062 ns       0 to 0.2 ns
   Global routing overflow                   0
   Router violations                         0
   Static drop                               0.021%                  2.0%
   Power of the workload                     14.8 mW
   Wire length                               612,925 um
   ========================================  ======================  ==============

Sign-off's own utilization figure (97.6%) counts only the rows, which are
cut under the strips and their keep-outs. Its drop is taken with ideal
supplies on the partition's TopMetal1 pins, so the top's share of the
drop comes on top. The top's figures in table 6 rest on the placed
partition's abstract.
