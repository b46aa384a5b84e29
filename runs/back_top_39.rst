==============================================================================
Channel groups at the 440.16 um west column
==============================================================================

.. Runs back_top_39 to back_top_52

1. Starting point
=================

The RTL of commit af02784 holds each partition's channel state in one
channel group (``u_channels_0`` to ``u_channels_3``, Tacna-CIE specification,
section 5.2). Each group stands in a region west of its partition's slice,
level with its partition, and the west column is 440.16 um, which gives a
die of 1,936.32 x 4,437.72 um (8.593 mm2). The nav-bit SRAM stays in the
south-west corner in MX and the register pins are unchanged. Every run
below reached global placement, and those with a global route ran it after
the clock tree with the flow's layer adjustments.

By the rule of the layout document (section 3.1) the column holds
3.394 x 440.16 = 1,494 usable vertical tracks, so with release 1.0's ratio
of 2.74 and a 5% margin the peak of crossing nets must stay under 519, and
with a ratio of 2.31 (back_top_32) under 616.

2. Runs
=======

- back_top_39: flat netlist, group regions of the group's registers with
  the gates whose loads all lie in the group, at a density of 0.45. The
  peak rose to 817 nets at y = 1,600 um, 430 of them driven by gates that
  synthesis had shared across the groups (the register write decode, the
  landing decode and partial read-back muxes) or that read one group and
  stood in the gaps between the regions. The global route ended with 101
  tracks of overflow, tightest 108% at (86, 1,944) um, the north edge of
  group 1's region. The flow's worst setup path was a recovery check,
  -0.72 ns, from ``u_core_reset`` to group 0: placement repair had strung
  the core reset into one chain about 60 buffers deep along the column.
- back_top_40: gates joined the group whose cells they touched, up to six
  levels. Shared logic followed them into the groups and the peak rose to
  1,740 nets. Stopped at placement.
- back_top_41: as back_top_39, with the gates that read only the group
  joining it too: 790 nets. Placement only.
- back_top_42: as back_top_41 at a group density of 0.35, with the core
  reset rebuilt as a tree (``flow/tacna_cie/reset_tree.tcl``, 447 buffers
  in 3 levels in place of about 800 repair buffers): 12 tracks of
  overflow, tightest 107%.
- back_top_43: synthesis keeps ``cie_channels`` apart (tools/), so no
  logic is shared across groups and every cell of a group is named by its
  path. With the reset tree and a group density of 0.45 the peak fell to
  618 nets at y = 2,800 um and 491 at mid height. The global route ended
  with 3 tracks of overflow, tightest 106% at (230, 3,067) um, beside
  group 2's region.
- back_top_43 was repeated from the committed flow (commit 29a1b83) and
  gave the same global route.
- back_top_44: as back_top_43 at a group density of 0.35. The regions grow
  to 878 um, the peak stays at 620 nets (524 at mid height), and the global
  route ends with 2 tracks of overflow, tightest 102% at (187, 3,053) um.
  The flow takes this density.
- back_top_45: as back_top_44 at a group density of 0.30 (regions of
  1,025 um). The global route ends with 3 tracks, tightest 102% at
  (230, 2,117) um, so the density no longer helps.

Table 1 gives the figures. Peaks are from ``make report-crossings`` on the
placed database. In back_top_49 the groups' regions are given up before
the clock tree (section 4).

.. table:: Table 1. Runs at the 440.16 um west column

   ============  ===============  =======  =========  ==================  ==========
   Run           Netlist          Density  Peak nets  Global route        Tightest
   ============  ===============  =======  =========  ==================  ==========
   back_top_39   flat             0.45     817        101 tracks          108%
   back_top_40   flat, grown      0.45     1,740      not run             -
   back_top_41   flat, cones      0.45     790        not run             -
   back_top_42   flat, cones      0.35     826        12 tracks           107%
   back_top_43   groups kept      0.45     618        3 tracks            106%
   back_top_44   groups kept      0.35     620        2 tracks            102%
   back_top_45   groups kept      0.30     -          3 tracks            102%
   back_top_46   wide regions     0.35     -          88 tracks           100%
   back_top_47   450.24 um        0.35     601        5 tracks            109%
   back_top_48   460.32 um        0.35     597        1 track             101%
   back_top_49   groups, freed    0.35     620        0                   91%
   ============  ===============  =======  =========  ==================  ==========

Table 2 gives back_top_43's crossing nets by kind.

.. table:: Table 2. West column nets by kind, back_top_43

   ==========================================  =============  ===========
   Kind (source through buffers)               Peak, 2,800    Middle,
                                               um             2,200 um
   ==========================================  =============  ===========
   gates (read words, offers, decode, muxes)   169            101
   group registers                             127            83
   sample distribution                         76             42
   ``drift`` and ``spacing``                   64             64
   register write bus                          61             64
   landing word, kind, channel, shift          48             50
   scan enable and mode                        28             14
   other top registers                         22             28
   sequencer and load controls                 14             14
   nav-bit load and access                     4              10
   ports and partition outputs                 5              21
   total                                       618            491
   ==========================================  =============  ===========

3. Reading
==========

Keeping the groups apart in synthesis was the largest step: it removed the
decode and mux gates that synthesis shared across the groups and halved
the gate-driven crossings. The ratio of back_top_43's tightest area to its
average load is 106% / (618 / 1,494) = 2.56, so by its own ratio the peak
must fall to about 556 nets, and by release 1.0's to 519 (but see
section 4). The group
registers and gates that still cross at the peak are the group's own nets
inside its 683 um tall region, which sits beside the column's through
nets. At a density of 0.35 the tightest area fell to 102% with the peak
unchanged, so spreading the groups relieves the router where the
crossing count does not show it, but 0.30 gave no more. The remaining
step has to come from the crossing count itself. Up to back_top_45 the top was not at its goal, and no run was taken to
sign-off.

4. The regions' east edges
==========================

The last tracks of overflow in back_top_44 lay in the 10 um gap between
the channel groups' regions and the slices, on clock nets of the groups'
gated clocks and on balance cells. A count of back_top_44's database after
the clock tree (repeated at commit 9fca29f) found 1,665 cells that belong
to no group in the strip from x = 262 to 274 um, along the east edges of
all four group regions: 852 balance cells of the top's clock tree, about
520 buffers of the groups' gated clock trees, 198 hold delay cells and
repair buffers. After global placement the same strip held 581 cells,
461 of them the placer's timing buffers. The clock tree, its balancing
and repair put these cells beside the group registers that they drive,
inside a region, and the legalizer, which keeps a region to its own
group's cells, moved each one to the nearest site outside, which for a
region on the core's west edge is its east edge. Their nets then ran
north and south in one 12 um strip. At the database after the tree and
global route, back_top_44 crossed y = 2,000 um with 696 nets, 76 more
than at placement, 42 of them clock tree nets.

- back_top_46: the group regions were reshaped to take the column's width
  north and south of the partition's pins and to keep west of the slice
  and the pin strip beside them, 618 um tall in place of 878 um. The
  regions' edges moved east into the pin strip, the first global route
  kept 195 edges short of tracks, and the second ended with 88 tracks of
  overflow. Abandoned.
- back_top_47 and back_top_48: back_top_44's plan on a west column of
  450.24 and 460.32 um ended with 5 tracks (109%) and 1 track (101%), each
  tightest within 35 um of a group region's east edge. Width does not cure the strip.
- back_top_49: the groups' regions shape the global placement only, and
  are given up before the clock tree (``release_group_regions`` in
  ``flow/tacna_cie/regions.tcl``). The group cells stay where placement put
  them, and the cells that come later are legalized beside their loads.
  The placement is the same as back_top_44's (peak 620 nets at
  y = 2,000 um). After the tree and global route the peak is 610 nets,
  35 of them clock tree nets. The global route ends without overflow, its
  tightest area 91% at (130, 1,814) um. The flow's setup slack at global
  route is +0.807 ns (back_top_44: +0.606 ns) and its hold slack
  +0.102 ns, and the detailed router reports no violation. The slices and
  the register port keep their regions.

Table 3 gives back_top_49's crossing nets by kind.

.. table:: Table 3. West column nets by kind, back_top_49

   ==========================================  =============  ===========
   Kind (source through buffers)               Peak, 2,000    Middle,
                                               um             2,200 um
   ==========================================  =============  ===========
   group registers                             182            56
   gates (read words, offers, decode, muxes)   108            156
   register write bus                          63             71
   ``drift`` and ``spacing``                   65             70
   landing word, kind, channel, shift          56             58
   sample distribution                         48             39
   other ports                                 30             18
   other top registers                         27             22
   scan enable and mode                        20             11
   sequencer and load controls                 14             16
   partition outputs                           4              4
   nav-bit load and access                     3              3
   total                                       620            524
   ==========================================  =============  ===========

By the rule of the layout document (section 3.1), back_top_49's ratio of
its tightest area to its average load at the peak is
0.91 / (620 / 1,494) = 2.19. With that ratio and a 5% margin the peak
needs 620 x 2.19 x 1.05 = 1,426 of the column's 1,494 usable tracks. By
release 1.0's ratio of 2.74 it would need 1,784, which does not fit: the
ratio of 2.74 came from a plan that gathered the column's logic round the
correlator pins, and the plans since have spread it along the column.
The release 1.2 run, whose layout is back_top_52's, ended its global route
at 92%, a ratio of 2.22, which the layout document takes as the plan's
largest (1,445 of 1,494 tracks).

5. Sign-off of the plan
=======================

back_top_49 was taken to GDS and both sign-offs in a whole ``make
signoff`` at commit 7bc943c. The partition passed. The top's sign-off
failed two items. Its electrical check found three scan enable tree pins
over the slow corner's slew limit of 1.0 ns, the worst
``scan_en_tree_2_0_buffer/A`` at 1.026 ns: one trunk buffer
(``sg13g2_buf_8``) drove eight buffers spread over 2.8 mm of the west
column. Its goals check found the die-area goal met and asked for the
pending row to be removed (setup +0.791 ns, hold +0.075 ns, 80.9 mW,
wire 3.22 m). Of the own checks, the hand-off read back failed at
``scan_out[3]`` in every top case, 0.099 ns pessimistic in setup and
0.072 ns optimistic in hold at the slow corner, and the stricter antenna
test failed 2 of 9, since the net of its pin no longer passed the bar
without its diode. Flat timing, channels, IR split, four-state reset
check, scan shift, flat gate simulation, the floorplan check and their
tests passed, and the stricter antenna check itself found no net over
200.

The read back's difference lay in the view writer's timer: timed in it,
the netlist gave ``scan_out[3]`` 0.072 ns less setup slack than in sta,
while every other port agreed within a few ps. The path leaves
``u_partition_1`` at ``scan_out[1]``, whose first load repair had put
200 um from the pin; sta takes that net's load as an effective 0.024 pF
and the view writer's timer as the whole 0.035 pF, so the partition's
output arc read 0.05 ns slower there.

- back_top_50 (in a scratch checkout): the scan enable trunk halved by
  count at every trunk level. One trunk net then crossed a channel to the
  east column: ``scan_en_tree_2_7_buffer/A`` at 1.023 ns.
- back_top_51: trunk nets kept within 1,500 um. The port net then ran to
  seven trunk buffers along the die, and repair's buffer on it
  (``load_slew17906/A``) reached 1.145 ns.
- back_top_52: the trunk of ``sg13g2_buf_16``
  (``SCAN_ENABLE_TRUNK_CELL``, the partition keeps ``sg13g2_buf_8``), and
  a buffer beside each partition output that runs through buffers to a
  top output port, kept from repair (``flow/tacna_cie/partition_outputs.tcl``,
  8 scan chain ends). The global route ends without overflow at 92%, the
  detailed router reports no violation, and the top's sign-off passes 30
  checks with the pending list empty (setup +0.589 ns, hold +0.086 ns,
  80.8 mW, wire 3.22 m; the partition's sign-off record was copied from
  the run at 7bc943c). The hand-off read back passes all twelve cases
  within the bounds, and both GDS match their LEF.

The antenna test now removes all 616 partition pin diodes from a copy of
the whole top. On back_top_49's GDS that copy failed as it must: 33 nets
over the limit and 31 over the bar, largest ratio 493.95, in 746 s.
back_top_52's flow files are those of the release 1.2 run.
