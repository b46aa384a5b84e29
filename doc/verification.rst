==============================================================================
Tacna-CIE verification
==============================================================================

.. Reference model, bench runs, coverage and what is not covered

1. Design
=========

The RTL is checked against a reference model written from the interface
document (Tacna-CIE interface). The model is exact to the bit and, at the
readout port, to the cycle for a given ``rd_ready`` pattern: it follows the
acceptance rules, each partition's queue, slot and pending epoch steps, the
NCO and table arithmetic, the navigation bits, the sequencer and the drain.
It writes every case of the top-level testbench into ``tests/cases/``. The
testbench was written from the interface document by an author other than
the RTL's. It reads the cases, drives the correlator stream, the register
port and ``rd_ready``, and compares every readout word and the edge at which
it is taken, and the status registers after each case.

2. Bench runs
=============

Sign-off runs the bench in Verilator, once for each run of table 1. The
partition is tested where it stands, in all four instances. The same runs
pass in the project's simulator (``make bench``).

.. table:: Table 1. Bench runs

   ============  ===================================================================
   Run           Contents
   ============  ===================================================================
   workload      four full-rate epochs of all 16 channels and 64 taps, Doppler,
                 rate and spacing that place every channel's table indices on a
                 step in epoch 2 (section 2.1), random drift and bit pointers,
                 bit-word refills, the stream stopped after the last epoch, a
                 drain under random ``rd_ready``; prints the latency and epoch
                 figures
   narrow        one tap, so that a cell recurs every four updates, over 64 short
                 epochs; a short epoch and an overfull one
   contention    bursts into one partition, queue overflow, an epoch's first
                 sample dropped, starved partitions, a sample with seven pending
                 steps, the missed-step flag, dropped closing samples
   saturation    positive and negative clamps, one partition saturating alone,
                 SPE 0 ended by a strobe
   backpressure  ``rd_ready`` toggling every cycle, long stalls at partition
                 boundaries and before ``rd_last``
   registers     every register and NAV word written and read, unmapped and
                 read-only addresses, NAV traffic against LOAD and refills,
                 parameter writes during RUN
   abort         ABORT in RUN with a full queue, in ARMED, and during a stalled
                 drain; the next integrations from zero; ABORT written straight
                 after START, so that it lands in LOAD
   finish        FINISH in RUN and ARMED, the end by the strobe of epoch N,
                 EPOCHS 0 ended by FINISH with saturating counters; in each
                 partition, a closing sample that arrives after every partition
                 has gone idle, so that FLUSH waits for it alone
   reset_core    ``rst_core_n`` at its minimum length in each ``clk_reg`` cycle of a
                 write, a read and a NAV write, and in mid-traffic
   reset_reg     ``rst_reg_n`` likewise, and transfers abandoned at the reset in
                 every phase of ``clk_reg`` against ``clk_core`` (section 2.2)
   reset_both    both resets in three orders in each cycle of a write
   ============  ===================================================================

In every run the bench also checks the valid/ready rules, that ``reg_ack``
changes only just after ``clk_reg`` rising edges, that ``reg_rdata`` changes
only at the ``clk_reg`` rising edge that raises ``reg_ack`` or while
``rst_reg_n`` clears the ``clk_reg`` side, that ``reg_ack`` stays 0
while the ``clk_reg`` side's core-reset flag is set, that ``rd_valid`` is 0
in reset and stays 1 through a drain, and it stops on a watchdog. The RTL
asserts that no accumulator cell is read while a write to it is
outstanding, and that each register-port acknowledge lasts one cycle.

2.1 Phase placement in the workload
-----------------------------------

A start-frequency bit below bit 22 moves the phase of a hypothesis by less
than one table step per epoch, so random parameters leave most of those bits
without effect in a four-epoch run. The workload therefore places the phases.
In epoch 2 the channel phase is P = 2F + R and the offset A = 2S, so

    theta(1) = 4F + 2R - 2S,   theta(2) = theta(1) + 4S   (mod 2^33)

The rate of each channel is set to R = S - 2F (mod 2^22), which puts theta(1)
exactly on a table step (a multiple of 2^23), and the spacing to S = -1
(mod 2^21), which puts theta(2) four units below the next step. The start
frequencies F are random over all 32 bits. Bit b of F, for b below 21, moves
both phases by 4 x 2^b. Cleared, it takes theta(1) below its step, and set,
it takes theta(2) over its step. Bits 21 to 30 change the index in epoch 2
and bit 31 in epoch 1. Every bit of every channel's start frequency, set or
cleared, therefore changes some index and the sums of that channel. The
reference model confirmed this on the workload case, with each of the 32 bits
of each of the 16 start frequencies inverted in turn. With random parameters
in the same stream, 265 of those 512 inversions left every drained word
unchanged.

2.2 Abandoned transfers
-----------------------

A host may give up a transfer when ``rst_reg_n`` is asserted and drive its
next address and data at once, since the reset ends the transfer. The core
can still perform the cut transfer up to three ``clk_core`` cycles after the
request level rose, which can lie past the next ``clk_reg`` edge. Section 9.3
of the interface then allows only the old or the new value at the addressed
location. The ``rst_reg_n`` runs raise a write, a read and a NAV write with
the ``clk_reg`` edge that first samples ``reg_req`` in each of 32 phase steps
against ``clk_core``, and assert ``rst_reg_n`` 0.3 ns before the next
``clk_reg`` edge. In that cycle ``reg_req`` falls and the address and data of
a later write are driven, to the same location in even steps and to a
neighbouring one in odd steps. The bench then reads the addressed location
and four neighbours before it makes that later write.

2.3 Figures
-----------

The workload run gave ``FIGURE latency_cycles 13`` and ``FIGURE
epoch_cycles 1024``, read from the design's LATENCY and EPOCH_TIME registers
and checked against the model. The eleven runs took 8.2 s of simulation
together, against a budget of 40 s (sign-off's bench check on commit
0779f89, ``build/bench2/so_bench``).

3. Coverage and mutants
=======================

Table 2 gives the figures of sign-off's coverage and mutant checks on the
top's configuration, from ``signoff run signoff/tacna_cie.toml --only
mutants,coverage`` on commit 0779f89 (``build/bench2/so_mut``).

.. table:: Table 2. Coverage and mutants

   ==============================  ======================  =============
   Figure                          Measured                Limit
   ==============================  ======================  =============
   RTL lines covered               99.8% (993 of 995)      90%
   RTL branches covered            99.8% (572 of 573)      90%
   Mutants caught, all modules     29 of 30, 1 equivalent  26 of 30
   Mutants caught, control logic   20 of 20, 1 equivalent  14 of 20
   ==============================  ======================  =============

The one uncovered branch is the default arm of the state case in
``cie_sequencer``, which no state code reaches. The equivalent mutants are
a first synchronizer stage without reset and one partition's rate register
loading without ``cfg_valid``. The parameter address rests on that register
only in the LOAD cycle that writes it, or after ABORT in LOAD has stopped the
sequence there, and every later integration starts with a LOAD that writes
it again.

One mutant survives: the reset of an accumulator write enable removed (in
``u_partition_1``). No effect at the ports exists. The enable's inputs are
cleared by ``rst_core_n``, so the enable can write one stray cell at the
first ``clk_core`` edge in reset and none later. Every ``rst_core_n`` leads
to CLEAR, which writes zero to all 1024 cells before a START is taken
(interface, section 7.2), and a cell reaches the readout only in the drain of
a later integration.

4. Checks seen to fail
======================

Each check of the bench was made to fire once. A wrapper around the design
planted a mid-cycle ``reg_ack`` glitch, a flipped data bit, ``rd_valid``
dropped in a drain, ``reg_ack`` during core reset, ``rd_valid`` during reset
and a two-cycle ``reg_ack``. Changes to the model (queue depth 3, unsaturated
step counts, rounding, the nav-bit epoch, uncounted partition drops, the
short-epoch flag) each made a run fail. ``make check-cases`` fails on an
edited or stale case file.

Copies of the RTL, changed outside the repository, showed the later checks
fail. Table 3 lists them.

.. table:: Table 3. Changed copies of the RTL

   ===============================================  ============  ==========================
   Change                                           Run           First report
   ===============================================  ============  ==========================
   ``reg_rdata`` bit 0 flipped at a ``clk_reg``     workload      ``reg_rdata`` changed
   edge without ``reg_ack``                                       without ``reg_ack``
   ``reg_rdata`` bit 0 flipped in mid-cycle         workload      ``reg_rdata`` changed
                                                                  12.502 ns after the edge
   ``reg_rdata`` loaded in every ``clk_reg`` cycle  workload      ``reg_rdata`` changed
                                                                  without ``reg_ack``
   held address, data and write flag loaded in      reset_reg     the addressed location
   every ``clk_reg`` cycle                                        holds the later write's
                                                                  data
   FLUSH blind to partition 1's distribution        finish        first ``rd_valid`` at
   register                                                       edge 42, expected 55
   bit 10 of partition 2's start frequency 2        workload      drained word 2560
   cleared                                                        differs
   bit 0 of partition 0's start frequency 2 set     workload      drained word 514 differs
   ABORT in LOAD ignored                            abort         STATUS reads ARMED
   ===============================================  ============  ==========================

5. Not covered
==============

ABORT in FLUSH, and ABORT at the edge that leaves FLUSH or transfers the last
word, cannot be timed from the bench through the asynchronous register port
and are not tested. The abandoned transfers of section 2.2 reach the core
after the next ``clk_reg`` edge only in a narrow phase band, which the 32
steps hit once for a write to the same location and once for a neighbour in
each of the three sweeps. Gate-level runs of the bench are sign-off's
gatesim check, which has not yet run on a routed netlist.
