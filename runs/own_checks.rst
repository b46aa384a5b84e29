==============================================================================
Own checks: four-state reset and scan shift
==============================================================================

.. Runs of make xcheck, make scan-shift and their self-tests

1. Four-state reset check
=========================

1.1 Method
----------

``make xcheck`` simulates each level in four states from an unknown start,
once on the RTL and once on the synthesized netlist. The netlist runs with
the kit's cell models and the SRAMs' functional models, with cell timing off.
Both clocks run from time zero. The reset inputs are unknown for 20 ns, are
then asserted together for the minimum lengths of Table 2 of the interface
(``rst_core_n`` 75 ns, ``rst_reg_n`` 50 ns) and released. At the partition
level the reset is released 1 ns after a rising edge of ``clk_core``, as the
top's synchronizer releases it. Every other input is idle, with the readout
ready, for 1,000 ``clk_core`` cycles after the last release. The design's
assertions are held off until the resets have acted, because they have no
reset term.

Each output is sampled at every falling edge of its own clock from the
release on. Table 1 gives the rule for each output.

.. table:: Table 1. Outputs held by the check

   =============  ===========================================  ================================
   Level          Output                                       Rule
   =============  ===========================================  ================================
   tacna_cie      rd_valid, rd_last, scan_out (function mode)  never X or Z
   tacna_cie      reg_ack (on clk_reg)                         never X or Z
   tacna_cie      rd_data                                      known while rd_valid is not 0
   tacna_cie      reg_rdata (on clk_reg)                       known while reg_ack is not 0
   cie_partition  busy, ev_drop, ev_saturate, ev_missed,       never X or Z
                  ev_epoch_done, drain_valid, scan_out
   cie_partition  drain_data                                   known while drain_valid is not 0
   =============  ===========================================  ================================

A run also fails when no output was unknown before the reset, since it then
did not start from an unknown state.

1.2 Results
-----------

Table 2 lists the four runs of ``make xcheck`` on the current RTL and on the
netlists of ``make synth``. The top's netlist runs with the partition's
netlist beside it.

.. table:: Table 2. Four-state reset runs

   =============  ===================  ======================  ===============  ======
   Level          Source               Unknown before reset    Unknown samples  Result
   =============  ===================  ======================  ===============  ======
   cie_partition  RTL                  6 of 8 outputs          0                pass
   cie_partition  netlist              7 of 8 outputs          0                pass
   tacna_cie      RTL                  1 of 6 outputs          0                pass
   tacna_cie      netlists             3 of 6 outputs          0                pass
   =============  ===================  ======================  ===============  ======

In both top runs partition 0 was busy for 514 cycles after the reset, which
is the clear of the accumulator cells that the sequencer starts, so the run
reached the partitions. No valid rose with idle inputs, so the data outputs
were never judged. Lines from the top's netlist run::

   XCHECK partition 0 busy in 514 cycles after reset
   XCHECK   1000 samples      0 unknown  rd_valid
   XCHECK    340 samples      0 unknown  reg_ack
   XCHECK tacna_cie: 6 probes, 3 unknown before reset, 1000 clk_core cycles after reset, 0 unknown samples
   xcheck tacna_cie: PASS, see build/checks/xcheck/tacna_cie/netlist

1.3 Self-test
-------------

``make test-xcheck`` copies the RTL under ``build/checks/tests/xcheck``,
applies ``tests/cases/xcheck/clear_without_reset.patch``, which takes the
reset off the accumulator's clear flag, and runs the partition check on the
copy and on the clean RTL. The copy failed, with ``busy`` unknown in all
1,000 samples, and the clean RTL passed::

   XCHECK busy is x at 110.630 ns
   XCHECK   1001 samples   1000 unknown  busy
   PASS clean RTL passes
   PASS clear_without_reset fails as expected

1.4 Stitched netlists
---------------------

The check was also run by hand on the placed netlists with stitched chains,
which ``make xcheck`` does not cover. The partition passed. The top failed
on ``scan_out``, whose bit 8 was unknown in all 1,000 samples
(``x00000000``). In function mode a scan output shows the last flop of its
chain, and chain 8 ends on ``u_regport_reg/held_address[2]``, which has no
reset by design. The partition passed only because its chains happen to end
on port registers that load from the idle inputs in every cycle. The chains
are ordered by location, so the last flop can change with any placement.
Either ``scan_out`` is held at a known value outside scan mode, or the
interface states that it is undefined in function mode. Until then the check
holds it as a control output.

2. Scan shift
=============

2.1 Method
----------

``make scan-shift`` writes a netlist from the latest placed database of
each level and traces every chain from ``scan_in[k]`` to ``scan_out[k]``
through the SCD input and Q output of each scan flop, through buffers and
inverters, and at the top through the partitions' own chains. The trace
fails on a break, a fork, a loop, a chain that ends on the wrong port, a
scan flop on no chain and a flop without scan.

The testbench then holds ``scan_mode`` and ``scan_en`` at 1 and drives both
clocks from one 40 ns clock. The resets stay asserted, so the shift also
shows that ``scan_mode`` holds them inactive. Each chain takes an
alternating pattern as long as itself, then a single one at an offset of its
own chain number, then zeros. Its output is compared with its input delayed
by exactly the traced length, in every cycle until the single one has come
out. A mismatch or an unknown bit fails the chain.

2.2 Results
-----------

Table 3 lists the chains of the netlists written from the placed databases
of both levels (stage ``3_place``). Every chain passed with no mismatch and
no unknown bit.

.. table:: Table 3. Scan shift runs

   =============  ===========  =========================  ===============  ======
   Level          Chains       Flops                      Cycles compared  Result
   =============  ===========  =========================  ===============  ======
   cie_partition  0, 1         739 each                   744 each         pass
   tacna_cie      0, 2, 4, 6   1,276 (537 top, 739        1,290 each       pass
                               partition)
   tacna_cie      1, 3, 5, 7   1,277 (538 top, 739        1,289 each       pass
                               partition)
   tacna_cie      8            89 (clk_reg)               2,477            pass
   =============  ===========  =========================  ===============  ======

The top segments agree with the stitch's own report in the layout log, and
all 4,389 top flops and 1,478 flops of each partition lie on a chain::

   module tacna_cie: 4389 scan flops, 0 on no chain, 0 without scan
   module cie_partition: 1478 scan flops, 0 on no chain, 0 without scan
   SCAN chain 8: 89 flops, 2477 cycles compared, 0 mismatches, 0 unknown
   scan-shift tacna_cie: PASS, see build/checks/scan_shift/tacna_cie/run

2.3 Self-test
-------------

``make test-scan-shift`` checks the clean partition netlist and two faulty
copies of it, which ``tests/scan_shift/break_chain.py`` writes from the cases
in ``tests/cases/scan_shift``. The copies are shifted for the clean
netlist's lengths. Table 4 gives the results.

.. table:: Table 4. Planted chain faults

   =============  =============================  ================================  ===============  ========
   Case           Fault                          Trace                             Shift            Result
   =============  =============================  ================================  ===============  ========
   cut_link       SCD of flop 100 of chain 0     broken after flop 99, 639 flops   744 mismatches,  fails as
                  left open                      on no chain                       all unknown      expected
   swapped_links  SCD of flops 200 and 260 of    679 of 739 flops, 60 on no        30 mismatches    fails as
                  chain 1 exchanged              chain (a loop)                                     expected
   =============  =============================  ================================  ===============  ========

The swapped case is 60 flops short, an even number, so the alternating
pattern alone matched in every cycle. Only the single one showed the fault.

3. Not checked
==============

* Both simulations run with zero delay. The databases were taken after
  placement, before the clock tree, so hold and clock skew in shift are not
  simulated. ``make scan-shift`` takes the latest stage when the layout has
  one.
* The reset check covers idle inputs and both resets together. Each reset
  alone and in mid-traffic is left to the testbench's reset runs.
* No data output was judged, since none of their valids rose.
* The stitched netlists fail the reset check on ``scan_out`` (section 1.4),
  and ``make xcheck`` does not run them.
