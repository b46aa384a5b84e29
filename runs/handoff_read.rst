==============================================================================
Hand-off views read back
==============================================================================

.. make read-handoff on the release 1.0 build

1. Run
======

The views that ``make handoff`` collected in the release 1.0 run were read
as chip integration would read them. ``make signoff`` ran the step, and it
stopped at the first failing comparison (func/slow). The comparison at the
fast corner and the GDS checks were then run by their scripts on the same
files. Since then ``make signoff`` runs every part of a step even after a
failure, and keeps the slack files.

Timing view: openroad read the technology and cell LEFs, the top's LEF and
the top's Liberty view of one corner, linked a wrapper ``chip`` with one
instance ``u_block`` of ``tacna_cie`` whose ports copy the hand-off
netlist's, and read the hand-off constraints of the functional mode. Four
commands name the block's own cells and were left out (two
``set_max_delay`` and two ``set_false_path`` on the register port's
crossing), and the port budgets were taken against the clock at the block's
pin. sta timed the top's hand-off netlist on its hand-off parasitics of the
same corner, with the partition's Liberty views, under the same boundary
constraints. Each data port's worst setup and hold slack was compared.

GDS: each level's GDS was read with KLayout and checked against its LEF.

2. What matched
===============

Table 1 gives the results.

.. table:: Table 1. Hand-off read back, release 1.0 build

   ====================================  ===========================================
   Item                                  Result
   ====================================  ===========================================
   signal pins, LEF and Liberty          211 in both, every bit of every bus
   ports timed in the wrapper            211 of 211
   data ports, func/fast                 207 within 0.05 ns; largest differences
                                         -0.022 ns setup (``scan_out[1]``), -0.029 ns
                                         hold (``corr_valid``)
   data ports, func/slow                 206 within 0.05 ns; largest differences
                                         -0.042 ns setup (``scan_out[5]``), -0.033 ns
                                         hold (``corr_channel[1]``); ``corr_valid``
                                         hold -0.061 ns (FAIL)
   GDS against LEF, ``tacna_cie``        PASS, 213 pins, 655 rectangles, outline
                                         2,108.64 x 4,437.72 um
   GDS against LEF, ``cie_partition``    PASS, 157 pins, 323 rectangles, outline
                                         1,400.64 x 1,077.30 um
   ====================================  ===========================================

A negative difference means that the view gives less slack than the
netlist. The differences are of one sign at almost every port, so the view
is pessimistic at the boundary. The failing comparison:

::

    compare_slacks: FAIL func/slow: corr_valid hold differs by -0.061 ns
    func/slow setup: largest difference -0.042 ns at scan_out[5]
    func/slow hold: largest difference -0.033 ns at corr_channel[1]

The view gives ``corr_valid`` a hold slack of -2.115 ns at the slow corner,
with a hold arc of 1.971 ns to the block's clock pin. The netlist gives
-2.054 ns, on the path through the input buffer to
``u_ingress/input_channel[0]``, whose clock arrives 2.753 ns after the pin.
Both figures are negative only because the budget is taken at the block's
pin. The cause of the 0.061 ns was not found. It stays open in
``signoff/pending``.

The clock and reset ports are listed but not judged. A clock port carries
no data budget, and the resets' release is timed inside the block, where
their exceptions name the block's registers. Their view slacks were 0.30 to
0.31 ns above the netlist's in setup.

3. Not checked
==============

The shift mode and the typical corner were not read back, and neither was
the partition's Liberty view, which the top's sign-off reads in every run.
