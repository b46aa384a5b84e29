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
   workload      four full-rate epochs of all 16 channels and 64 taps, non-zero
                 Doppler, rate, drift, spacing and bit pointers, bit-word refills,
                 the stream stopped after the last epoch, a drain under random
                 ``rd_ready``; prints the latency and epoch figures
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
                 drain; the next integrations from zero
   finish        FINISH in RUN and ARMED, the end by the strobe of epoch N,
                 EPOCHS 0 ended by FINISH with saturating counters
   reset_core    ``rst_core_n`` at its minimum length in each ``clk_reg`` cycle of a
                 write, a read and a NAV write, and in mid-traffic
   reset_reg     ``rst_reg_n`` likewise
   reset_both    both resets in three orders in each cycle of a write
   ============  ===================================================================

In every run the bench also checks the valid/ready rules, that ``reg_ack``
changes only just after ``clk_reg`` rising edges, that ``reg_ack`` stays 0
while the ``clk_reg`` side's core-reset flag is set, that ``rd_valid`` is 0
in reset and stays 1 through a drain, and it stops on a watchdog. The RTL
asserts that no accumulator cell is read while a write to it is
outstanding, and that each register-port acknowledge lasts one cycle.

The workload run gave ``FIGURE latency_cycles 13`` and ``FIGURE
epoch_cycles 1024``, read from the design's LATENCY and EPOCH_TIME registers
and checked against the model (CI run of commit 8e88a69,
``build/ci/function_tacna_cie``).

3. Coverage and mutants
=======================

Table 2 gives the figures of sign-off's coverage and mutant checks on the
top's configuration, from the CI run of commit 8e88a69
(``build/ci/function_tacna_cie``).

.. table:: Table 2. Coverage and mutants

   ==============================  ======================  =============
   Figure                          Measured                Limit
   ==============================  ======================  =============
   RTL lines covered               99.6% (991 of 995)      90%
   RTL branches covered            99.7% (571 of 573)      90%
   Mutants caught, all modules     27 of 30, 1 equivalent  26 of 30
   Mutants caught, control logic   17 of 20                14 of 20
   ==============================  ======================  =============

The uncovered lines and branches are ABORT in FLUSH in ``cie_sequencer``
(section 5). Six mutants survive:

* a bit of one channel's start frequency in partition 2 held at 0; a case
  with more varied Doppler values would catch it,
* FLUSH's view of one distribution register removed, for which no effect at
  the ports was found,
* the reset of an accumulator write enable removed, whose stray write the
  clear after reset overwrites,
* the held write data of the register port loading in every cycle, which
  shows only to a host that changes ``reg_wdata`` while the core still
  performs a transfer cut by ``rst_reg_n``,
* ``reg_rdata`` loading outside the acknowledge cycle, which the interface
  now forbids (section 9.2) and the bench does not yet check,
* one partition's rate register loading without ``cfg_valid``, which shows
  only if the parameter address rests on that register.

4. Checks seen to fail
======================

Each check of the bench was made to fire once. A wrapper around the design
planted a mid-cycle ``reg_ack`` glitch, a flipped data bit, ``rd_valid``
dropped in a drain, ``reg_ack`` during core reset, ``rd_valid`` during reset
and a two-cycle ``reg_ack``. Changes to the model (queue depth 3, unsaturated
step counts, rounding, the nav-bit epoch, uncounted partition drops, the
short-epoch flag) each made a run fail. ``make check-cases`` fails on an
edited or stale case file.

5. Not covered
==============

ABORT in FLUSH, and ABORT at the edge that leaves FLUSH or transfers the last
word, cannot be timed from the bench through the asynchronous register port
and are not tested. Coverage shows the ABORT-in-FLUSH branch unreached.
Gate-level runs of the bench are sign-off's gatesim check, which has not yet
run on a routed netlist.
