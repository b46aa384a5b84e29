==============================================================================
Cone check and hand-off diodes of metal revision 1
==============================================================================

.. make check-eco-cone-metal-1, test-eco-cone-metal-1, check-diodes and test-check-diodes

1. Runs
=======

The checks ran on the first ECO run of metal revision 1. The ECO copy was
made by ``make eco-copy-metal_1``, with these checks committed, on a build
that held release 1.3's synthesized netlists and final files, and the
ECO's final files of both levels (``6_final.v``, ``.def``, ``.odb``) were
copied into the copy's build in place of the base ones. Then the copy's physical
netlists were written and ``make eco-checks-metal_1`` ran the ECO's own
checks in the copy. The diode check and its test also ran on release 1.3
itself. The method is in Tacna-CIE verification, section 6, and the
integration notes, section 4.

Table 1 gives the wall times.

.. table:: Table 1. Wall times

   ============================================  ======
   Step                                          Time
   ============================================  ======
   ``make eco-copy-metal_1`` (both syntheses)    7.8 s
   both physical netlists of the ECO             0.6 s
   ``make eco-checks-metal_1`` (four checks)     11.6 s
   ``make check-diodes``, release 1.3            4.4 s
   ``make test-check-diodes``, release 1.3       20.0 s
   ============================================  ======

2. Cone check
=============

2.1 First differences only
--------------------------

The first job used the checker's default search, as ``make equiv-frozen``
does. On the top it ended in a difference at the input drop register
alone:

::

    Found difference for PO: u_ingress/drop$_DFF_PP0_:data (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The ECO also moves REVISION bit 0 to its high tie, and the read data bit
behind it did not show. The same job found that bit at once on a copy of
release 1.3's netlist with the tie move alone, and found the drop register
alone on a copy with the tie move and another rewire of the drop logic.
The default search therefore stops at the first differences that it shows,
and a list of them cannot show that nothing differs outside the cones.
The job now sweeps every compare point (``search: points``), which lists
each point that differs or stays open:

::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names
    give, 2 compare points seem to differ and 0 are not decided

2.2 Verdicts
------------

Table 2 gives the cones, read from the copy's patched RTL, and the sweep
of each level. The spare flip-flop ``spare_band_c0_r01_sdfrbp_0`` stands
for ``u_slot/overflow``, and its clear changed from its tie to the core
reset, so it differs at two points.

.. table:: Table 2. Cone check of the first ECO run

   ==============  ==========  =========  ===========================================  =======
   Level           Cone nets   Endpoints  Differing points                             Verdict
   ==============  ==========  =========  ===========================================  =======
   cie_partition   3           2          ``spare_band_c0_r01_sdfrbp_0`` data and      PASS
                                          clear, ``u_slot/ev_missed`` data
   tacna_cie       2           2          ``u_ingress/drop`` data,                     PASS
                                          ``u_regport_core/held_read_data[0]`` data
   ==============  ==========  =========  ===========================================  =======

No point stayed undecided. The sweep covered 9,611 compare points with
1,665 paired flip-flops and clock gates in the partition (0.4 s), and
26,619 points with 5,245 in the top (0.7 s).

2.3 Planted faults
------------------

Table 3 lists the cases on which the check was seen to fail.

.. table:: Table 3. Cone check on bad inputs

   ========================================================  ===================================================
   Case                                                      Result
   ========================================================  ===================================================
   ``u_slot/ev_drop`` held (D from its Q) in a copy of the   FAIL, ``u_slot/ev_drop$_DFF_PP0_:data`` outside,
   partition's final netlist (``make test-eco-cone``)        4 differing points
   ``u_ingress/epoch_short`` held in a copy of the top's     FAIL, ``u_ingress/epoch_short$_DFF_PP0_:data``
   final netlist (``make test-eco-cone``)                    outside, 3 differing points
   release 1.3's top netlist against itself                  FAIL, proven equivalent, so no change
   a candidate netlist that does not exist                   FAIL, no report to read
   the partition's cone on the unpatched RTL                 FAIL, no net matches ``u_slot/overflow``
   the partition without the spare's rename                  FAIL, ``spare_band_c0_r01_sdfrbp_0:clear`` outside
   ========================================================  ===================================================

``make test-equiv-frozen`` passed again with its verdict read through the
same script.

3. Hand-off diodes
==================

Table 4 gives the antenna diodes (``sg13g2_antennanp``) of each final DEF
against the flow's netlist (``LEVEL.v``) and the physical netlist
(``LEVEL.phys.v``). The ECO adds no diode, so its counts equal release
1.3's.

.. table:: Table 4. Diodes of the final DEF and the netlists

   ==============  =============  ========  =================  ==================  ==============
   Level           Layout         DEF       Flow's netlist     Physical netlist    Check
   ==============  =============  ========  =================  ==================  ==============
   cie_partition   release 1.3    43        0 (43 missing)     43                  PASS
   tacna_cie       release 1.3    709       0 (709 missing)    709                 PASS
   cie_partition   ECO run 1      43        not run            43                  PASS
   tacna_cie       ECO run 1      709       not run            709                 PASS
   ==============  =============  ========  =================  ==================  ==============

The top's diodes are 620 beside the partitions' pins (``partition_diode_*``),
88 in the spare clusters and one from the router's repair, on
``clk_core``. The partition's are 36 in its spare clusters and 7 from the
repair. The test also took the first diode out of a copy of each physical
netlist and moved it to another net in a second copy, and the check failed
on each, naming it.

4. Not run
==========

The sweep's decisions are not checked by the checker's proof replay,
which only a full proof (exit 0) goes through, so the check rests on the
sweep. The physical netlists were read back by the timer (12,123 cells and
43 diodes in the partition), but no LVS was run on them. The ECO's own
sign-off ran with the Makefile that predates these checks.
