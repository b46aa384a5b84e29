==============================================================================
Equivalence with the frozen RTL
==============================================================================

.. make equiv-frozen and make test-equiv-frozen, release 1.2 run

1. Run
======

Both targets ran as the first two steps of ``make signoff`` in the release
1.2 run (clean checkout of commit f9a8c0c, empty build folder). The golden
is the ``rtl/`` folder of commit a26e81e, taken from the repository's
history by ``git archive``; a checkout without that commit fails the
target. The method is in Tacna-CIE verification, section 5.

2. Verdicts
===========

The equivalence program's verdict lines, shortened to their first terms
(the logs are ``build/infra/frozen/synth/equiv.txt``,
``build/infra/tacna_cie_flat/equiv_frozen.txt`` and
``build/infra/tacna_cie/equiv_frozen.txt``):

.. table:: Table 1. Steps of make equiv-frozen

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

3. Planted fault
================

``make test-equiv-frozen`` planted the refill grant by group order into a
copy of the RTL (``tests/equiv/plant_group_order.py``), synthesized it
flat and ran the second step against the frozen netlist:

::

    verdict INCONCLUSIVE (exit 2), 16 differing points, first u_navbits/u_memory/u_macro.A_ADDR[7] golden/netlist [1, 0]
    PASS: the planted difference was found

The test passes only on a failed run whose report lists differing
points; a proof of the planted copy fails it.
