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
                 epochs, with a carry into channel 0's table index (section
                 2.1); a short epoch and an overfull one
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

The lowest bit of a phase sum moves the index only where the low 23 bits of
theta are all ones. The first narrow case therefore gives channel 0 (local
channel 0 of partition 0) an odd spacing S and

    F = (-1 - S) / 2,   F + R = (-1 - 9S) / 6   (mod 2^22)

so that theta(2) = 2F + S in epoch 1 and theta(3) = 6(F + R) + 9S in epoch 3
are both -1 (mod 2^23). The generator steps the model's NCO to confirm both
and stops on a miss. With one unit added to the phase of hypotheses 2 and 3
the model drains different sums in words 2 and 3, the cells of those
hypotheses at tap 0, and every other word is unchanged.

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
and checked against the model. The eleven runs took 10.4 s of simulation
together, against a budget of 40 s (the partition's bench check on commit
ef99a46, ``build/mutp/so_bench``).

3. Coverage and mutants
=======================

Sign-off's coverage and mutant checks ran on commit ef99a46 for the top
(``signoff run signoff/tacna_cie.toml --only mutants,coverage``, in
``build/mutp/so_mut_top``) and for the partition (the same with
``signoff/cie_partition.toml``, in ``build/mutp/so_mut``). The partition is
judged inside the top's bench, as ``u_partition_0``. Table 2 gives the
figures.

.. table:: Table 2. Coverage and mutants

   ==============================  ========================  ========================  =======
   Figure                          Top                       Partition                 Limit
   ==============================  ========================  ========================  =======
   RTL lines covered               99.8% (993 of 995)        100% (482 of 482)         90%
   RTL branches covered            99.8% (572 of 573)        100% (326 of 326)         90%
   Mutants caught, all modules     29 of 30, 1 equivalent    30 of 30                  85%
   Mutants caught, control logic   20 of 20, 1 equivalent    15 of 20, 1 equivalent    70%
   ==============================  ========================  ========================  =======

3.1 Top
-------

The figures equal those of the run on commit 0779f89
(``build/bench2/so_mut``), whose mutants were drawn the same way. The one
uncovered branch is the default arm of the state case in ``cie_sequencer``,
which no state code reaches. The equivalent mutants are a first synchronizer
stage without reset and one partition's rate register loading without
``cfg_valid``. The parameter address rests on that register only in the LOAD
cycle that writes it, or after ABORT in LOAD has stopped the sequence there,
and every later integration starts with a LOAD that writes it again.

One mutant survives: the reset of an accumulator write enable removed (in
``u_partition_1``). No effect at the ports exists. The enable's inputs are
cleared by ``rst_core_n``, so the enable can write one stray cell at the
first ``clk_core`` edge in reset and none later. Every ``rst_core_n`` leads
to CLEAR, which writes zero to all 1024 cells before a START is taken
(interface, section 7.2), and a cell reaches the readout only in the drain of
a later integration.

3.2 Partition
-------------

The mutant that adds one unit to the phase of hypotheses 2 and 3
(``cie_nco.sv`` line 127, ``!issue_hypothesis[1]`` stuck at 1) is caught by
the narrow run since that run places a carry into the table index (section
2.1). The proved equivalent mutant is ``read_done`` without reset. Five
mutants in control logic survive, because sign-off's proof does not decide
them within its time. Table 3 lists them. None of them changes what the
ports show under the reset rules of the interface (interface, section
3.4), for the reasons below.

.. table:: Table 3. Surviving mutants of the partition

   ======  =================================  ================================================
   Mutant  Place                              Change
   ======  =================================  ================================================
   90      ``cie_accumulator.sv`` line 78     ``middle_drain`` without reset
   94      ``cie_accumulator.sv`` line 135    ``~clear_active`` stuck at 1 in ``write_update``
   95      ``cie_slot.sv`` line 63            ``port_valid`` without reset
   102     ``cie_partition.sv`` line 82       ``clear_request`` without reset
   109     ``cie_partition.sv`` line 182      ``track_valid`` without reset
   ======  =================================  ================================================

A register without its reset loads its input at every ``clk_core`` edge,
in reset or not. The inputs of the four registers concerned are cleared by
``rst_core_n`` themselves: ``read_drain``, the top's distribution valid,
the sequencer's ``cmd_clear`` and, over three stages, ``issue_valid``. Each
register is therefore 0 from the first ``clk_core`` edge in reset (the third
for the last stage of ``track_valid``), and a reset of the minimum 75 ns
spans at least eight edges. Before that edge a stale 1 reaches only
registers that are held in reset, and data registers that are loaded again
before they are used:

* ``middle_drain`` drives ``write_update`` and ``write_drain`` alone.
* ``port_valid`` drives the slot's take, push and drop terms. They feed the
  queue and issue registers, and the slot's sample register, which is loaded
  again before a hypothesis issues from it. The NCO does not step, because
  the step count comes from ``pending`` and ``port_marker``, both cleared.
* ``clear_request`` drives the clear sequence registers and ``busy``.
* ``track_valid`` drives the read stage registers, ``busy`` and
  ``read_word``, a data register loaded with every request.

The state after the reset equals the design's, so these four are
equivalent under the interface. They differ only for a reset shorter than
one ``clk_core`` cycle, which the interface does not allow.

Mutant 94 changes ``write_update`` only while ``clear_active`` is 1 and
``middle_enable`` is not 0. ``clear_active`` follows ``cmd_clear``, which the
sequencer sends on entering CLEAR. CLEAR is entered after a reset, which
empties the pipeline, from FLUSH once ``busy`` (which covers every stage up
to the write) has been low, or from DRAIN after the word with ``rd_last``,
when the 4096 credited reads are done. In CLEAR no sample is accepted and no
credit is issued, and CLEAR ends only when the clear has finished. The two
never meet, so the mutant is equivalent under the interface. The RTL
assertion ``clear_during_update`` checks this in every run.

Simulation agrees. The reset_core run asserts ``rst_core_n`` once each while
``middle_drain``, ``port_valid`` and ``track_valid`` of ``u_partition_0``
are 1, and reset_both once while ``track_valid`` is 1. Those three mutants
pass both runs. No run asserts the reset while ``clear_request`` is 1, and
in no run are ``clear_active`` and ``middle_enable`` set together. A copy of
the bench outside the repository then asserted ``rst_core_n`` for 75 ns in a
cycle in which each register was 1, in two runs a register (workload and
finish for ``middle_drain``, workload and contention for ``port_valid``,
abort and registers for ``clear_request``, workload and saturation for
``track_valid``), on the RTL and on a copy without that reset. The two logs
of each pair were equal, including the mismatches that the unplanned reset
caused. Note that the bench reports at most 20 mismatches, so later words of
those runs were not compared. A copy that instead held ``middle_drain``
through reset drained a stray word and failed RTL assertions in the same
test, so such a comparison does see a change of that kind.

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
fail. Table 4 lists them.

.. table:: Table 4. Changed copies of the RTL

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
   one unit added to the phase of hypotheses 2      narrow        word 2 is fffefbc3ffff216e,
   and 3 (``!issue_hypothesis[1]`` taken as 1)                    expected fffefbcaffff217e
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
