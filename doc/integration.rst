==============================================================================
Tacna-CIE integration notes
==============================================================================

.. Host sequence, memory map and hand-off views

1. Design
=========

Tacna-CIE sits between the correlator bank, which feeds its west edge, and
the peak search, which takes the drained cells from its east edge. The host
reaches it through the register port on the north edge. These notes give the
host's sequence, the rebanked memory map and the views handed to chip
integration. Port and register behaviour is in the interface document
(Tacna-CIE interface).

2. Host sequence
================

A normal integration runs as follows.

1. Release ``rst_core_n`` and ``rst_reg_n`` (each held for at least its
   minimum length, interface section 3.4).
2. Poll STATUS until the state reads IDLE (code 1). The clear takes about
   520 ``clk_core`` cycles.
3. Write the navigation words NAV(0) to NAV(255). Their contents are
   undefined after every ``rst_core_n``.
4. Write EPOCHS, SPE, SPACING, DRIFT, and DOPPLER, RATE and BITPTR of every
   channel.
5. Write START to CONTROL and poll STATUS until it reads ARMED (code 3).
6. Start the correlator replay. The first sample with ``corr_epoch`` = 1
   opens epoch 0.
7. Take the 4096 words of the drain at the readout port.
8. Read STATUS, DROPS, LATENCY and EPOCH_TIME. They keep their values until
   the next START.

If the replay ends before the last epoch is complete, write FINISH: the sums
are drained and the short-epoch flag is set. ABORT discards the sums and
returns to IDLE through a clear. A register access that got no acknowledge
because of ``rst_reg_n`` is repeated. Every access is idempotent, so a
repeated one is harmless.

3. Rebanked memory map
======================

Each partition holds its 1024 cells in four two-port 512 x 32 strips, which
replace the withdrawn two-port 1024 x 32 macro. Table 1 gives the strips.

.. table:: Table 1. Accumulator strips in each partition

   =======================================  ====  ======  =============  ==============================
   Instance (in u_partition_p)              Bank  Half    Cells          Placement
   =======================================  ====  ======  =============  ==============================
   u_accumulator/u_bank0_i/u_macro          0     I sum   even cells     north row, west, R0
   u_accumulator/u_bank0_q/u_macro          0     Q sum   even cells     north row, east, R0
   u_accumulator/u_bank1_i/u_macro          1     I sum   odd cells      south row, west, MX
   u_accumulator/u_bank1_q/u_macro          1     Q sum   odd cells      south row, east, MX
   =======================================  ====  ======  =============  ==============================

Cell ``(local_channel x 64 + tap) x 4 + h`` of partition ``p`` belongs to
global channel ``4 x local_channel + p``. Its bank is ``h mod 2`` and its
word is ``(local_channel x 64 + tap) x 2 + h div 2``. The drain sends the
cell as word ``1024 p + cell`` of the 4096. The nav-bit memory is
``u_navbits/u_memory/u_macro``, a single-port 256 x 32 macro, at register
addresses 0x1000 to 0x10FF.

4. Hand-off views
=================

``make handoff`` collects the views of both levels into ``build/handoff/``,
one folder a level, as table 2 lists them. The partition's views serve all
four instances. They are taken as the partition's layout wrote them, so
``make views-cie_partition`` must come first, and ``make signoff`` runs
both in that order.

.. table:: Table 2. Hand-off views of a level

   ==============================  ==============================================
   File                            Contents
   ==============================  ==============================================
   ``LEVEL.gds``                   merged GDS (the top's holds the partition's)
   ``LEVEL.lef``                   abstract with pins, supply pins and
                                   obstructions
   ``LEVEL_slow.lib``,             timing views at 1.08 V 125 C, 1.20 V 25 C and
   ``LEVEL_typ.lib``,              1.32 V -40 C, each written in a session of its
   ``LEVEL_fast.lib``              own and without the port driver
   ``LEVEL.v``                     final netlist, physical cells left out
   ``LEVEL_slow.spef``,            parasitics of the final layout; the slow and
   ``LEVEL_typ.spef``,             fast files scale the nominal capacitance by
   ``LEVEL_fast.spef``             1.12 and 0.88
   ``LEVEL.sdc``,                  constraints of both modes and the shared file
   ``LEVEL.func.sdc``,             that they source
   ``LEVEL.shift.sdc``
   ==============================  ==============================================

The top's Liberty views model the top with its partitions, so the chip
needs no partition view to time the block. The top's supply pins are its
TopMetal2 straps, which the chip's grid joins from above.

The GDS of either level holds no metal fill. Sign-off ran the kit's DRC
deck without its density rules and without its extra rules, so the chip
must add fill and run the density and extra rules on the assembled chip.
