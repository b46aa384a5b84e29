==============================================================================
Channel groups at the 440.16 um west column
==============================================================================

.. Runs back_top_39 to back_top_45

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
placed database.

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
must fall to about 556 nets, and by release 1.0's to 519. The group
registers and gates that still cross at the peak are the group's own nets
inside its 683 um tall region, which sits beside the column's through
nets. At a density of 0.35 the tightest area fell to 102% with the peak
unchanged, so spreading the groups relieves the router where the
crossing count does not show it, but 0.30 gave no more. The remaining
step has to come from the crossing count itself. The top is not yet at its goal, and the area item stays open in the
pending list with release 1.1's figure. No run here was taken to sign-off.
