==============================================================================
Equivalence with the frozen RTL
==============================================================================

.. make equiv-frozen and make test-equiv-frozen, releases 1.3 and 1.2

1. Release 1.3
==============

1.1 Run
-------

Release 1.3 adds the read-only REVISION register, whose 24 bits come from
tie pairs in the kept module ``cie_revision``. The RTL freeze moved to
commit af02784 (release 1.2's RTL, with the channel groups and without
REVISION, so a read of 0x0009 gives 0). Both targets ran on a merge of
commit c2a9881 with the REVISION change (commits b9e1daa and 974a9f4),
from a build folder without any synthesis output, so both levels of the
top, the frozen RTL and the planted copy were synthesized afresh. The
method is in Tacna-CIE verification, section 5.

``make equiv-frozen`` took 16.8 s of wall time (both syntheses, the tie
move and both proofs) and ``make test-equiv-frozen`` 13.4 s.

1.2 Tie move
------------

``scripts/equiv/zero_revision.py`` read the top's synthesized netlist
(``build/infra/tacna_cie/netlist.v``, the one that layout reads) and wrote
its copy to ``build/infra/tacna_cie/revision_zero/``:

::

    revision ties          48 (24 sg13g2_tiehi, 24 sg13g2_tielo)
    revision bit nets      24
    value of the netlist   0x010300
    bits moved to low tie  3 (8, 9, 16)
    value of the copy      0x000000

The bit nets are ``u_registers/revision[0]`` to ``[23]``. The copy
differs from the netlist in the output connections of six ties and nowhere
else. The script stopped with an error, as it must, on the
frozen netlist (``found 0 revision ties, expected 48``) and on a copy of
the top's netlist without the low tie of bit 5 (``found 47 revision ties``).

1.3 Verdicts
------------

Table 1 gives the verdict of each step (the logs are
``build/infra/frozen_af02784/synth/equiv.txt`` and
``build/infra/tacna_cie/equiv_frozen.txt``).

.. table:: Table 1. Steps of make equiv-frozen, release 1.3

   =========================================  ===========================  ==================  ======
   Golden and candidate                       Registers                    Verdict             Proof
   =========================================  ===========================  ==================  ======
   RTL of af02784 against its synthesized     free, as for every           EQUIVALENT, exit 0  3.7 s
   netlist                                    synthesis
   that netlist against the top's netlist     paired one to one by name,   EQUIVALENT, exit 0  1.2 s
   with the revision moved to zero            5,057 flip-flops and 100
                                              clock gates
   =========================================  ===========================  ==================  ======

The second proof compared 16,065 points (108 outputs, 486 box pins and the
inputs of the 5,157 paired cells) and kept ``scan_en`` and ``scan_mode`` at
0, with the pulse guard off. The frozen netlist has 19,258 cells and the
top's 20,923, of which 51 are ties (48 of them in ``cie_revision``).

The top's netlist without the tie move was also run once against the
frozen netlist by hand. It failed (exit 2) at exactly the three bits that
REVISION sets:

::

    u_regport_core/held_read_data[8]$_DFFE_PP_:data [0, 1]
    u_regport_core/held_read_data[9]$_DFFE_PP_:data [0, 1]
    u_regport_core/held_read_data[16]$_DFFE_PP_:data [0, 1]

1.4 Planted fault
-----------------

``make test-equiv-frozen`` planted the refill grant by group order into a
copy of the RTL, synthesized it as the top is (``cie_channels`` and
``cie_revision`` kept), moved its revision ties to zero and ran the second
step against the frozen netlist. The forward cone of
``u_navbits/refill_channel`` in the planted RTL holds 398 endpoints: 390
register inputs in the four channel groups and in ``u_navbits`` and the 8
address pins of the nav-bit SRAM.

::

    forward_cone: 5 nets, 398 endpoints in build/infra/tests/equiv_frozen/cone/cone.txt
    verdict INCONCLUSIVE (exit 2), 16 differing points, first u_navbits/u_memory/u_macro.A_ADDR[7] golden/netlist [0, 1]
    cone of the planted change: 398 endpoints; differing points inside 16, outside 0
    PASS: the planted difference was found in its cone

The 16 points are the 8 SRAM address pins and the 8 ``next_pointer`` bits of
channel 4 (``u_channels_0/g_channel[1]``). The same test was run once by
hand with the cone taken from ``u_ingress/dist_tap`` in place of the
refill selection, so that the differing points lie outside it. It failed,
as it must:

::

    forward_cone: 24 nets, 48 endpoints in build/infra/tests/equiv_frozen/cone/cone.txt
    cone of the planted change: 48 endpoints; differing points inside 0, outside 16
    FAIL: differing point u_navbits/u_memory/u_macro.A_ADDR[7] lies outside the cone of the planted change

1.5 Not checked
---------------

The proof covers the synthesized top netlist. The routed netlist is not
proven against the frozen RTL here, so the layout's handling of the ties
is left to the layout's own checks. The partitions are compared at their
pins, since their RTL did not change. The run was made on a merge of the
two changes and not on a landed commit.

2. Release 1.2
==============

2.1 Run
-------

Both targets ran as the first two steps of ``make signoff`` in the release
1.2 run (clean checkout of commit f9a8c0c, empty build folder). The golden
is the ``rtl/`` folder of commit a26e81e, taken from the repository's
history by ``git archive``; a checkout without that commit fails the
target. That release proved the current RTL in the three steps of table 2.

2.2 Verdicts
------------

The equivalence program's verdict lines, shortened to their first terms
(the logs are ``build/infra/frozen/synth/equiv.txt``,
``build/infra/tacna_cie_flat/equiv_frozen.txt`` and
``build/infra/tacna_cie/equiv_frozen.txt``):

.. table:: Table 2. Steps of make equiv-frozen, release 1.2

   ==========================================  ==========================  ==================
   Step                                        Registers                   Verdict
   ==========================================  ==========================  ==================
   RTL of a26e81e against its synthesized      free, as for every          EQUIVALENT, exit 0
   netlist                                     synthesis
   that netlist against a flat netlist of      paired one to one, mode     EQUIVALENT, exit 0
   the current RTL                             strict (5,057 flip-flops)
   the flat netlist against the top's          paired one to one by name,  EQUIVALENT, exit 0
   netlist with the groups kept apart          mode strict
   ==========================================  ==========================  ==================

Each proof holds ``scan_en`` and ``scan_mode`` at 0 and does not look for
glitches on clocks and resets (the design has two asynchronous clocks).
The partitions and the SRAMs are compared at their pins. The first step
lets the golden's registers be matched freely, because the 11 register
bits that reset to 1 are complements on reset flip-flops in any netlist;
the second and third pair every register.

2.3 Planted fault
-----------------

``make test-equiv-frozen`` planted the refill grant by group order into a
copy of the RTL (``tests/equiv/plant_group_order.py``), synthesized it
flat and ran the second step against the frozen netlist:

::

    verdict INCONCLUSIVE (exit 2), 16 differing points, first u_navbits/u_memory/u_macro.A_ADDR[7] golden/netlist [1, 0]
    PASS: the planted difference was found

The test passes only on a failed run whose report lists differing
points; a proof of the planted copy fails it.
