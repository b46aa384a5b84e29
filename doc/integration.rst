==============================================================================
Tacna-CIE integration notes
==============================================================================

.. Host sequence, memory map and hand-off views

1. Design
=========

Tacna-CIE sits between the correlator bank, which feeds its west edge, and
the peak search, which takes the drained cells from its east edge. The host
reaches it through the register port on the north edge. The block comes in
two grades with the same outline and pins: release 1.6 at 130 MHz and
release 1.4 at 117.5 MHz (section 5.2). Release 1.6 also runs at
117.5 MHz, and it keeps the held fields of the register port through
``rst_reg_n`` and ignores an ABORT at the edge that leaves CLEAR, where
release 1.4 does not (interface section 13). The grades differ in the
``clk_core`` period, in REVISION and in the layout built for each period,
so each grade's clock insertion, power, scan chain lengths and hand-off
views come from its own build and release run. These notes give the
host's sequence, the rebanked memory map and the views handed to chip
integration. Port and register behaviour is in the interface document
(Tacna-CIE interface).

2. Host sequence
================

A normal integration runs as follows.

1. Release ``rst_core_n`` and ``rst_reg_n`` (each held for at least its
   minimum length, interface section 3.4).
2. Poll STATUS until the state reads IDLE (code 1).
3. Write the navigation words NAV(0) to NAV(255). Their contents are
   undefined after every ``rst_core_n``.
4. Write EPOCHS, SPE, SPACING and DRIFT, and DOPPLER, RATE and BITPTR of
   each of the 20 channels (0x0100 to 0x014F). SPE resets to one full epoch
   of 1020 samples and needs a write only for a narrowed window.
5. Write START to CONTROL, poll STATUS until the state is not LOAD and
   check bit 12, the refused-write flag, in that word (section 2.1).
   Write no FINISH before a STATUS read has shown ARMED or RUN.
6. Start the correlator replay. The first sample with ``corr_epoch`` = 1
   opens epoch 0.
7. Take the 4096 words of the drain at the readout port.
8. Read STATUS, DROPS, LATENCY and EPOCH_TIME. They keep their values until
   the next START.

Table 1 gives the time that each step takes in the block.

.. table:: Table 1. Host sequence timing

   ==============================  ============================================================
   Step                            Time
   ==============================  ============================================================
   reset assertion                 at least 75 ns for ``rst_core_n``; for ``rst_reg_n`` 50 ns
                                   or 4 ``clk_core`` periods, whichever is longer
   clear after reset or ABORT      IDLE at the 520th ``clk_core`` edge after ``rst_core_n``
                                   rises, and at the 518th after the edge that enters CLEAR
                                   (interface table 4)
   register transfer               3 ``clk_reg`` cycles, NAV 4, with ``clk_core`` at 7.69 ns;
                                   3 or 4, NAV 4, at 8.51 ns; more at a longer period, and
                                   NAV longer while LOAD or a refill holds the memory
                                   (interface section 9.2)
   parameter writes                up to 64 transfers (four common, three a channel)
   navigation words                256 transfers
   LOAD                            43 ``clk_core`` cycles from the START write
   epoch at full rate              1020 ``clk_core`` cycles
   drain                           4096 words, one a cycle while ``rd_ready`` is 1
   ==============================  ============================================================

A stream whose epochs hold more samples than SPE loses the excess samples,
and DROPS counts them in every epoch but the last (section 2.2). One whose
epochs hold fewer sets the short-epoch flag, and its last epoch ends only
at FINISH or at a further strobe. If the replay ends before the last
epoch is complete, write FINISH: the sums are drained and the
short-epoch flag is set. ABORT discards the sums and returns to IDLE through
a clear. A register access that got no acknowledge because of ``rst_reg_n``
is repeated. Every read and every stored write is idempotent, so a
repeated one is harmless. A parameter write that the block takes in LOAD
is the exception (section 2.1).

2.1 Host rules
--------------

Table 1a gives the rules that the block does not enforce. Releases 1.3 to
1.6 all need them, except where a rule names its releases.

.. table:: Table 1a. Host rules

   =============================================  ==============================================
   Rule                                           Reason
   =============================================  ==============================================
   After the START write, write FINISH only once  A FINISH taken in LOAD is ignored, and LOAD
   a STATUS read has shown ARMED or RUN.          ends in ARMED. One written straight after
                                                  START is taken in LOAD.
   Releases 1.5 and earlier: write ABORT only     There an ABORT taken at the edge that leaves
   after a START write, and at most once for      CLEAR sets the abort mark in IDLE, and the
   each START. After an ABORT that reads IDLE     next integration ends in CLEAR without a
   with STATUS bit 11 set, write START and then   drain. A core reset between a START and its
   ABORT, whose clear removes the mark, before    ABORT can move the ABORT to that edge. Release
   the next integration.                          1.6 ignores every ABORT in CLEAR (interface
                                                  sections 7.3 and 13).
   Write the NAV words before START, and never    A refill can meet a write in RUN and return
   write NAV in RUN. A write in LOAD or ARMED     either word (interface section 12). A write
   reaches only words that a later refill reads.  in LOAD waits for the end of LOAD's reads
                                                  (interface section 11).
   Keep each integration within the bits of the   The memory takes no bits during an
   nav-bit memory.                                integration.
   =============================================  ==============================================

Releases 1.4 to 1.6 refuse a parameter write (EPOCHS, SPE, SPACING, DRIFT,
DOPPLER, RATE, BITPTR) that they take in LOAD. The write completes as usual
but is not stored, and it sets STATUS bit 12. The flag is cleared at the
edge that takes a START in IDLE, and by ``rst_core_n``, so a START that is
ignored outside IDLE leaves it set. The integration being loaded then runs
with every parameter as it stood when START was taken (interface section
10). The host checks for this after each START:

1. Write START to CONTROL.
2. Poll STATUS until the state is not LOAD (code 2).
3. If that word shows CLEAR or IDLE (code 0 or 1), a core reset has ended
   the LOAD and cleared the flag. Go back to step 1 of section 2.
4. Otherwise read bit 12 of that word. If it is 0, no write was refused,
   and the integration runs with the values written before START.
5. If it is 1, some parameter write taken in LOAD was refused, and the
   flag does not tell which. Either write ABORT, wait for IDLE, write
   every parameter again (or read each back and write those that differ
   from the values meant) and go back to step 1, or accept the values as
   of START and go on.

A refused write that ``rst_reg_n`` cuts before its acknowledge has still
set bit 12, and its repeat, taken after LOAD, is stored (interface
section 9.3). After a write repeated because of ``rst_reg_n``, bit 12
therefore does not tell whether the repeat was stored, and the host reads
that register back.

A release 1.3 or 1.3.1 block (REVISION 0x0001_0300 or 0x0001_0301)
stores such a write, and LOAD can take part of it, since it reads
SPACING, DRIFT and each channel's DOPPLER, RATE and BITPTR live over its
43 cycles. Its host writes no parameter after the START write until a
STATUS read shows a state other than LOAD, and its bit 12 reads 0.

The nav-bit memory holds 8,192 bits, and a channel uses one bit every 20
epochs. Channels with distinct bit streams need bits of their own, so 4 x
C = 20 such channels get b = floor(8,192 / (4 x C)) = 409 bits each. These
last 20 x b - E = 8,180 - E epochs for a start field E of 0 to 19, and
20 x b + 32 - E = 8,212 - E epochs for E of 20 to 31 (interface section
11). Channels that carry the same stream may share its bits and last
longer.

2.2 Results
-----------

After the drain, DROPS gives the samples that the integration lost: those
refused at the input while the state was RUN (beyond SPE, out-of-range
channel or tap values, the strobe that ends a short last epoch) and those
dropped at a full partition queue, also when that happens after RUN. It is
cleared at START, is final when DRAIN is entered, and holds its value until
the next START. Samples refused in ARMED before the first strobe, or after
the integration has ended, are not counted (interface section 4.3). The
closing sample of the last epoch ends the integration, so that epoch's
excess samples are not counted: with e in-range samples in every epoch, e
above SPE and no queue drop, DROPS reads (N - 1) x (e - SPE).

The missed-step flag (STATUS bit 10) shows that a sample was due more
than seven epoch steps, so its NCO state lacked at least one step and the
sums of its partition's later samples are in doubt. A partition that
gets no sample for eight epochs and no sample afterwards leaves the flag
clear. A sample still on its way to its partition when the integration
ends can set the flag in FLUSH, also after FINISH or ABORT (interface
section 6.2).

A release 1.3 block counts every refused sample in DROPS, in every state,
so its count equals the integration's loss only when the correlator
stream holds no sample outside RUN, and it is final only once the stream
has stopped. With N = 4 and a replay of ten full epochs it reads about
4,100 as the drain ends and 6,120 once the replay has stopped. Its
missed-step flag is set as soon as a partition counts more than seven
markers without a sample, also when no sample follows, for example in
partition 3 with only channels 0 to 2 in use and N = 20.

3. Rebanked memory map
======================

Each partition holds its 1,024 cells in four two-port 512 x 32 strips, which
replace the withdrawn two-port 1024 x 32 macro. Table 2 gives the strips.

.. table:: Table 2. Accumulator strips in each partition

   =======================================  ====  ======  =============  ==============================
   Instance (in u_partition_p)              Bank  Half    Cells          Placement
   =======================================  ====  ======  =============  ==============================
   u_accumulator/u_bank0_i/u_macro          0     I sum   even cells     north row, west, R0
   u_accumulator/u_bank0_q/u_macro          0     Q sum   even cells     north row, east, R0
   u_accumulator/u_bank1_i/u_macro          1     I sum   odd cells      south row, west, MX
   u_accumulator/u_bank1_q/u_macro          1     Q sum   odd cells      south row, east, MX
   =======================================  ====  ======  =============  ==============================

Cell ``(local x 51 + tap) x 4 + h`` of partition ``p`` holds hypothesis
``h`` of that tap of global channel ``4 x local + p`` (interface section
5.1). Its bank is ``h mod 2`` and its word in the bank is
``(local x 51 + tap) x 2 + h div 2``. The drain sends the cell as word
``1024 x p + cell`` of the 4096, so the peak search decodes drain word ``w``
as table 3 gives.

.. table:: Table 3. Drain word decode

   ==================  ==========================  ==========
   Field               Value                       Range
   ==================  ==========================  ==========
   partition p         w div 1024                  0 to 3
   cell                w mod 1024                  0 to 1023
   hypothesis h        cell mod 4                  0 to 3
   tap                 (cell div 4) mod 51         0 to 50
   local channel       cell div 204                0 to 4
   global channel      4 x local + p               0 to 19
   ==================  ==========================  ==========

Cells 1020 to 1023 of every partition (local channel 5 by the decode) belong
to no channel and are drained as zero. Table 4 gives the register address
ranges. Every other address is acknowledged, a write to it is ignored and a
read returns 0.

.. table:: Table 4. Register address ranges

   ================  ===============================================================
   Addresses         Contents
   ================  ===============================================================
   0x0000 to 0x0009  control, status, integration parameters, monitors and
                     REVISION
   0x0100 to 0x014F  DOPPLER, RATE and BITPTR of channel ch (0 to 19) at 0x0100 + 4ch
                     to 0x0102 + 4ch
   0x1000 to 0x10FF  nav-bit memory ``u_navbits/u_memory/u_macro``, a single-port
                     256 x 32 macro
   ================  ===============================================================

4. Hand-off views
=================

``make handoff`` collects the views of both levels into ``build/handoff/``,
one folder a level, as table 5 lists them. The partition's views serve all
four instances. They are taken as the partition's layout wrote them, so
``make views-cie_partition`` must come first, and ``make signoff`` runs
both in that order.

.. table:: Table 5. Hand-off views of a level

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
   ``LEVEL.phys.v``                final netlist of every cell with a signal
                                   pin, antenna diodes included, without
                                   supply pins
   ``LEVEL_slow.spef``,            parasitics of the final layout, extracted at
   ``LEVEL_typ.spef``,             each corner with resistance and capacitance
   ``LEVEL_fast.spef``             scaled together by 1.12, 1.00 and 0.88
   ``LEVEL.func.sdc``,             self-contained constraints of each mode,
   ``LEVEL.shift.sdc``             written from the final timing session with
                                   the port budgets resolved to their reference
                                   pins
   ==============================  ==============================================

The top's Liberty views model the top with its partitions, so the chip
needs no partition view to time the block. ``make read-handoff`` reads
both levels' views back as the chip would (section 5.5).

The flow's netlist ``LEVEL.v`` leaves out the antenna diodes that the
layout holds, and the timing, gate simulation and read-back steps read it
that way. ``LEVEL.phys.v`` is written from the final database with every
cell that has a signal pin, so it is the netlist to compare with the GDS
(LVS). Fill and decap cells are left out. In release 1.3 the partition
holds 43 diodes (sg13g2_antennanp): 36 in its spare clusters and 7 from
the repair after global routing. The top holds 709: 620 beside the
partitions' pins, 88 in its spare clusters and one from the repair. ``make
check-diodes`` fails unless the physical netlist holds each diode of the
final DEF on its net.

Release 1.3.1 hands off the same files, written in its ECO copy from the
edited layouts of both levels, and ``check-diodes`` is among the copy's
checks. Its edit adds no diode, so on the trial eco_metal_1_trial2 the
physical netlists hold the same 43 and 709 diodes as release 1.3.

5. Connection at the chip
=========================

5.1 Pins
--------

The block's outline is 1,936.32 x 4,437.72 um (8.593 mm2) from release
1.2 on, 60 um narrower than release 1.1's, with the same height. The
nav-bit SRAM stands in its south-west corner in MX, pins facing north, and
the four partitions in one column east of it (Tacna-CIE layout, section
3). Every signal pin lies on the die's edge, on Metal3 at the west and east
edges and on Metal4 at the north and south edges. Table 6 gives the groups
and their spans, measured along the edge from the die's south-west corner.
Against release 1.1 the east pins keep their heights and the scan pins
move 60 um west with the die's east edge.

.. table:: Table 6. Pin sides

   ==========================================  =====  =======  ===================
   Pins                                        Edge   Layer    Span (um)
   ==========================================  =====  =======  ===================
   ``corr_*``, ``clk_core``, ``rst_core_n``    west   Metal3   2,113.9 to 2,273.5
   ``rd_*``                                    east   Metal3   2,080.3 to 2,357.5
   ``reg_*``, ``clk_reg``, ``rst_reg_n``       north  Metal4   13.9 to 417.1
   ``scan_*``                                  south  Metal4   1,854.7 to 1,927.7
   ==========================================  =====  =======  ===================

The correlator pins and the clock sit at the height of the middle channel,
where the sample bus enters between the second and third partition.

5.2 Clocks
----------

Table 6a gives the ``clk_core`` period that the chip supplies to each
grade in function. Both grades take ``clk_reg`` at 25 ns, and both clocks
at 40 ns in scan shift.

.. table:: Table 6a. Clock to supply

   ========  ===================  ===========  ===========
   Release   ``clk_core``         Frequency    REVISION
   ========  ===================  ===========  ===========
   1.6       7.69 ns              130 MHz      0x0001_0600
   1.5       7.69 ns              130 MHz      0x0001_0500
   1.4       8.51 ns              117.5 MHz    0x0001_0400
   ========  ===================  ===========  ===========

The budgets of the correlator and readout ports are set in ns, as the
block's requirements give them, and are the same at both grades
(interface section 3.1, table 1b). At 7.69 ns the chip side therefore
keeps its ns at each of these ports, and the block's own share is
0.82 ns shorter than at 8.51 ns, which the sign-off of releases 1.5 and
1.6 covers.
No requirement gives the neighbours' budgets at 130 MHz, so chip
integration must confirm that the correlator bank delivers its outputs
within the 3.4 ns of input delay and that the peak search needs no more
than the 4.25 ns of output delay and ``rd_ready`` input delay at 7.69 ns.
The scan ports of chains 0 to 7 take half a ``clk_core`` period on each
side of the pin, 3.845 ns in function at 7.69 ns. The register port and
every scan port in shift keep their timing.

A release 1.6 block is signed off at 7.69 ns. Setup slack only grows at a
longer period and hold does not depend on the period, so its timing
holds with ``clk_core`` at any period of 7.69 ns or longer, 8.51 ns
included. The bench has run release 1.6 at 7.69 ns and release 1.4 at
8.51 ns, and the core reset bench runs release 1.6 at both periods. A register transfer counts its core side in
``clk_core`` cycles, so at a longer period it may take more ``clk_reg``
cycles than table 1 gives.

Both clocks enter at the pins of table 6, without a clock gate at the top.
The chip balances its shared ``clk_core`` root, which also clocks the
correlator bank and the peak search, against the block's insertion delay.
Table 7 gives the insertion from the clock pin to the clock pins of every
register and SRAM of both levels, from flat timing of both levels' netlists
on parasitics extracted at each corner. The port budgets of the hand-off
constraints refer to a register's clock inside the block, so they hold
when the chip's launching and capturing registers are clocked at the
block's insertion.

.. table:: Table 7. Clock insertion delay (flat timing, release 1.2 run)

   ===========  =======================  ==========================  ==========================
   Corner       ``clk_core``, earliest   ``clk_core``, latest        ``clk_reg``, earliest to
                                                                     latest
   ===========  =======================  ==========================  ==========================
   slow         2.517 ns                 2.953 ns                    0.405 to 0.414 ns
   typical      1.566 ns                 1.842 ns                    0.256 to 0.262 ns
   fast         1.024 ns                 1.225 ns                    0.167 to 0.173 ns
   ===========  =======================  ==========================  ==========================

``clk_core`` reaches the partitions' clock pins at most 1.571 ns after the
block's pin at the slow corner, 0.978 ns at the typical corner and 0.651 ns
at the fast corner.

The flat timing of release 1.3 gives a latest ``clk_core`` insertion of
2.785 ns at the slow corner, 1.465 ns of it to a partition pin, and a skew
of 0.568 ns at that corner (run record of release 1.3). Release 1.3.1
routes the nets of its edit again, and the router may move clock wires
beside them, so its flat checks measure insertion and skew again on its
databases. On the trial eco_metal_1_trial2 they were unchanged from release
1.3, and the release run of 1.3.1 gives the figures of that release.

Release 1.4 is built again on all layers, puts about 1,930 flip-flops of
the block behind new clock gates (376 in each partition and 422 at the
top, Tacna-CIE specification, table 10d), places every clock gate at its
registers and builds both clock trees again, so neither table 7 nor the
figures of release 1.3 hold for it. Its flat timing gives a latest
``clk_core`` insertion of 3.110 ns at the slow corner, 1.691 ns of it to
a partition pin, and a skew of 0.579 ns (1.919, 1.034 and 0.376 ns at
the typical corner, 1.250, 0.676 and 0.268 ns at the fast corner, run
record of release 1.4, section 5), and the chip balances its shared root
against those figures. Every release holds the budgets of 5.1 ns of
insertion and 0.7 ns of skew.

Release 1.5 builds both clock trees again for 7.69 ns, so neither table 7
nor the figures of releases 1.3 and 1.4 above hold for it. Its flat
timing gives a latest ``clk_core`` insertion of 3.033 ns at the slow
corner, 1.465 ns of it to a partition pin, and a skew of 0.513 ns (1.875,
0.908 and 0.320 ns at the typical corner, 1.224, 0.605 and 0.219 ns at
the fast corner, run record of release 1.5), and the chip balances its
root against those figures.

Release 1.6 keeps release 1.5's partition layout and builds the top's
clock tree again on its own netlist. Its flat timing gives a latest
``clk_core`` insertion of 3.022 ns at the slow corner, 1.454 ns of it to a
partition pin, and a skew of 0.588 ns (1.869, 0.902 and 0.362 ns at the
typical corner, 1.220, 0.600 and 0.243 ns at the fast corner, run record
of release 1.6). A release 1.6 block is balanced against these figures.

5.3 Resets
----------

``rst_core_n`` must stay low for at least 75 ns (three ``clk_reg``
periods), and ``rst_reg_n`` for at least 50 ns (two periods) or four
``clk_core`` periods, whichever is longer. Both are asserted
asynchronously and released through synchronizers inside the block, so
the chip may drive them from any reset tree and in either order
(interface section 3.4). ``clk_reg`` must run at 25 ns, and ``clk_core``
at a period allowed in function (section 5.2), while either reset is
asserted and until it is released, because the
core-reset flag on the ``clk_reg`` side samples ``rst_core_n`` on
``clk_reg`` edges and each synchronizer releases its reset on edges of
its own clock. The 75 ns of ``rst_core_n`` assume ``clk_reg`` at 25 ns.

5.4 Supply
----------

The block's supply pins are its TopMetal2 straps, east-west across the whole
die, 5.0 um wide on a 60.0 um pitch with VDD and VSS alternating 5.0 um
apart. Each net has 222 pin shapes in the LEF. The chip's grid joins them
from above, and no supply pin lies on a lower layer. The block draws 80.8 mW
at the typical corner in the sustained workload (sign-off of the top in the
release 1.2 run), and its static drop is 0.056% at the top and 0.019% inside
a partition, with every TopMetal2 strap taken as a supply point. Release 1.3
draws 81.9 mW, with drops of 0.045% and 0.020% (run record of release 1.3).
Release 1.3.1 draws 81.893 mW on the same workload (sign-off of release
1.3.1 (runs/power_1.3.1.rst)), with the same drops (run record of release
1.3.1). Release 1.4 draws 69.796 mW on that workload, against a goal of at
most 77.8 mW (Tacna-CIE specification, section 8.6), with drops of 0.034% at
the top and 0.020% inside a partition (run record of release 1.4). The drop
at the chip's bumps comes on top of these figures.

Release 1.5 runs the same workload in fewer ns, so its power in mW rises
with the clock while the energy of the run stays about the same. Its goal
is therefore the workload's energy, at most 7,973.4 nJ for the block
against 7,593.68 nJ in release 1.4 (Tacna-CIE specification, section
8.7). Over the workload's 99,621.636 ns at 7.69 ns that goal allows an
average of at most 7,973.4 / 99,621.636 = 80.0 mW, more than release
1.4's goal of 77.8 mW, and the chip plans its supply for that bound.
Release 1.5 draws 76.990 mW on the workload (7,669.9 nJ), with drops of
0.053% at the top and 0.022% inside a partition (run record of release
1.5). Release 1.6 draws 77.157 mW (7,686.5 nJ), with drops of 0.037% at
the top and 0.022% inside a partition (run record of release 1.6).

5.5 Views read back
-------------------

``make read-handoff`` reads each level's LEF and Liberty view at the slow,
typical and fast corners under a one-instance wrapper, with the hand-off
constraints of the func and the shift mode, and times every port. The same
constraints on the level's netlist and its parasitics give the reference.
The budgets are taken against the clock at the block's pin in both
sessions, because their reference registers lie inside the block. A view
may give a data port at most 0.055 ns more slack than the netlist and at
most 0.060 ns less, in setup and in hold, the bounds that ``make
derive-read-bounds`` derived from their terms on the release 1.4 views
(run record of release 1.4, section 6.3). The derivation fails where a
bound that it derives exceeds these. On release 1.5's views it derived
+0.032 and -0.052 ns, and on release 1.6's +0.037 and -0.056 ns, inside
them, and the views read back within them (run records of releases 1.5
and 1.6). Release 1.3 had derived 0.042 and 0.062 ns on its views, and
release 1.3.1 derived the bounds again on its own views and read those
views back with them. The run also checks each level's GDS against its
LEF's outline and pins.

On the release 1.0 build, with its Liberty views written again, every one
of the twelve comparisons passes, and both GDS files match their LEF.
The release 1.1 and 1.2 runs repeat the read back on their own views (run
records of releases 1.1 and 1.2). In release 1.2 the top's views read at
most 0.020 ns optimistic (hold at ``scan_out[5]``) and 0.032 ns
pessimistic (setup at ``scan_out[2]``, slow corner), and the partition's
at most 0.016 and 0.019 ns. The bounds were first derived on release 1.1's
views (0.039 and 0.048 ns). ``make derive-read-bounds`` derives them
from their terms on a built tree: on the release 1.2 views it gives 0.037
and 0.050 ns, and on the release 1.3 views 0.042 and 0.062 ns, whose
pessimistic port drive term is largest at ``scan_in[7]`` (run record of
the hand-off read, section 7, and run record of release 1.3). In release
1.3 every case reads at most 0.025 ns optimistic and 0.038 ns
pessimistic, and the derivation fails where a derived bound exceeds the
comparison's. Each partition output that
runs through buffers to a scan output drives a buffer beside its pin:
where the first load stood 200 um away, the view writer's timer read
that arc 0.05 ns slower than sta, and ``scan_out[3]`` left the bounds
(Tacna-CIE top clock tree, routing and hand-off, section 4). The views are written with early
delays timed one input at a time, as sign-off times them. Written
otherwise, the top's slow view had given ``corr_valid`` a hold slack 0.061
ns below the netlist's. The run record of the hand-off read
(``runs/handoff_read.rst``) gives the details and the derivation of both
bounds.

6. Revision and changes
=======================

6.1 Revision word
-----------------

REVISION (address 0x0009) tells the host which layout it talks to. Bits
23:16 and 15:8 give the base release, which is built on all layers, and
bits 7:0 the metal revision, which starts at 0 and goes up by one with
each ECO shipped on that base release, on the metal layers alone or on all
layers. The bits are tie cells in the layout, so an ECO sets them with the
rest of its wiring (Tacna-CIE specification, section 12.1). Table 7a gives
the values of the releases that a host can meet.

.. table:: Table 7a. REVISION by release

   ============  ===========  ===================================================
   Release       REVISION     DROPS, missed-step flag and parameter writes
   ============  ===========  ===================================================
   1.2, earlier  0 (address   as release 1.3
                 unmapped)
   1.3           0x0001_0300  every input refusal counted; flag set by any count
                              that passes 7 (section 2.2)
   1.3.1         0x0001_0301  input refusals counted in RUN only; flag set when a
                              sample takes a count that passed 7
   1.4           0x0001_0400  DROPS and flag as release 1.3.1; a parameter write
                              in LOAD refused and reported in STATUS bit 12
                              (section 2.1)
   1.5           0x0001_0500  as release 1.4, at 130 MHz
   1.6           0x0001_0600  as release 1.5; held fields kept through
                              ``rst_reg_n``, ABORT at the edge that leaves
                              CLEAR ignored (interface section 13)
   ============  ===========  ===================================================

A host reads REVISION once after reset and takes DROPS, the
missed-step flag and parameter writes in LOAD by the rules of that
release (interface section 13). Releases before 1.4 store a parameter
write in LOAD. A
value that table 7a does not list is read by the interface document of
that release, and by the rules of no other.
Releases 1.3.1 to 1.6 keep release 1.3's outlines, pins and supply pins.

6.2 Spare cells
---------------

Each partition holds 18 spare clusters and the top 44, on a grid in
which every logic row site lies within 250 um (x plus y) of a cluster.
A cluster holds two scan flip-flops with reset (``sg13g2_sdfrbp_1``),
a mux, two NAND, two NOR, an XOR, an AOI, an OAI, two inverters, a
buffer of drive 4 and two antenna diodes, with tie cells on every
input. The spare flip-flops are sinks of the free-running ``clk_core``
tree and are never reset, and they are in no scan chain. Every spare
name begins with ``spare_`` (Tacna-CIE specification, section 12.2).
Release 1.3.1 uses a flip-flop of partition cluster
``spare_band_c0_r01``, which joins a scan chain, five gates and the
buffer of the same cluster, and two gates of top cluster
``spare_west_c1_r09`` (specification, section 12.4).

The flip-flop joins partition chain 0, which holds ``u_slot/ev_missed``.
``scan_out`` 2p and 2p + 1 each run through a top segment and then chains 0
and 1 of ``u_partition_p``, so ``scan_out`` 0, 2, 4 and 6 grow by one
flip-flop. Table 7b gives the chain lengths by ``scan_out`` index, those of
release 1.3.1 from the trial eco_metal_1_trial2, and each level's scan
report gives the order.

.. table:: Table 7b. Scan chain lengths

   ============  ==============================================  ===========  =============
   ``scan_out``  Chain                                           Release 1.3  Release 1.3.1
   ============  ==============================================  ===========  =============
   0             top segment, then chain 0 of ``u_partition_0``  1,427        1,428
   1             top segment, then chain 1 of ``u_partition_0``  1,427        1,427
   2             top segment, then chain 0 of ``u_partition_1``  1,427        1,428
   3             top segment, then chain 1 of ``u_partition_1``  1,427        1,427
   4             top segment, then chain 0 of ``u_partition_2``  1,427        1,428
   5             top segment, then chain 1 of ``u_partition_2``  1,427        1,427
   6             top segment, then chain 0 of ``u_partition_3``  1,427        1,428
   7             top segment, then chain 1 of ``u_partition_3``  1,427        1,427
   8             ``clk_reg`` registers                           89           89
   ============  ==============================================  ===========  =============

The partition's chain 0 holds 807 flip-flops in release 1.3.1 and its
chain 1 holds 806, against 806 each in release 1.3.

Release 1.4 stitches its chains again after placement, with the slot's
``overflow`` register as an ordinary register and the refused-write flag
among the top's registers, so neither column of table 7b holds for it.
Chains 0 to 6 hold 1,428 flip-flops each, chain 7 holds 1,429 and chain 8
holds 89. The top holds 5,058 scan flip-flops and each partition 1,614
(run record of release 1.4, section 6.1).

Release 1.5 has the registers of release 1.4 and stitches its chains
again by location on its own layouts. Its chains have release 1.4's
lengths, 1,428 flip-flops in chains 0 to 6, 1,429 in chain 7 and 89 in
chain 8, and 807 in each partition chain, but their order is its own
(run record of release 1.5). Release 1.6 has the same registers and
lengths, its partition chains are release 1.5's, and the top's chains are
stitched again on its own layout (run record of release 1.6).

6.3 Engineering change orders
-----------------------------

A fix on the metal and via masks alone is made as an ECO on a released
layout. The release is rebuilt from its commit with ``make``, and the
rebuilt final DEFs and netlists must match the checksums of the release's
own build before the edit starts. The ECO's folder under ``eco/`` holds
the patch of the RTL, model and tests, the edit of the routed database and
the ECO's own sign-off configuration (Tacna-CIE specification, section
12.3). The ECO build is signed off in full against the same limits, with
its base layers held to the release's final layout. Every shipped ECO also
sets the next metal revision. Section 7 gives the procedure.

7. Engineering changes
======================

A change to a released layout is made as an ECO on that release's routed
database, so that the release's RTL and scripts stay as they are and make
still rebuilds its database. An ECO lives in ``eco/NAME``, with the files of
table 8, and ``make eco-NAME`` builds it and signs it off. ECOs that belong
to a release are listed in ``ECOS`` in the Makefile, and ``make signoff``
builds them after both levels. Releases 1.4 to 1.6 ship no ECO. Each
release is built from its own commit: release 1.4, the 117.5 MHz grade, is
rebuilt from commit ``c54af4e``, and metal revision 1 of release 1.3 from
the commit of release 1.3.1, which the README gives. Release 1.6 changes
two units of the top, and ``make equiv-frozen`` proves the top equal to
its RTL freeze, commit 2ee25a6, with the current REVISION written in
(Tacna-CIE specification, section 12.7). Dry runs are listed in
``ECO_DRY`` and run only by their own targets. The edits and patches of
earlier ECOs stay in ``eco/earlier/``, outside the build, with the commit
from which each runs.

.. table:: Table 8. Files of an ECO

   ================  ============================================================
   File              Contents
   ================  ============================================================
   ``patch``         change to the project's files for ``patch -p1`` (RTL,
                     test cases), or empty
   ``edit.tcl``      edit of the level's routed database in OpenROAD's Tcl and
                     odb commands: spare cells connected, ties moved, nets cut
                     and joined
   ``signoff.toml``  sign-off configuration, which includes the level's own
                     and adds a ``[frozen]`` table and the ECO's goals
   ``base.md5``      checksums of the final DEF and netlist of each level of
                     the release's own build, for an ECO of a shipped release
   ================  ============================================================

An ECO that edits both levels, as release 1.3.1 does, holds ``LEVEL.tcl``
and ``LEVEL.toml`` for each level in place of ``edit.tcl`` and
``signoff.toml``, and ``LEVEL.pins``, the register pins that its edit
joined.

7.1 Build
---------

``make eco-NAME`` runs these steps.

1. The committed files (``git archive``) are copied to ``PROJECT.eco_NAME``
   beside the project, and the patch is applied. The copy's build folder is
   ``build/eco/NAME`` of the project. It takes the base levels' synthesized
   netlists and final files, and the copy is synthesized again where the
   patch changed its RTL. Where the ECO holds ``base.md5``, the base final
   DEFs and netlists of both levels are compared with it, and the step
   fails on a difference. A top-only ECO takes the release's partition
   views. An ECO that edits both levels rebuilds them from the edited
   partition, and the top's edit takes those (step 5).
2. The copy's cases are compared with its reference model
   (``make check-cases``).
3. A copy of the level's ``6_final.odb`` is edited by ``edit.tcl`` within an
   incremental global route (``flow/eco/eco.tcl``). The helpers
   ``eco_connect`` and ``eco_create_net`` lift a cell's or net's
   dont_touch for the one connection and collect the nets whose pins
   changed. The wires of those nets are removed and routed again
   (``global_route -end_incremental``, ``detailed_route``), with antennas
   cured by metal bridges alone, so that no diode is added. Empty sites are
   filled, and the flow's final stage writes the DEF, netlist, parasitics
   and merged GDS.
4. ``routed_nets.txt`` lists every net whose pins or wires differ from the
   base's final DEF: rewired (pins changed), added, removed, and moved by
   the router alone.
5. The copy is signed off in full from its own folder, the partition first
   where the ECO is at the top, since the top's sign-off needs the
   partition's run on the same RTL. The router also moves neighbouring
   wires, so no check is left out. An ECO that edits both levels, as
   release 1.3.1 does, runs them as one chain: the partition's edit, views
   and sign-off, then the top's edit on those views, its sign-off and the
   flat checks (Tacna-CIE specification, section 12.4).
6. Checks of the copy's own Makefile named in ``ECO_CHECKS_NAME`` run on
   the ECO's final layouts and views, each one even where one before it
   failed. Those of release 1.3.1 are listed in the specification, section
   12.4.

Sign-off compares the locked limits and testbench with the lock folder that
stands beside the folder it runs in, and it runs the testbench there, on
that folder's test cases. The copy therefore stands beside the project,
where it finds the same lock as the project and its testbench reads the
patched cases. A copy inside the build folder finds no lock, and sign-off
then reports the lock as not applicable. A run from the project's folder
reads the project's RTL and cases, not the copy's. The target fails where
the lock was not compared, and ``make test-eco`` shows that on a copy
inside the build folder.

7.2 Sign-off configuration
--------------------------

The ECO's configuration includes the level's configuration, and through
it the same locked limits. Table 9 gives the ``[frozen]`` table of a
metal-only ECO, whose start is the base release's final DEF, copied to
``build/base/LEVEL/6_final.def`` of the copy after its checksum check.

.. table:: Table 9. Frozen items of a metal-only ECO

   ===============  =============================================================
   Item             Held
   ===============  =============================================================
   ``base_layers``  the same cells in the same places, fill cells too, compared
                    in the DEF
   ``logic``        the logic but for buffers and sizes (where the function
                    stays)
   ``ports``,       ports, pin shapes and the die and core outlines
   ``pins``,
   ``outline``
   ``layers``       the supply layers above the signal layers: TopMetal1 and
                    TopVia1 in the partition, TopMetal2 and TopVia2 at the top
   ===============  =============================================================

Goals bound ``cells_added``, ``cells_removed`` and ``cells_moved`` to 0,
since a metal-only ECO uses the spare cells and ties already placed, and
record ``nets_rerouted``. An ECO that changes the function leaves out
``logic``, and its copy is synthesized again from the patched RTL, which
the equivalence check then takes as its reference.

7.3 Spare cells and revision ties
---------------------------------

Every spare instance and net starts with ``spare_``. A spare's inputs are
tied and its output is open, so an edit moves the spare's input pins from
their tie nets to the nets it needs and joins its output to a new net.
Spare flip-flops are clocked by the ``clk_core`` tree already. The metal
revision stands in the ties of ``u_registers/u_revision``. Each bit
``b`` has a high tie ``g_bit[b].u_high`` and a low tie ``g_bit[b].u_low``
beside it, and the bit's net ``u_registers/revision[b]`` is moved to the
other tie. The patch sets ``REVISION`` in ``rtl/cie_pkg.sv`` to the new
value and carries the cases that the reference model writes for it
(``eco/dry_revision/make_patch.sh`` writes such a patch). ``make
check-revision-final`` of the copy then holds the final layout's ties to
the patched package, and ``make check-revision-value`` holds them to the
ECO's own value as well, since the first check would also pass on a patch
that left the package unchanged.

Names in the database keep the escapes of the flattened netlist, as in
``u_registers\/revision\[0\]``: write them in braces in ``edit.tcl``.

7.4 Dry runs
------------

Two dry runs, which ``make signoff`` leaves out, try the stage at both
levels on the release 1.6 layouts. Table 10 lists them with the checks of
the copy that each runs. Only the revision dry run moves REVISION. The
spare buffer dry run is never shipped, so the rule that a shipped ECO
moves the metal revision does not apply to it, and it leaves the top as
it is. Both run ``make check-base-layers``, an XOR of each edited level's
GDS against the release's on every layer but the signal metals and vias
that the ECO's configuration lets change, and fail on any shape that the
XOR leaves. Their results on release 1.3's layouts are in the run record
of the ECO dry runs. On release 1.4's layouts both passed, the spare
buffer dry run with 30 sign-off checks and the revision dry run with 31,
each with 0 XOR shapes on 17 base layers (run record of release 1.4,
section 8), and so did they on release 1.5's and on release 1.6's
layouts (run records of releases 1.5 and 1.6, section 8). On release 1.6
the revision dry run reads 0x0001_0601.

.. table:: Table 10. Dry runs of the ECO stage

   =============================  =============  ================================================  ==============================
   Target                         Level          Change                                            Checks of the copy
   =============================  =============  ================================================  ==============================
   ``make eco-dry-revision``      tacna_cie      metal revision 0 to 1 on release 1.6: bit 0 of    ``check-revision-value``
                                                 REVISION from its low tie to its high tie,        (REVISION 010601),
                                                 REVISION 24'h01_06_01 in the patch, so that the   ``check-revision-base-fails``,
                                                 register reads 0x0001_0601                        ``check-base-layers``
   ``make eco-dry-spare-buffer``  cie_partition  the free spare buffer nearest to                  ``check-base-layers``
                                                 ``u_sincos/sine[9]``, within 250 um, on the net
                                                 into its D; function and REVISION unchanged
                                                 (0x0001_0600)
   =============================  =============  ================================================  ==============================

8. Not run
==========

The GDS of either level holds no metal fill. Sign-off ran the kit's DRC
deck without its density rules, which need the fill, and without its extra
rules, which run on a single core for over an hour on the top's 8.6 mm2. The
chip must add fill and run the density and extra rules on the assembled
chip.

Nets that cross a partition's edge get a diode beside each partition pin
at the top, because the partition's placed abstract states no antenna
areas. Sign-off's antenna check does not follow them into the partition,
and the kit's deck counts a driver that only a higher metal joins. ``make
antenna-strict`` therefore runs a stricter copy of the kit's deck on the
merged hand-off GDS, which counts each layer's area only while no diffusion
is joined through that layer or a lower one. A ratio up to 10% over the
rule's limit may stand (220 against 200 for metal), and any ratio beyond
fails, as does a deck that does not finish or a report that cannot be read.
The check's own test removes the partition pin diodes from a copy
of the whole top, whose nets then pass the bar (run record
antenna_strict). On the release 1.1 and 1.2 layouts no net is over 200.
From release 1.2 the test removes every partition pin diode, since the
net of the single pin it had used no longer passed the bar without its
diode in the new layout.
