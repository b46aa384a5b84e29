==============================================================================
Tacna-CIE top clock tree, routing and hand-off
==============================================================================

.. Top level from its placed database to GDS, views and flat checks

1. Design
=========

The top runs the ORFS flow in ``build/tacna_cie`` from its netlist to the
merged GDS, at five channels in each of the four partitions. Floorplan,
grid, scan and placement are those of the layout document (Tacna-CIE layout,
sections 3 to 5), with the 440.16 um west column, the channel groups beside
their partitions and the nav-bit SRAM in the column's south-west corner. This document covers the stages after global
placement, the views handed to chip integration and the project's own checks
across both levels. Table 1 lists the hooks of the later stages, which
restart the flow from their own stage when they change.

.. table:: Table 1. Hooks after global placement

   ===================  ========================================  ===================================
   Stage                Hook                                      Work
   ===================  ========================================  ===================================
   detailed placement,  ``flow/tacna_cie/regions.tcl``            regions take in the cells placed
   before                                                         inside them
   clock tree, before   ``flow/tacna_cie/pre_cts.tcl``            channel group regions given up,
                                                                  partition output buffers, clock
                                                                  gates at their registers, scan
                                                                  enable tree, core reset tree
   clock tree, after    ``flow/tacna_cie/post_cts.tcl``           partition clock trunks, balancing,
                                                                  constraints on the tree, repair
   global route,        ``flow/tacna_cie/global_route.tcl``       diodes at the partitions' pins,
   before                                                         capacity by layer
   global route, after  ``flow/tacna_cie/post_global_route.tcl``  slew repair of the ``scan_mode``
                                                                  net, antenna repair with a 30%
                                                                  margin
   detailed route       ``DETAILED_ROUTE_ARGS``                   Metal1 to TopMetal1
   fill                 ``FILL_CELLS``                            plain fill cells, no decaps
   final                ``flow/tacna_cie/abstract.tcl``           LEF and Liberty of each corner
   ===================  ========================================  ===================================

The top reads the partition through its hand-off views. Once the routed
partition has written them, they replace the placed partition's abstract,
and the top's layout restarts from its netlist.

2. Scan
=======

Each of the eight ``clk_core`` chains is a segment of top flops followed by
one partition chain, and chain 8 holds the ``clk_reg`` flops. Each chain
starts behind the buffer of its scan input port (Tacna-CIE layout, section
5). The last flop of a top segment is the nearest one to the end that has a
reset and is not a first synchronizer stage, so that ``scan_out[8]`` is
known after reset in function mode. The chain figures that follow were
measured at four channels. In run back_top_10 chain 8 ends on
``u_regport_reg/request_level``. On the routed netlists of run back_top_8
with the partition's, the four-state reset check
(``scripts/xcheck/xcheck.sh``) saw no unknown ``scan_out`` bit in 1,000
cycles after reset. ``make scan-shift`` shifted all nine chains of run
back_top_10 with no mismatch (chains 0 to 7 of 1,276 or 1,277 flops, and
89 in chain 8).

``scan_en`` has no timing in either mode, and placement repair keeps its
fanout within 8 by a chain of buffers. Before the clock tree that chain is
removed, and the loads (the flops, the clock gates and the four
partitions' pins) are split in halves across their longer side until each
group holds eight and spans no more than 200 um. At four channels the
repair chain was up to 24 buffers deep, and in run back_top_10 the tree took
4,473 loads (4,389 flops, 80 clock gates and the partitions' pins) with 587
leaf buffers (``sg13g2_buf_4``) and 86 above them (``sg13g2_buf_8``) in 4
levels. Bands of rows across the die, as the tree was first grouped, had
joined the west and east columns in 96 leaf groups.

Repair leaves the nets of a port under case analysis alone, so the tree
keeps the slew limit by itself, and its cells and nets are kept from later
repairs. From release 1.2 the top's trunk levels take ``sg13g2_buf_16``
(``SCAN_ENABLE_TRUNK_CELL``): with the channel groups along the 440.16 um
column, one ``sg13g2_buf_8`` of the trunk drove eight buffers over 2.8 mm
and left 1.026 ns of slew at the slow corner (run back_top_49). Halving
the trunk by count, or keeping its nets within 1,500 um, moved the miss
elsewhere (back_top_50 and back_top_51, run record of back_top_39). With ``sg13g2_buf_2`` leaves and repair's inverter pairs on its
nets, 11 scan enable pins reached up to 1.14 ns at the slow corner (run
back_top_6), and a leaf that joined the east column with a partition's pin
left that pin at 1.52 ns against its limit of 0.945 ns (run back_top_7).

3. Clock tree
=============

3.1 Budget
----------

The specification's insertion limit of 5.1 ns is shared out as 2.0 ns from
the ``clk_core`` pin to a partition's clock pin, 2.6 ns inside a partition
and 0.5 ns in reserve, and the skew across every register and SRAM clock pin
of both levels stays within 0.7 ns (Tacna-CIE specification, section 9). The
top's registers must therefore arrive within the partitions' registers'
window. The partition's slow view gives that window as its minimum and
maximum clock tree path, which was 0.799 to 1.043 ns for the signed-off
partition at four channels (run back_partition_12). The view gives that path
at the sharpest clock edge, so every partition pin is driven by a strong
buffer.

3.2 Clock gates, tree and trunks
--------------------------------

Before the tree, every clock gate is moved to the centre of the cells
that its gated clock reaches, as in the partition (Tacna-CIE layout,
section 7.2). The placer had set the gates beside their enable logic. In
run back_top_65 one readout entry gate stood 2.3 mm from its 64
registers, and the tree ran 22 inverters down to them, 0.4 ns later than
any other leaf. The balance target, the latest branch centre, rose to
3.453 ns, which put the partitions' clock pins past the top's 2.0 ns
share of the insertion (run record of the power trials of release 1.4,
section 4). With the gates at their registers, run
back_top_66 on the views of back_partition_25 balanced towards 2.836 ns
with 505 cells in place of 631, and the top's own share of the power fell
from 13.537 to 13.318 mW, with setup at +0.925 ns and hold at +0.076 ns.
The readout's entry gates have since left the RTL (Tacna-CIE
specification, section 8.4), and the move applies to every gate that
remains.

Two more gates left the RTL at the freeze (commit 447c9b1) for the flat
skew: the readout's output gate (``rd_data``, ``word_count``) and the
sequencer's load-address gate (``cfg_addr``). Even at their registers,
their gated subtrees were the latest sinks of the top's tree at the slow
corner, 3.00 to 3.07 ns and up to 3.242 ns (``cfg_addr[5]``), against a
median of 2.54 ns for the top's registers. The balance centres the top's
window between its extremes, so it drew the partitions later as well
(2.95 to 3.22 ns), and the flat skew reached 0.869 ns against 0.7 ns
(run release_1.4_trial1). On the freeze, with both registers on the
free-running tree, the flat skew is 0.579 ns (back_top_70 and
release_1.4_trial2).

The tree builder, given the partitions' inner latency, hung their clock
pins as deep as the top's registers and put both up to 3.7 ns from the pin
(run back_top_5), beyond the top's 2.0 ns share. The tree is therefore
built with ``-no_insertion_delay``, at most 8 sinks to a cluster, 150 um
between buffers and a skew bound of 0.3 ns. Each partition's clock pin then
leaves the tree for a trunk of its own from the clock port, east along the
port's row to 30 um short of the partition column and then north or south,
with an ``sg13g2_buf_8`` every 250 um. At four channels, in run back_top_10,
that gave 8 buffers for ``u_partition_0`` and ``u_partition_3`` and 4 for
the middle two.

3.3 Balance
-----------

Balancing follows in the same hook, at the slow corner on placement
parasitics. A branch of the tree is a partition pin, with the view's
window behind it, or the highest tree pin with no partition below. Each
top branch first brings its early leaves up to a level, the 90th
percentile of its leaves' arrivals, and the branches are then delayed
until the centres of their windows meet.

A leaf is lifted when it arrives more than 0.08 ns ahead of the level.
The lifts are shared where they can be. From the branch's pin down,
wherever every leaf below a tree cell is more than 0.08 ns short of the
level, the smallest of their gaps is put in once in front of that cell,
and the cells below it are visited with what is left. A tree cell with a
single leaf below is left to the leaf pass. Each leaf that is still more
than 0.08 ns short then gets delay cells in front of its own driver, and
a second leaf pass takes up what the first left. A higher threshold does
not save cells, because one leaf near the level keeps its whole subtree
from a shared lift. At 0.12 ns the top took 676 cells against 669 and the
skew widened (run record of the power trials of release 1.4).

Each branch then gets delay cells in front of its pin until the centre of
its window comes nearest to the latest centre. A partition's cells go in
front of the last buffer of its trunk, so that its pin keeps that
buffer's edge. With one delay cell driving a partition's pin, the flat
skew had been 0.818 ns at the slow corner (run back_top_9).

The cells are ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_2``, and they are kept from later repairs. The delay that
each adds is measured in front of the first pin that a branch lifts, and
again in front of the branch's pin in each round of its own delay. Every
mix of up to 12 cells is tried against the gap. A branch delay takes the
fewest cells within 1 ps of the nearest mix, and a lift the fewest within
0.02 ns, because six ``sg13g2_buf_2`` and one
``sg13g2_dlygate4sd3_1`` both add about 0.6 ns at the slow corner and the
first draws about twice the power. Release 1.3.1 drew 2.38 mW of the
top's own 20.79 mW in its 978 balance cells (Tacna-CIE specification,
section 8.3). Rebuilt on the same RTL, the balance lifted 634 of 749
leaves one by one with 2,110 cells (run back_top_57), and the shared
lifts took that to 669 cells (run back_top_59).

Table 2 gives the branches of run back_top_65, on the routed partition's
views, whose RTL (commit 7587d2e) still gated each readout entry and
whose clock gates stood where the placer left them. Its balance took 631
cells: 148 in 101 shared lifts, 463 at single leaves and 20 at the
branches. Run back_top_69, on the frozen RTL and the views of
back_partition_26, with the gates at their registers, took 541 cells (83
in shared lifts, 443 at single leaves and 15 at the branches) towards a
target centre of 2.559 ns. Its branches are not tabled here.

.. table:: Table 2. Clock branches of run back_top_65, slow corner, placement parasitics

   ===============================  ===========  ================  ================  ================
   Branch                           Sinks        Window (ns)       Centre before     Centre after
                                                                   (ns)              (ns)
   ===============================  ===========  ================  ================  ================
   ``clkbuf_1_0_0_clk_core`` (top)  2,933        2.798 to 3.081    3.453             3.453
   ``clkbuf_1_1_0_clk_core`` (top)  2,125        1.773 to 2.265    2.541             3.429
   ``u_partition_0``                partition    1.185 to 1.431    3.118             3.414
   ``u_partition_1``                partition    1.185 to 1.431    2.492             3.455
   ``u_partition_2``                partition    1.185 to 1.431    2.492             3.456
   ``u_partition_3``                partition    1.185 to 1.431    3.117             3.414
   ===============================  ===========  ================  ================  ================

A top branch's window is the spread of its leaves after the lifts, as
offsets from its pin, and a partition's is the view's clock tree path.
The constraints are then read again over the built tree, so that the
port budgets count from the registers' mean arrival, and setup and hold
are repaired at the slow and fast corners with a hold margin of 0.1 ns.

4. Routing
==========

The partition's abstract states no antenna areas for the gates behind its
inputs, so an ``sg13g2_antennanp`` is placed beside each partition input pin
and beside each top gate that a partition output drives before the global
route, 624 in all in run back_top_10 at four channels. Table 3 gives the
share of each layer's tracks that the global router keeps back. The columns
are narrow, so the lower layers keep more of their tracks than inside the
partition. Metal2 and Metal4 carry the west column's north-south routes. At
five channels, with 0.45 on Metal2 and 0.20 or 0.25 on Metal4, one to three
of their edges kept a track of overflow, on a different edge in every run
(Tacna-CIE layout, section 3.1). The overflow is the column's general load
rather than one spot, so both reserves were lowered to the values of table
3.

.. table:: Table 3. Global routing adjustment by layer

   ==========  ==========
   Layer       Adjustment
   ==========  ==========
   Metal2      0.40
   Metal3      0.35
   Metal4      0.15
   Metal5      0.15
   TopMetal1   0.15
   ==========  ==========

Signals route on Metal1 to TopMetal1. TopMetal2 carries the supply alone,
and its straps join the partitions' TopMetal1 supply pins where they cross
(Tacna-CIE layout, section 4). Antennas are repaired once after the global
route with a 30% margin, and the detailed router leaves none.

The functional constraints hold ``scan_mode`` at 0, so its net to the
four partitions carries no transition and no repair looks at its slew.
Unlike ``scan_en`` it has no tree of its own. Timing repair after the
global route sized the net's 2 mm driver down to ``sg13g2_inv_1``, and
sign-off's electrical check read 1.351 ns at ``load_slew14163/A`` on that
net against the limit of 1.0 ns (run back_top_66). One more slew repair
after the global route, with the case kept, left 1.362 ns on the same net
(back_top_67). The hook after the global route
(``flow/tacna_cie/post_global_route.tcl``) therefore lifts the case on
``scan_mode``, repairs slew with the level's 20% margin between an
incremental global route's start and end, sets the case again and then
repairs antennas. The electrical check then passed (back_top_68), and it
passed again in back_top_69.

Each partition output that runs through buffers alone to a top output
port, the eight scan chain ends, drives one ``sg13g2_buf_4`` placed beside
its pin before the clock tree, and repair may neither move nor remove it
(``flow/tacna_cie/partition_outputs.tcl``). Where repair had put such a
net's first load 200 um from the pin, the view writer's timer read the
partition's output arc 0.05 ns slower than sta, which takes the net's
load as an effective capacitance, and the top's view of ``scan_out[3]``
left the read-back bounds (run back_top_49).

5. Finishing and hand-off
=========================

The rows are filled with ``sg13g2_fill_1`` to ``sg13g2_fill_8``, since decap
cells break rule M1.b of the kit's deck. The GDS is merged with the
partition's GDS. Where the partition has no GDS yet, its cell stays empty
and the decks cannot pass.

``make views-tacna_cie`` writes the top's LEF, the Liberty of each corner in
a session of its own and without the port driver, the netlist, the GDS,
the SPEF of each corner and the constraints into ``build/tacna_cie/views``.
``make handoff`` collects them with the partition's views (Tacna-CIE
integration notes, section 4).

6. Flat checks
==============

Sign-off times the top with the partition as its Liberty view, and judges
clock latency and skew on the top's own registers only. The checks of
table 4 read the hand-off views of both levels instead: the top's netlist
with four copies of the partition's netlist, each with its own
parasitics. Every limit is the specification's, and the Makefile gives it
to the checks.

.. table:: Table 4. Flat checks

   =================  ============================================  =========================
   Target             Rule                                          Reads
   =================  ============================================  =========================
   ``flat-timing``    setup and hold slack not negative; clk_core   both levels' netlists and
                      insertion at every register and SRAM clock    SPEF, func and shift, slow
                      pin, insertion at the partition pins, skew    and fast corners, func at
                                                                    typical
                      over all those pins, each strip's capture
                      flops 0.1 to 0.2 ns after its ``A_CLK`` at
                      the slow corner and 0 to 0.2 ns at typical
                      and fast, no buffer on an ``A_DOUT`` net
   ``flat-channels``  each channel between neighbouring             top DEF, partition LEF
                      partitions open and no wider than the limit
   ``flat-ir``        each rail's static drop within its level's    both levels' sign-off
                      share, and the sum within 3%                  reports
   ``test-flat``      every planted fault of ``tests/cases/flat``   the cases
                      fails its check, and the clean cases pass
   =================  ============================================  =========================

Skew is the spread of the late rising arrival, so that the derates do not
count in it. ``make signoff`` runs both levels' layouts, views and sign-off,
then these checks, ``make xcheck`` and ``make scan-shift``.

7. Results
==========

Table 4b gives the flat figures of release 1.6 at 7.69 ns from its release
run (run record of release 1.6, section 5), with those of release 1.5 from
its own. Every check passed. The top's sign-off gave +0.445 ns of setup at
the slow corner and +0.079 ns of hold at the fast corner, 28,882 placed
cells, a static drop of 0.037% (VDD) and 0.031% (VSS), and 77.157 mW with
the partitions, 7,686.5 nJ over the workload. The partition is release
1.5's, so the changes come from the top's new netlist and clock tree.

.. table:: Table 4b. Flat checks of releases 1.6 and 1.5

   ==============================  ============  ============  ============  ============  ==========
   Figure                          func, slow    func, fast    shift, slow   shift, fast   Limit
   ==============================  ============  ============  ============  ============  ==========
   Setup slack, 1.6                +0.214 ns     +2.068 ns     +15.701 ns    +18.301 ns    0
   Setup slack, 1.5                +0.214 ns     +2.039 ns     +16.450 ns    +18.508 ns    0
   Hold slack, 1.6                 +0.275 ns     +0.080 ns     +0.275 ns     +0.080 ns     0
   Hold slack, 1.5                 +0.197 ns     +0.069 ns     +0.197 ns     +0.069 ns     0
   clk_core insertion, 1.6         3.022 ns      1.220 ns      3.022 ns      1.220 ns      5.1 ns
   clk_core insertion, 1.5         3.033 ns      1.224 ns      3.033 ns      1.224 ns      5.1 ns
   Insertion at a partition pin,   1.454 ns      0.600 ns      1.454 ns      0.600 ns      2.0 ns
   1.6
   Insertion at a partition pin,   1.465 ns      0.605 ns      1.465 ns      0.605 ns      2.0 ns
   1.5
   Skew over 11,690 clock pins,    0.588 ns      0.243 ns      0.588 ns      0.243 ns      0.7 ns
   1.6
   Skew over 11,690 clock pins,    0.513 ns      0.219 ns      0.513 ns      0.219 ns      0.7 ns
   1.5
   Strip lead over capture flops,  0.159 to      0.063 to      0.159 to      0.063 to      0.1 to 0.2
   both                            0.168 ns      0.069 ns      0.168 ns      0.069 ns      ns slow, 0
                                                                                           to 0.2 ns
                                                                                           fast
   Buffers on A_DOUT nets, both    0             0             0             0             0
   ==============================  ============  ============  ============  ============  ==========

Release 1.6's earliest clock pin is a top channel register
(``u_channels_0/g_channel[1].next_word[8]``), where release 1.5's was a
strip's clock pin, and the latest is
``u_partition_2/u_slot/port_sample[31]`` in both.

Table 4a gives the flat figures of release 1.4 from the trial
release_1.4_trial2, whose layouts the release run builds again (run
record of release 1.4, section 5). Every check passed.

.. table:: Table 4a. Flat checks of release 1.4

   ==============================  ============  ============  ============  ============  ==========
   Figure                          func, slow    func, fast    shift, slow   shift, fast   Limit
   ==============================  ============  ============  ============  ============  ==========
   Setup slack                     +0.770 ns     +2.770 ns     +16.766 ns    +18.538 ns    0
   Hold slack                      +0.200 ns     +0.070 ns     +0.199 ns     +0.070 ns     0
   clk_core insertion              3.110 ns      1.250 ns      3.110 ns      1.250 ns      5.1 ns
   Insertion at a partition pin    1.691 ns      0.676 ns      1.691 ns      0.676 ns      2.0 ns
   Skew over 11,690 clock pins     0.579 ns      0.268 ns      0.579 ns      0.268 ns      0.7 ns
   Strips outside 0 to 0.2 ns      0 of 16       0 of 16       0 of 16       0 of 16       0
   ==============================  ============  ============  ============  ============  ==========

In the same run the top's sign-off gave +0.811 ns of setup at the slow
corner and +0.100 ns of hold at the fast corner, 28,484 placed cells,
a static drop of 0.034% (VDD) and 0.031% (VSS), and 69.796 mW with the
partitions, of which 16.457 mW is the top's own share.

Table 5 gives the flat figures at five channels, from the release 1.2 run
(``make flat-timing``), whose layout is that of back_top_52. The clock
balance plans each branch in rounds.
Run back_top_24, balanced in one round, had a skew of 0.708 ns at the slow
corner and an output hold of -0.100 ns on ``rd_data``, because its top
registers stood 0.35 ns ahead of the partitions' (run record of back_top_11).

.. table:: Table 5. Flat checks at five channels, release 1.2 run

   ==============================  ============  ============  ============  ============  ==========
   Figure                          func, slow    func, fast    shift, slow   shift, fast   Limit
   ==============================  ============  ============  ============  ============  ==========
   Setup slack                     +0.673 ns     +2.626 ns     +16.331 ns    +18.449 ns    0
   Hold slack                      +0.184 ns     +0.033 ns     +0.184 ns     +0.033 ns     0
   clk_core insertion              2.953 ns      1.225 ns      2.953 ns      1.225 ns      5.1 ns
   Insertion at a partition pin    1.571 ns      0.651 ns      1.571 ns      0.651 ns      2.0 ns
   Skew over 11,449 clock pins     0.436 ns      0.201 ns      0.436 ns      0.201 ns      0.7 ns
   Strip lead over capture flops   0.163 to      0.064 to      0.163 to      0.064 to      0 to
                                   0.168 ns      0.068 ns      0.168 ns      0.068 ns      0.2 ns
   ==============================  ============  ============  ============  ============  ==========

Release 1.0 (back_top_27, 580 um west column) had +0.988 ns of flat setup,
3.035 ns of insertion and 0.455 ns of skew at the slow corner, and release
1.1 (back_top_38, 500.16 um) +0.745 ns, 2.873 ns and 0.463 ns.

Up to run back_top_25 the top's global route ended with one or two tracks
of overflow, on the gcells just west of a partition's keep-out, where the
column's nets to the partitions' pins and the clock branches with their
balance cells run north and south. A west keep-out of 20 um in place of
10 um ends it without overflow (run record of back_top_27), and the clock
balance then needs 906 cells in place of 1,247.

Table 6 gives the flat figures of run back_top_10, which were measured at
four channels with the views of the signed-off partition of that time
(run back_partition_12).

.. table:: Table 6. Flat checks of run back_top_10 at four channels

   ===============================  ===========  ===========
   Figure                           Slow         Fast
   ===============================  ===========  ===========
   setup slack, func                +0.953 ns    +2.824 ns
   hold slack, func and shift       +0.250 ns    +0.064 ns
   clk_core insertion               2.633 ns     1.059 ns
   insertion at a partition pin     1.480 ns     0.586 ns
   skew, every register and SRAM    0.434 ns     0.196 ns
   strip capture offset             in 0 to 0.2  in 0 to 0.2
   channels between partitions      40 um        -
   ===============================  ===========  ===========

At four channels the top of back_top_10 held 24,173 placed cells (622 of
them diodes) with 468,444 um2 of cell area, beside the four partitions and
the nav-bit SRAM, at 72% utilization with the macros counted. Its global
route ended with 135 tracks of overflow on 132 gcell edges, which the
detailed router cleared, and it ended with no violation.

The sign-off runs are listed in Tacna-CIE runs, table 1, and the items that
stay open are kept on sign-off's pending list.
