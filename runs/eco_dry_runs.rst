==============================================================================
ECO dry runs
==============================================================================

.. make eco-dry-spare-buffer and make eco-dry-revision, with the prototype on release 1.2

1. Runs
=======

The ECO stage (Tacna-CIE integration notes, section 7) was first proven
on the routed partition of release 1.2, with a buffer created for the
prototype in place of a spare (eco_proto). The two dry runs then ran on
layouts of release 1.3 in progress, each on a scratch branch that merged
the ECO stage with the work it needs:

* eco_dry_spare_buffer, on the partition with 6 x 3 spare clusters of
  commit 57174d4 (back_partition_18, signed off there),
* eco_dry_revision, on the top with the REVISION ties of commit 869359f,
  which reads the routed partition of release 1.2, with the reference
  model and cases of commit 39d2472, which give REVISION at 0x0009.

Each base layout's placement stamp equals the one that its commit's
files give. Both dry runs ran with ``LAYOUT_THREADS=4`` and
``SIGNOFF_THREADS=4``. Table 1 gives what each run changed and its
verdicts. The prototype's configuration and edit were not kept.

.. table:: Table 1. Runs and verdicts

   ====================  =============  =========================================  ======================================
   Run                   Level          Change                                     Sign-off of the copy
   ====================  =============  =========================================  ======================================
   eco_proto             cie_partition  new ``sg13g2_buf_4`` on ``_01595_``, in    SIGNOFF PASS (30 checks)
                                        place of one fill cell
   eco_dry_spare_buffer  cie_partition  ``spare_band_c3_r01_buf_0`` on the net     SIGNOFF PASS (30 checks)
                                        into ``u_sincos/sine[9]``
   eco_dry_revision      tacna_cie      bit 0 of REVISION from its low tie to its  SIGNOFF PASS, partition (29 checks)
                                        high tie, REVISION 24'h01_03_01 and the    and top (31 checks)
                                        cases that follow in the patch
   ====================  =============  =========================================  ======================================

2. Figures
==========

Table 2 gives the ECO's own figures. Cells and rerouted nets are
sign-off's ``[frozen]`` figures against the base's final DEF. Rewired,
added and moved nets come from ``routed_nets.txt`` of the ECO's build
(``scripts/eco/routed_nets.py``). The edit, route and write take the
copy's final database from the base's to the ECO's, GDS included. Time is
wall time on four threads.

.. table:: Table 2. ECO figures

   ====================  =====  =======  =====  ========  =======  =====  =====  ===========  =================
   Run                   Cells  Cells    Cells  Nets      Nets     Nets   Nets   Edit, route  Sign-off
                         added  removed  moved  rerouted  rewired  added  moved  and write    of the copy
   ====================  =====  =======  =====  ========  =======  =====  =====  ===========  =================
   eco_proto             1      0        0      3         1        1      1      10 s         12 min 6 s
   eco_dry_spare_buffer  0      0        0      3         2        1      0      10 s         10 min 34 s
   eco_dry_revision      0      0        0      4         2        0      3      19 s         11 min 10 s and
                                                                                              15 min 44 s
   ====================  =====  =======  =====  ========  =======  =====  =====  ===========  =================

The revision run signs off the partition (first time) and the top
(second). The fill cell under the prototype's buffer is no placement
change to sign-off, which counts fill only in ``base_layers``. The
prototype's configuration kept ``placement`` instead. Both dry runs keep
``base_layers``: no cell and no fill cell moved, and the supply layers
above the signal layers (TopMetal1 and TopVia1 in the partition, TopMetal2
and TopVia2 at the top) have no change. The spare buffer's run also keeps
``logic``, and its final netlist is proven equal to the base's
synthesized netlist (1,612 registers, 70 outputs and 1,248 macro inputs).

Table 3 sets sign-off's figures of each ECO against its base. The spare
base's figures are those that commit 57174d4 recorded, the revision
base's come from a sign-off of slack and electrical rules alone on the
base top, and the prototype's base is release 1.2.

.. table:: Table 3. Sign-off figures before and after

   ====================  ===========================  ============  ============
   Run                   Figure                       Base          ECO
   ====================  ===========================  ============  ============
   eco_proto             setup slack, slow corner     1.135 ns      1.135 ns
                         hold slack, fast corner      0.033 ns      0.033 ns
   eco_dry_spare_buffer  setup slack, slow corner     1.124 ns      1.124 ns
                         hold slack, fast corner      0.086 ns      0.086 ns
                         cell area                    207,925 um2   207,925 um2
                         wire length                  687,904 um    687,915 um
                         power, typical corner        14.763 mW     14.763 mW
   eco_dry_revision      setup slack, slow corner     0.332 ns      0.332 ns
                         hold slack, fast corner      0.074 ns      0.074 ns
   ====================  ===========================  ============  ============

The buffered path of the spare run, from the flow's extraction of each
final layout at the slow corner, lost 0.136 ns of its setup slack (5.765
to 5.629 ns at ``u_sincos/sine[9]/D``) and gained 0.106 ns of hold slack
(0.632 to 0.739 ns).

An earlier spare run, on a partition layout built from the working tree
of commit 1033528 (18 clusters, 13 rings of wire in its base), gave the
same changes, the same three nets and SIGNOFF PASS.

3. Nets moved by the router
===========================

The prototype's buffer took the site of a fill cell that a Metal1 run of
``_01454_`` crossed (355.68 to 364.80 um at y = 637.14 um). The router
cut that run at 361.92 um and led the rest over Metal2 and Metal3.
In the spare buffer's run the router moved no other net:

::

    rewired  _04447_
    added    eco_sine_9
    rewired  spare_band_c3_r01_low_2
    # nets 12393: added 1, removed 0, rewired 2, moved by the router 0; supply wiring unchanged

In the revision run the two nets of bit 0 were rewired, and three nets
far from the ties lost a Metal1 patch of 5 nm at a pin of
``u_partition_2`` (``drain_data[4]``, ``[16]`` and ``[37]``, about 1,855
um east of the ties), which the router's clean-up of patches removed:

::

    moved    _00287_
    moved    _00299_
    moved    _00320_
    rewired  u_registers\/revision\[0\]
    rewired  u_registers\/u_revision\/_09_
    # nets 30199: added 0, removed 0, rewired 2, moved by the router 3; supply wiring unchanged

Sign-off counts 4 rerouted nets there, one fewer than the DEF comparison.
Since the router reaches nets that the edit did not name, every ECO is
signed off in full.

4. Revision run
===============

The patch sets REVISION to 24'h01_03_01 in ``rtl/cie_pkg.sv`` and
carries the 11 case files that the reference model then writes anew
(``registers_1`` and the reset cases, which read the register). It is
written by ``eco/dry_revision/make_patch.sh``. In the copy, ``make
check-cases`` passed, and the top and the partition were synthesized again
from the patched RTL. The edit moved ``u_registers/revision[0]`` from
``g_bit[0].u_low`` to ``g_bit[0].u_high`` and gave the low tie the high
tie's open net. The REVISION check of the copy (``make
check-revision-final``) read the final layout's ties as the patched
package asks, and the same check failed on the base layout:

::

    check_revision: PASS, 55 checks, REVISION 010301                   (ECO final layout)
    FAIL netlist value: ties give 010300, REVISION is 010301           (base layout)

The testbench passed on the patched RTL and, in gatesim, on the ECO's
final netlist, so the register reads 0x0001_0301 there. The final top was
proven equal to the netlist synthesized from the patched RTL, and the
top's ``levels`` check took the partition's run in the same copy. The
whole ``make eco-dry-revision`` took 27 min 43 s and ended with exit 0.

The first run of the revision dry run, before the model gave REVISION,
failed bench, coverage, mutants and gatesim at both levels, and levels at
the top. The ``registers`` run reads address 0x0009, and the cases of
that time expected 0:

::

    fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 mismatches in +test=registers,
        after: MISMATCH at 150254.736 ns: address 0009 reads 00010301 (mask ffffffff), expected 00000000 to 00000000

The base of commit 869359f failed the same run (the register read
00010300), and the model of that time stopped at the new package line
(``localparam not understood``), so ``make check-cases`` failed in the
copy and in the base. Every other check passed then, with the same
figures as in table 3. With the model of commit 39d2472 the patch was
written again, and the second run passed.

5. Sign-off of the copy
=======================

Sign-off runs the testbench from the folder it is started in, on that
folder's cases, and compares the locked files with the lock folder beside
it. Three places were tried, as table 4 gives.

.. table:: Table 4. Where sign-off of the patched copy was run

   ===============================================  ==========================================  =========
   Folder and configuration                         Outcome                                     Used
   ===============================================  ==========================================  =========
   copy in ``build/eco/NAME``, run there            lock N/A ("nothing was compared"), so the   no
                                                    copy's locked files go unchecked
   project folder, the copy's configuration         the project's RTL and cases are read (the   no
                                                    design check compiles ``rtl/`` of the
                                                    project), not the copy's
   copy beside the project, run there, build        lock PASS (4 locked files compared), the    yes
   folder in ``build/eco/NAME``                     copy's RTL, cases and design files read
   ===============================================  ==========================================  =========

``flow/eco/signoff_copy.sh`` fails a run whose lock was not compared.
``make test-eco`` plants that fault, a copy inside the build folder,
together with a shifted wire, a lost pin and a cut DEF for the routed-nets
report:

::

    test_routed_nets: PASS, shifted wire, lost pin and cut DEF caught (_00001_)
    test_lock_guard: PASS, the copy without a lock failed and the project's folder passed

6. Failures on the way
======================

The prototype's first sign-off failed ``frozen`` alone: its ``layers``
named Metal1 to Metal5 and Via1 to Via4, which sign-off holds unchanged,
not the layers that may change. The configurations now name the supply
layers above the signal layers.

The first revision run failed on cases that predated REVISION (section
4). The spare layouts' bases hold rings of wire (13 in the earlier one,
4 in back_partition_18), none on a net of the edit, which the router's
checker does not count as violations. The ECO script stopped on them at first. It
now fails only on wiring faults beyond those of the base.

7. On the release 1.3 layouts
=============================

Both dry runs were repeated on the release 1.3 layouts, from a checkout of
commit 629acb5 whose flow files equal the release commit's. Its final
DEFs of both levels are byte for byte those of the release run (MD5
1dbf4c25... for the partition, d9bc20da... for the top), so these runs
stand on release 1.3 itself. Both ran with ``LAYOUT_THREADS=4`` and
``SIGNOFF_THREADS=4``, with nothing held by ``make -o``. Table 5 gives
the verdicts and figures.

.. table:: Table 5. Dry runs on release 1.3

   ====================  ========================  =====  =====  ========  =============================  ===========
   Run                   Sign-off of the copy      Cells  Cells  Nets      Nets changed and moved         Whole
                                                   added  moved  rerouted  (``routed_nets.txt``)          target
   ====================  ========================  =====  =====  ========  =============================  ===========
   eco_dry_spare_buffer  SIGNOFF PASS (30 checks)  0      0      4         ``_04447_`` and the spare's    11 min 35 s
                                                                           low tie net rewired,
                                                                           ``eco_sine_9`` added,
                                                                           ``spare_band_c3_r01_low_0``
                                                                           moved by the router
   eco_dry_revision      SIGNOFF PASS, partition   0      0      1         ``u_registers/revision[0]``    28 min 54 s
                         (29 checks) and top (31                           and the low tie's net
                         checks)                                           rewired, none moved
   ====================  ========================  =====  =====  ========  =============================  ===========

In both the ``[frozen]`` check found no change of the base layers, ports,
pins or outline. The spare buffer's copy keeps the base's setup and hold
(+1.131 and +0.061 ns), and the revision copy the top's (+0.856 and
+0.066 ns). The revision check of the copy's final top reads 010301.

8. Not run
==========

The spare buffer's partition was not taken on to the top, in either
round: its new views and the top's GDS merge with them were not built. In the first round the revision run's top
read the partition's release 1.2 views, its base was not signed off
whole, so table 3 has its slack alone, and the base prerequisites were
held as built (``make -o``), since the bases came from other builds.
