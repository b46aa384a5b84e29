==============================================================================
Tacna-CIE verification
==============================================================================

.. Reference model, bench runs, coverage and what is not covered

1. Design
=========

The RTL is checked against a reference model written from the interface
document (Tacna-CIE interface). The model is exact to the bit and, at the
readout port, to the cycle for a given ``rd_ready`` pattern: it follows the
range check and acceptance rules, each partition's queue, slot and pending
epoch steps, the NCO and table arithmetic, the navigation bits, the
sequencer and the drain. It writes every case of the top-level testbench
into ``tests/cases/``. The testbench was written from the interface document
by an author other than the RTL's. It reads the cases, drives the correlator
stream, the register port and ``rd_ready``, and compares every readout word
and the edge at which it is taken, and the status registers after each case.

The model and the bench take their sizes from the RTL's sizing package
(``rtl/cie_pkg.sv``), so the three cannot drift apart. The model reads the
channels per partition C, the partition count, the cell count and the
hypothesis count from the package's localparams, and stops on any
localparam line that it cannot parse. It takes the value of REVISION from
the package's 24-bit hexadecimal REVISION localparam too, and stops when that
line is missing or has another width or form. It derives the rest as table 1 shows.
The bench imports the package for its port widths and the SPE reset value.

.. table:: Table 1. Sizes derived in the model at C = 5

   ============================  ========================  =====
   Size                          Formula                   Value
   ============================  ========================  =====
   channels                      4 x C                     20
   taps a channel                1024 div (4 x C)          51
   cells in use a partition      4 x C x taps              1020
   SPE reset, samples an epoch   4 x C x taps              1020
   LOAD cycles                   8 x C + 3                 43
   ``corr_channel`` width        bits for 4 x C - 1        5
   ``corr_tap`` width            bits for taps - 1         6
   ============================  ========================  =====

Local channel l of partition p is channel 4 x l + p. Cells 1020 to 1023 of
every partition are never updated and are compared as zero in every drain.

2. Bench runs
=============

Sign-off runs the bench in Verilator, once for each run of table 2. The
partition is tested where it stands, in all four instances. The same runs
pass in the project's simulator (``make bench``). Channels 16 to 19, the
fifth local channel of each partition, carry samples in every run.

.. table:: Table 2. Bench runs

   ============  ===================================================================
   Run           Contents
   ============  ===================================================================
   workload      four full-rate epochs of all 20 channels and 51 taps, a different
                 Doppler in every channel, with Doppler, rate and spacing that
                 place every channel's table indices on a step in epoch 2
                 (section 2.1), random drift and bit pointers, bit-word refills,
                 the stream stopped after the last epoch, a drain under random
                 ``rd_ready``; prints the latency and epoch figures
   narrow        channels 16 to 19 at tap 50, the last cells in use, so that a
                 cell recurs every four updates, over 64 short epochs, with a
                 carry into channel 16's table index (section 2.1); two taps of
                 all 20 channels with a short epoch and an overfull one
   contention    bursts into one partition, queue overflow, an epoch's first
                 sample dropped, starved partitions, a sample with seven pending
                 steps, the missed-step flag, dropped closing samples; channel
                 values 20 to 31 and tap values 51 to 63 (section 2.4)
   saturation    positive and negative clamps on channels 16 to 19, one
                 partition saturating alone, SPE 0 ended by a strobe
   backpressure  ``rd_ready`` toggling every cycle, long stalls at partition
                 boundaries and before ``rd_last``
   registers     every register and NAV word written and read, those of channels
                 16 to 19 at 0x0140 to 0x014E included, unmapped and read-only
                 addresses, REVISION at reset and after writes to it (section 2.5), NAV traffic against LOAD and refills,
                 refilled words that only the right refill address gives, and
                 parameter writes during RUN
   abort         ABORT in RUN with a full queue, in ARMED, and during a stalled
                 drain; the next integrations from zero; ABORT written straight
                 after START, so that it lands in LOAD; the length of LOAD
                 through DROPS in release 1.3 (section 2.3)
   finish        FINISH in RUN and ARMED, the end by the strobe of epoch N,
                 EPOCHS 0 ended by FINISH with saturating counters; in each
                 partition, a closing sample that arrives after every partition
                 has gone idle, so that FLUSH waits for it alone
   reset_core    ``rst_core_n`` at its minimum length in each ``clk_reg`` cycle of a
                 write, a read and a NAV write, and in mid-traffic, with REVISION
                 read after each pulse in mid-traffic (section 2.5)
   reset_reg     ``rst_reg_n`` likewise, and transfers abandoned at the reset in
                 every phase of ``clk_reg`` against ``clk_core`` (section 2.2)
   reset_both    both resets in three orders in each cycle of a write to
                 channel 19's Doppler, and both in mid-traffic, with REVISION
                 read after each pulse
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
reference model confirmed this on the workload case at C = 5, with each of
the 32 bits of each of the 20 start frequencies inverted in turn: none of the
640 inversions left the drained words unchanged. With random parameters in
the same stream, 352 of them did.

The 20 Doppler values of the workload are all different, and the generator
stops otherwise. It also runs the model once more with each channel given
the Doppler of the next channel, and stops unless the cells of every channel
change. A channel whose parameters reach the wrong partition or local channel
(a map of C x l + p in place of 4 x l + p, say) therefore shows in the
drained words.

The lowest bit of a phase sum moves the index only where the low 23 bits of
theta are all ones. The first narrow case therefore gives channel 16 (local
channel 4 of partition 0) an odd spacing S and

    F = (-1 - S) / 2,   F + R = (-1 - 9S) / 6   (mod 2^22)

so that theta(2) = 2F + S in epoch 1 and theta(3) = 6(F + R) + 9S in epoch 3
are both -1 (mod 2^23). The generator steps the model's NCO to confirm both
and stops on a miss. With one unit added to the phase of hypotheses 2 and 3
the model drains different sums in words 1018 and 1019, the cells of those
hypotheses at tap 50, and every other word is unchanged.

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

2.3 Length of LOAD
------------------

LOAD lasts 43 cycles at C = 5, and the bench cannot see its edges through the
asynchronous register port. The last abort case therefore counts them. Its
stream starts in IDLE with an in-range epoch strobe of zero value in every
cycle, and START is written during the stream. Every sample from the one
before the START edge to the last cycle of LOAD is dropped and counted, and
the first sample in ARMED opens the integration, which runs with EPOCHS 0 and
SPE 0 until FINISH. DROPS then reads LOAD's length plus one, 44, wherever the
START edge falls. The strobes stop once ARMED is certain. Zero Doppler, rate,
drift and spacing and zero nav bits leave the sums of the samples with data
that follow independent of the START edge. The model takes that edge at each
of the 24 edges that a command can reach the core in, and writes the case
only if all of them give the same status and words.

This count holds for release 1.3. From release 1.3.1 DROPS no longer
counts the samples refused in LOAD, nor those refused in any state but RUN
(Tacna-CIE interface, section 4.3), so the case reads DROPS 0 there and no
longer measures LOAD. ``make test-load-length`` measures it instead
(section 7.4).

2.4 Out-of-range channel and tap values
---------------------------------------

The third contention case holds every channel value from 20 to 31 and every
tap value from 51 to 63, once with ``corr_epoch`` = 1 and once without, 52
samples in all. The tap values go with channels 16 to 19, whose cells would
reach 1020 and beyond without the range check. They are placed in ARMED ahead
of the first strobe, right after an opening sample, just before a closing
sample, between a closing sample and the next strobe, at random within the
epochs, and after the integration has ended. Every epoch of the case holds
exactly SPE samples in range. DROPS must read 52, STATUS must show no
short-epoch flag, and every word and the drain start must match the model.
In release 1.3.1 the samples placed in ARMED and after the end are refused
but not counted, so DROPS must read the 44 placed in RUN.

2.5 Register addresses
----------------------

The first registers case reads every register at its reset value, writes four
patterns to every parameter and reads them back, those of channels 16 to 19
at 0x0140 to 0x014E included. It then writes twice and reads back 0 at the
unmapped addresses, among them 0x000A beside REVISION, 0x0143, 0x0147, 0x014B and 0x014F, 0x0150 to
0x0154 where a channel 20 would sit, 0x0160, 0x0170, 0x017F, 0x0180 and
0x01FC to 0x01FF. Afterwards it reads every parameter and all 256 NAV words, which
must hold what was last written to them. A decode that folds the channel
number, or lets 0x0150 reach a channel, fails there.

REVISION (0x0009) must read the package's value in bits 23:0 and 0 in bits
31:24, 0x0001_0300 in release 1.3, 0x0001_0301 in release 1.3.1 and
0x0001_0400 in release 1.4. The
same case reads it at reset, writes 0xFFFFFFFF and then the inverse of its
value to it, and reads it after the second write and again with the other
read-only registers. A write to
REVISION that reaches any other location shows in the reads of every
parameter and NAV word that follow. The reset_core, reset_reg and
reset_both cases that pulse a reset during a stream also read REVISION, as
an action at the first ``clk_core`` edge after each pulse ends and in the
status program after the case. The bench raises such a read at its next
``clk_reg`` edge, or once the access in progress has ended.

In the second registers case every channel's first refill brings in the word
whose bits 0 to 4 the channel uses from epoch 641 on. There the bits hold a
code of that channel's own, and every other NAV word holds 0 in them, so a
refill from any other address changes that channel's sums.

2.6 Figures
-----------

The workload run gave ``FIGURE latency_cycles 13`` and ``FIGURE
epoch_cycles 1020``, read from the design's LATENCY and EPOCH_TIME registers
and checked against the model. The latency is within the 14 cycles of the
specification, and the epoch of 1020 samples takes 1020 cycles at one sample
a cycle. Sign-off takes the activity for power from this run. The eleven runs
took 12.5 s of simulation together, against a budget of 40 s (the top's
bench check in a run of sign-off's function checks).

2.7 Gate level
--------------

The eleven runs also pass on gate netlists, with the kit's cell and SRAM
models and without cell delays. Table 3 lists the three sets. Sign-off runs
every run on the level's synthesized and final netlists, from three random
starts and from all ones, but at the top it takes the partition's RTL
inside the top's netlist. ``make gatesim-flat`` therefore runs the top's
testbench on the final netlists of both levels together.

.. table:: Table 3. Gate-level runs in the release run

   ==============================  ======================================  ========
   Netlists                        Check                                   Runs
   ==============================  ======================================  ========
   partition, synthesized and      sign-off gatesim of ``cie_partition``   22 of 22
   final
   top, synthesized and final,     sign-off gatesim of ``tacna_cie``       22 of 22
   with the partition's RTL
   top and partition, final        ``make gatesim-flat``                   11 of 11
   ==============================  ======================================  ========

Each run compares the readout with the model's cases word for word and
cycle for cycle, so the final netlists of both levels drain exactly the
model's words at the model's edges. The workload run on the final netlists
gives the same figures as on the RTL (latency 13, epoch 1020).
``make test-gatesim-flat`` swaps the data and scan inputs of one drain
register in a copy of the partition's netlist, and the workload run then
fails on 20 readout words.

3. Coverage and mutants
=======================

Sign-off's coverage and mutant checks ran at C = 5 on the work tree with the
cases of this document, for the top (``signoff run signoff/tacna_cie.toml
--only lock,design,bench,coverage,mutants``) and for the partition (the
same with ``signoff/cie_partition.toml``). Both runs ended in SIGNOFF
PARTIAL, since the other checks were left out, with every check that ran
passed. The partition is judged inside the top's bench, as
``u_partition_0``. Table 4 gives the figures.

.. table:: Table 4. Coverage and mutants

   ==============================  ========================  ========================  =======
   Figure                          Top                       Partition                 Limit
   ==============================  ========================  ========================  =======
   RTL lines covered               99.8% (993 of 995)        100% (482 of 482)         90%
   RTL branches covered            99.8% (572 of 573)        100% (326 of 326)         90%
   Mutants caught, all modules     30 of 30, 1 equivalent    30 of 30                  26 of 30
   Mutants caught, control logic   20 of 20, 1 set aside     15 of 20, 1 equivalent    14 of 20
   ==============================  ========================  ========================  =======

3.1 Top
-------

The one uncovered branch is the default arm of the state case in
``cie_sequencer``, which no state code reaches. The equivalent mutant is a
first synchronizer stage without reset. Sign-off set aside mutant 108
(``cfg_valid`` stuck at 1 at one of partition 1's NCO parameter gates) by its
rule for clock gates and idle RAM pins, and drew another in its place.

The first run on the five-channel cases left mutant 96 alive: channel 18's
refill pointer (``next_pointer`` in ``cie_navbits.sv``) loaded in every cycle
but the one that issues its next word. The channel then refills from the
address after the last memory access. In the second registers case the wrong
word and the right one happened to hold the same bit in the one bit that the
channel used from it. The case was sharpened so that the refilled word alone
holds the bit pattern that its channel uses. A first version set only bit 0
of every refilled word, which caught mutant 96 but let mutant 0 go, a refill
that takes another channel's pointer and so reads another refilled word.
Each channel now uses five bits of its refilled word over 100 epochs, with a
code of its own, as section 2.5 says. Both mutants fail the registers run in
the project's simulator, and the final sign-off run caught every mutant.

3.2 Partition
-------------

The mutant that adds one unit to the phase of hypotheses 2 and 3
(``cie_nco.sv`` line 127, ``!issue_hypothesis[1]`` stuck at 1) is caught by
the narrow run since that run places a carry into the table index (section
2.1). The proved equivalent mutant is ``read_done`` without reset. Five
mutants in control logic survive, because sign-off's proof does not decide
them within its time. Table 5 lists them. They are the five, with the same
numbers and places, that survived at C = 4. None of them changes what the
ports show under the reset rules of the interface (interface, section
3.4), for the reasons below, and none of the reasons rests on C. The
registers and their inputs are the same at five channels, and CLEAR still
writes all 1024 cells of a partition, the four unused ones included.

.. table:: Table 5. Surviving mutants of the partition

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

Simulation agrees. A copy of the bench outside the repository printed these
registers of all four partitions at every fall of ``rst_core_n`` in the
eleven runs on the five-channel cases. In reset_core the reset falls once
while ``track_valid`` is 1 in every partition and ``port_valid`` in
partition 1, and once while ``middle_drain`` of partition 0 is 1. In
reset_both it falls while ``track_valid`` is 1 in every partition and
``port_valid`` in partition 3. Those three mutants pass both runs. No run
asserts the reset while ``clear_request`` is 1, and in no run are
``clear_active`` and ``middle_enable`` of partition 0 set together.

At C = 4 a copy of the bench outside the repository also asserted
``rst_core_n`` for 75 ns in a
cycle in which each register was 1, in two runs a register (workload and
finish for ``middle_drain``, workload and contention for ``port_valid``,
abort and registers for ``clear_request``, workload and saturation for
``track_valid``), on the RTL and on a copy without that reset. The two logs
of each pair were equal, including the mismatches that the unplanned reset
caused. Note that the bench reports at most 20 mismatches, so later words of
those runs were not compared. A copy that instead held ``middle_drain``
through reset drained a stray word and failed RTL assertions in the same
test, so such a comparison does see a change of that kind. That comparison
was not repeated at C = 5.

4. Checks seen to fail
======================

Each check of the bench was made to fire once at C = 4. A wrapper around the design
planted a mid-cycle ``reg_ack`` glitch, a flipped data bit, ``rd_valid``
dropped in a drain, ``reg_ack`` during core reset, ``rd_valid`` during reset
and a two-cycle ``reg_ack``. Changes to the model (queue depth 3, unsaturated
step counts, rounding, the nav-bit epoch, uncounted partition drops, the
short-epoch flag) each made a run fail. ``make check-cases`` fails on an
edited or stale case file.

Copies of the RTL, changed outside the repository, showed the later checks
fail. Table 6 lists those made at C = 4, on the four-channel cases. They were
not repeated at C = 5.

.. table:: Table 6. Changed copies of the RTL at four channels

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

The checks that the five-channel cases added were made to fail the same way,
with copies of the RTL or of the model outside the repository, each run on
the current cases in the project's simulator. A changed model wrote its own
cases for the run concerned. Table 7 lists them.

.. table:: Table 7. Changed copies at five channels

   ===============================================  ============  ==========================
   Change                                           Run           First report
   ===============================================  ============  ==========================
   model maps local channel l of partition p to     workload      word 204 is
   channel C x l + p                                              fffff4c2ffffec31,
                                                                  expected 00005d90000040d7
   model takes LOAD as 35 cycles                    abort         DROPS reads 0x2c,
                                                                  expected 0x24
   no range check at the input                      contention    first ``rd_valid`` at
                                                                  edge 32, expected 193
   range check on the channel alone                 contention    first ``rd_valid`` at
                                                                  edge 49, expected 193
   range check on acceptance, not on the strobe     contention    first ``rd_valid`` at
   rules                                                          edge 32, expected 193
   channel decoded from address bits 6:2            registers     0x0180 reads 5a5a5bda,
                                                                  expected 0
   channel 18's refill pointer loaded in every      registers     word 2864 differs
   cycle but its own refill (mutant 96)
   refill pointer taken from the channel with bit   registers     word 0 differs
   1 set (mutant 0)
   ===============================================  ============  ==========================

``make test-revision-bit`` runs the registers run on ``rtl/`` and on two
copies of it in which one bit of ``cie_revision`` takes its other tie, the
package unchanged: bit 8 on the low tie (REVISION reads 0x0001_0200) and bit
0 on the high tie (0x0001_0301). The true RTL must pass, and each copy must
fail with a REVISION read of the planted word. The test fails when a copy
passes.

The layout checks of release 1.3 have planted-fault tests of their own.
``make test-check-revision`` removes a bit's driving tie, moves a bit's
load to another bit's tie, joins a bit net to a constant or to its open
tie, moves a tie pair 50 um apart and leaves out an input file, and the
revision check must fail on each. The folded bit is the lowest set bit
of the minor number in the package's REVISION, and the moved value is
REVISION with bit 0 inverted, so on release 1.4 the test folds bit 10
and expects 010401. Its earlier fixed values (bit 8, 010301) belonged to
release 1.3 and failed on a correct check (run release_1.4_trial2). ``make test-report-spares`` takes one
cluster out of a copy of the partition's final DEF, and the spare report
must fail. ``make test-derive-read-bounds`` plants twelve faults in
copies of one case's terms, sessions and driver file, among them
comparison bounds tighter than the derived ones, and the derivation must
fail on each. The comparison's bounds are +0.055 ns optimistic and
-0.060 ns pessimistic (``READ_OPTIMISTIC_NS`` and
``READ_PESSIMISTIC_NS`` in the Makefile), derived on the layouts of the
release 1.4 freeze, and the derivation fails where a derived bound
exceeds them.

5. Equivalence with the frozen RTL
==================================

The RTL freeze of release 1.6 is commit 2ee25a6 (Tacna-CIE specification,
section 12.7), which sets REVISION 0x0001_0600. ``make equiv-frozen``
takes the frozen RTL from the
repository's history, sets its package's REVISION to the current
package's value (``scripts/equiv/set_revision.py``, which fails on a
package without exactly one REVISION line and on a value that is not six
hex digits, both seen once), and proves the top in two steps, each of
which must end in a proof. A difference, no answer or a missing golden
fails the target. The proof therefore shows the shipped top equal to
the frozen RTL everywhere but REVISION, which a metal revision moves.
Table 8 gives the steps.

.. table:: Table 8. Steps of make equiv-frozen

   ==========================================  ======================  ==========================
   Golden and candidate                        Registers               Verdict (release 1.3 run)
   ==========================================  ======================  ==========================
   RTL of the freeze against its synthesized   free, as for every      EQUIVALENT
   netlist                                     synthesis
   that netlist against the top's netlist      paired one to one, by   EQUIVALENT
                                               name                    (5,057 flip-flops and 100
                                                                       clock gates paired)
   ==========================================  ======================  ==========================

The candidate of the second step is the netlist that layout reads. With
the frozen RTL's REVISION set to the current value, the netlist is proven
as it is. The netlists stand between the RTLs
because a word-level golden cannot pair the 11 register bits that reset
to 1: synthesis keeps each as the complement on a reset flip-flop, and
the key that allows a complement asks for plain reset controls, which the
reset synchronizers' scan bypass does not give. Every step holds
``scan_en`` and ``scan_mode`` at 0 (scan is covered by the shift
simulation) and turns the pulse guard off, since the design has two
asynchronous clocks. The partitions and SRAMs are compared at their pins.
The results of releases 1.4, 1.5 and 1.6 are given by their release runs
(runs/release_1.4.rst, runs/release_1.5.rst and runs/release_1.6.rst).
Releases 1.4 and 1.5 proved against release 1.4's freeze, commit 447c9b1.

The verdicts of table 8 are those of the release 1.3 run. Its freeze was
commit af02784, the RTL of release 1.2, which has no REVISION register,
and its second step took a copy of the top's netlist with each of the 24
revision bit nets moved to the low tie of its pair, as a metal-only
change would make it. The script that made that copy left the repository
when the freeze moved to an RTL with REVISION.

``make test-equiv-frozen`` plants the refill grant by group order into a
copy of the RTL, synthesizes it as the top is and runs the second step on
its netlist. It also lists the endpoints in the forward cone of the
changed selection (``u_navbits/refill_channel``) on the planted RTL as
read. With registers paired, a change can only show at the register
inputs, box pins and outputs that it reaches within one cycle, so the
test passes only on a failed run whose differing points all lie in that
cone. In the release 1.3 run the checker reported 16 such points, the
nav-bit SRAM's address first (run record Equivalence with the frozen RTL,
section 1.4). The test fails on a proof of the planted copy, on a failed
run without differing points and on a point outside the cone, which was
seen once with the cone of an unrelated signal.

6. Cone check of an ECO
=======================

A metal-only ECO changes the function through spare cells and ties, so its
final netlist is compared with the base release's final netlist, in the
ECO's copy and on its build. The registers are paired one to one by name,
``scan_en`` and ``scan_mode`` are held at 0, and the partitions and SRAMs
are compared at their pins. The checker sweeps every compare point, because
its default search stops at the first differences that it finds. Every
differing point must lie in the forward cone of the ECO's fixed signals,
which is read from the copy's patched RTL. A point that stays undecided, a
proof without any difference and a missing netlist fail the check. Table 9
gives the start points of metal revision 1 and the figures of its first
ECO run.

.. table:: Table 9. Cone check of metal revision 1 (first ECO run)

   ==============  =====================================  =========  ======================================
   Level           Start points                           Endpoints  Differing points
   ==============  =====================================  =========  ======================================
   cie_partition   next states of ``u_slot/ev_missed``    2          ``u_slot/ev_missed`` data, spare
                   and ``u_slot/overflow``, net                      ``spare_band_c0_r01_sdfrbp_0`` data
                   ``u_slot/overflow``                               and clear (3, all inside)
   tacna_cie       next state of ``u_ingress/drop``,      2          ``u_ingress/drop`` data,
                   net ``u_registers/revision[0]``                   ``u_regport_core/held_read_data[0]``
                                                                     data (2, all inside)
   ==============  =====================================  =========  ======================================

The overflow register of the RTL is the spare flip-flop
``spare_band_c0_r01_sdfrbp_0`` in the layout, and the check names it so.
Its test holds one register outside the cones in a copy of each final
netlist (``u_slot/ev_drop`` and ``u_ingress/epoch_short``), and the check
must fail at that register. Both were among the ECO's own checks of
release 1.3.1, and an ECO listed in ``ECOS`` gets both targets (``make
check-eco-cone-NAME`` and ``make test-eco-cone-NAME``). The trial eco_metal_1_trial2
gave the same differing points, 3 of 9,611 compare points in the partition
and 2 of 26,619 at the top, all inside the cones.

7. Release 1.3.1
================

Release 1.3.1, the first metal revision of release 1.3, counts input
refusals in DROPS only in RUN and sets the missed-step flag only when a
sample takes an overflowed pending count (Tacna-CIE specification, section
12.4). At that release its RTL change, the reference model that follows it
and the cases that the model writes were one patch in the ECO's folder,
checked on a patched copy of the committed files. Release 1.4 holds the
change in ``rtl/``, ``model/`` and ``tests/cases/``, so its cases and
``make test-load-length`` run on the committed files, and the ECO of
release 1.3.1 with its own targets is built from the commit of that
release, which the README gives. The figures of this section are those
of release 1.3.1.

7.1 Cases
---------

Release 1.3.1 added five cases (contention_4 to contention_6, finish_9
and abort_7). abort_5 now takes its STATUS from the model and reads DROPS,
LATENCY and EPOCH_TIME after the case, and every other case that reads
DROPS, STATUS or REVISION is written again. The bench run that shows the
fix is contention. Table 9a gives the cases whose expected values change,
with DROPS and the missed-step flag (STATUS bit 10) that each reads in
release 1.3.1.

.. table:: Table 9a. Cases of release 1.3.1

   ============  ===================================================  ==========  =====
   Case          Shows                                                DROPS       Flag
   ============  ===================================================  ==========  =====
   contention_3  out-of-range values (section 2.4): the 8 ahead of    0x2c        0
                 the first strobe and after the end are not counted,
                 the 44 in RUN are
   contention_4  ten epochs replayed into N = 4: two excess samples   0x04        0
                 of epoch 1 are counted, and so is the closing
                 sample of epoch 3, dropped at partition 1's full
                 queue after the input has ended the integration.
                 The 96 samples of the replay after the end are not
   contention_5  channels 0 to 2 alone for 20 epochs: partition 3     0           0
                 collects more than seven markers without a sample,
                 and the flag stays clear
   contention_6  as contention_5, but a sample of channel 3 in        0           1
                 epoch 15 takes the overflowed count and sets the
                 flag, and a STATUS read in RUN before it reads the
                 flag clear. A channel 3 sample in epoch 0 takes a
                 count that START has cleared of contention_5's
                 overflow
   finish_9      FINISH right after START lands in LOAD and is        0           0
                 ignored; samples before START, in LOAD and in ARMED
                 are not counted
   abort_5       ABORT right after START, in LOAD, in a register      0           0
                 program alone; CLEAR follows, and LATENCY and
                 EPOCH_TIME read 0
   abort_6       START during an epoch strobe in every cycle          0           0
                 (section 2.3): refusals in IDLE and LOAD are not
                 counted
   abort_7       ABORT in LOAD during a stream: no drain and no       0           0
                 drop counted
   abort_1       ABORT in RUN with a full queue: the queue drops      0x13 to     0
                 after ABORT are counted, later refusals are not      0x24
   finish_3      the strobe of epoch N ends a short last epoch and    0x01        0
                 is counted, the sample after it is not
   registers_1   REVISION reads 0x0001_0301 at reset and after        0           0
                 writes to it (section 2.5)
   reset_core_1  REVISION after each reset pulse, and samples after   0           0
                 the release not counted
   reset_core_2  REVISION after each reset pulse                      0           0
   reset_reg_1   REVISION after each ``rst_reg_n`` pulse              0           0
   reset_both_1  as reset_core_1, with both resets                    0           0
   reset_both_2  as reset_core_2, with both resets                    0           0
   ============  ===================================================  ==========  =====

The model places the STATUS read of contention_6 between the overflow of
partition 3's count and the sample that takes it, with the command window
of the register port and eight edges of margin on each side, and stops
where it cannot.

7.2 Commands at an edge
-----------------------

The bench places a command on a ``clk_core`` edge only within the window
of the asynchronous register port, and the model writes a case only where
every edge in that window gives the same outcome. FINISH and ABORT in LOAD
are therefore tested away from the end of LOAD (finish_9, abort_5 and
abort_7), and no case singles out an edge of table 4a of the interface
document.

7.3 Cases on release 1.3
------------------------

At release 1.3.1 every case that shows the fix was run on release 1.3 and
had to fail there, on the RTL and on the final netlists of both levels
together (flat gate simulation, as in ``make gatesim-flat``). Table 9b
gives the first mismatch of each case, which was the same on the RTL and
on the netlists.

.. table:: Table 9b. First mismatch on release 1.3

   ==========================  =======  ========  =========================
   Case                        Address  Read      Expected
   ==========================  =======  ========  =========================
   contention_3                0006     00000034  0000002c
   contention_4                0006     00000064  00000004
   contention_5                0001     00000401  00000001
   contention_6                0001     00000404  00000004 (mask 00000407)
   registers_1                 0009     00010300  00010301
   abort_1                     0006     0000006a  00000013 to 00000024
   abort_6                     0006     0000002c  00000000
   abort_7                     0006     00000107  00000000
   finish_3                    0006     00000002  00000001
   finish_9                    0006     00000040  00000000
   reset_core_1, reset_core_2  0009     00010300  00010301
   reset_reg_1                 0009     00010300  00010301
   reset_both_1, reset_both_2  0009     00010300  00010301
   ==========================  =======  ========  =========================

contention_6 fails at its STATUS read in RUN, since release 1.3 sets the
flag as soon as the idle partition's count passes 7.

7.4 Length of LOAD
------------------

``make test-load-length`` binds a checker into the sequencer on the finish
run, which passes through LOAD nine times, and compares every LOAD that
reaches ARMED with the model's ``LOAD_CYCLES`` (8 x C + 3 = 43). It then
runs a copy of the model with LOAD one cycle shorter, and a copy of the
RTL whose load counter stops one edge earlier with every nav-word read
still issued. Table 9c gives the results.

.. table:: Table 9c. LOAD length test

   ======================  =====  ==================================
   RTL and model           LOADs  Result
   ======================  =====  ==================================
   as committed            9      9 of 43 cycles, agree
   model at 42 cycles      9      all 9 differ, fails as it must
   RTL one cycle short     9      all 9 differ, fails as it must
   ======================  =====  ==================================

The bench alone still passes with the short RTL, since DROPS no longer
counts the samples refused in LOAD.

7.5 BITPTR written in LOAD
--------------------------

The host of release 1.3.1 writes no parameter between START and ARMED, and
its model refuses a BITPTR write that LOAD may meet (Tacna-CIE
specification, section 12.4). ``tests/model/test_bitptr_in_load.py`` builds
six cases with the model. A write right after START, one between START and
ABORT, and one among the actions while START may be in LOAD must be
refused. A write ahead of START, one in ARMED and one before START can be
taken must be accepted. The model of release 1.3.1 passed all six and the
release 1.3 model failed the three that must be refused. No target of
release 1.4 runs the test, and the parameter-refusal cases of section 8.1
check the refusal of release 1.4.

7.6 Mutants
-----------

Sign-off's mutant check on the patched copy gave the figures of table 9d.

.. table:: Table 9d. Mutants of release 1.3.1

   ================================  ========  =========  ========
   Figure                            Top       Partition  Limit
   ================================  ========  =========  ========
   Mutants caught, all modules       29 of 30  30 of 30   26 of 30
   Mutants caught, control logic     20 of 20  15 of 20   14 of 20
   ================================  ========  =========  ========

The five control mutants that survive in the partition are those of table
5, and none lies on a changed line. The top's survivor is the first stage
of ``u_core_reset`` without reset. Release 1.3 caught it in reset_core,
because DROPS counted the samples refused just after the reset was
released. With input drops counted only in RUN, the one-cycle shift of the
core reset's release no longer reaches a register that the bench reads,
and the locked bench reads registers only through the asynchronous
register port. The mutant stayed a miss at release 1.3.1, and the core
reset bench of release 1.4 catches it (section 8.2).

Copies of the patched RTL with one fault planted by hand on a changed line
were run on the patched cases. Table 9e lists them.

.. table:: Table 9e. Faults planted on the changed lines

   =================================================  ==================================
   Fault                                              Result
   =================================================  ==================================
   ``running`` stuck at 1, or at 0, in ``drop``       caught
   ``count_taken`` stuck at 1                         caught
   either term of ``overflow_seen`` removed           caught
   START not clearing ``overflow``                    caught, once contention_6 had its
                                                      epoch-0 sample
   ``!start`` removed from ``ev_missed``'s next       not caught
   state
   ``overflow`` not cleared when a sample takes the   not caught
   count
   ``overflow`` reset to 1                            not caught
   =================================================  ==================================

Each of the three that pass is masked by the sticky missed-step flag or by
the clear at START.

8. Release 1.4
==============

Release 1.4 is a new base on all layers. Its function differs from
release 1.3.1 only in the refusal of parameter writes in LOAD and in
REVISION, which reads 0x0001_0400, and it adds clock gates (Tacna-CIE
specification, sections 8.4 and 12.5). This section gives the cases,
benches and checks that come with it. Their results on the release 1.4
layouts are given by the release run (runs/release_1.4.rst). A figure
given here names the run that made it.

8.1 Parameter refusal cases
---------------------------

The reference model refuses a write to EPOCHS, SPE, SPACING, DRIFT or a
channel's DOPPLER, RATE or BITPTR that the core side takes in LOAD, keeps
the register's value and sets STATUS bit 12. It clears the flag at a START
in IDLE and at the core reset. The parameter-refusal cases, which
``model/make_cases.py`` writes, place parameter writes where the core
takes them in LOAD and expect the old values in the readout and in the
read-back, and bit 12 in STATUS. As for every command (section 7.2), the
model writes such a case only where every edge in the register port's
window gives the same outcome, so no case singles out the first or last
edge of the refusal window. The RTL asserts
(``refusal_apart_from_start``) that a refusal and a START in IDLE never
meet at one edge. The registers cases read REVISION as 0x0001_0400.

8.2 Core reset bench
--------------------

The top's mutant that leaves ``u_core_reset``'s first stage without reset
survived the locked bench at release 1.3.1 (section 7.6).
``tests/reset/core_reset_tb.sv`` is an extra bench, listed as
``[[extra_bench]]`` in the top's sign-off configuration. It starts with
both resets high for two ``clk_reg`` cycles and then asserts both. In
simulation a register behind a clock gate takes its asynchronous reset
only at a falling edge of the synchronized reset, and a reset held low
from time 0 over random initial values gives none, so such registers
would leave the first reset unknown. The design runs from its unknown
initial state for those two cycles, so the bench turns the design's
assertions off until both resets are low. ``rst_reg_n`` is released after
four ``clk_reg`` cycles and ``rst_core_n`` two cycles later, and SPE must
then read its reset value. The bench then asserts ``rst_core_n`` for
75 ns with a register request raised during the reset, and checks over
32 phases of the release against ``clk_reg`` that ``reg_ack`` rises at
exactly the third ``clk_reg`` edge after the core performs the access.

A copy of the RTL with the mutant planted by hand fails it, with 28 of 64
acknowledges one ``clk_reg`` cycle early. With the start above, the
bench passed under sign-off's coverage build and still failed on the
planted copy with the same count. Both runs were made on the release 1.4
RTL before the readout buffer and track stages lost their gates, and no
run record keeps them. The runs in the project's simulator were made
with the earlier start, in which both resets were low from time 0, and
with that start the design's assertions failed before the first reset.

The top's mutant that leaves ``u_partition_1.u_accumulator.write_enable``
without reset survived every bench. A write enable that is 1 when the
core reset falls stays 1 up to the next ``clk_core`` edge, so the strip
takes one more write in reset. The clear after the reset overwrites that
word, so no port shows it. The bench therefore also watches the 16
strips at their SRAM pins. At every ``clk_core`` edge from the assertion of
the core reset up to the first edge after its release, ``B_MEN`` and
``B_WEN`` must not both be 1, and neither may be unknown (Tacna-CIE
specification, section 3). A watch module is bound into the two-port
macro, because sign-off builds its mutants from a flattened copy of the
design in which only the macros keep their instance names. For the same
reason the bench derives the partitions' reset from ``rst_core_n`` by the
synchronizer's rule. Every reset of the bench is watched. The 64 release
pulses each fall into the clear that the previous reset started, while
every strip is written, and three more pulses fall in a running
integration, 240 samples after the epoch strobe of a stream that updates
a cell of every partition in every cycle. Each of those three must find
all 16 strips written in the 64 cycles before it and a write enable at 1
when the reset falls (Core reset bench, section 1.2).

The bench of commit 5046789 was run on the frozen RTL of release 1.4
(447c9b1) and on copies of it with one fault planted by hand outside the
repository. In the project's simulator the command was ``make
core-reset-bench``, with ``CORE_RESET_RTL`` set to the copy and
``CORE_RESET_PERIOD`` at 8.51 or 7.69. Verilator 5.046 ran the same files
with the options of sign-off's bench build, from an all-zero start as in
sign-off's coverage runs, and from all ones and random values. Table 9f
gives the results. The write counts add up over the 16 strips and 68
resets the edges with a write enabled in reset and at the first edge after
the release.

.. table:: Table 9f. Core reset bench on release 1.4 and planted copies

   ==============================================  ==================================  ==================================
   RTL                                             Project's simulator                 Verilator
   ==============================================  ==================================  ==================================
   ``rtl/``, 8.51 and 7.69 ns                      pass, no write enabled; in each     pass from every start, the same
                                                   running pulse 16 of 16 strips       counts
                                                   written and 8 enabled at it
   ``write_enable`` without reset, all             fail, 1,064 writes in reset         fail, 1,048 from zero or random
   partitions                                                                          values, 1,064 from all ones
   ``write_enable`` reset to X                     fail, 11,936 in reset and 1,088     fail, 7,460 and 680
                                                   after the release
   ``write_enable`` reset to 1                     fail, 11,936 and 1,088              fail, 11,936 and 1,088
   ``B_MEN`` raised in the first cycle after the   fail, 1,088 after the release       fail, 1,088 after the release
   release only
   ``u_core_reset.first_stage`` without reset      fail, 28 of 64 acknowledges early,  fail, the same
                                                   no write
   ==============================================  ==================================  ==================================

The 1,064 writes of the first copy are 16 at the first reset, where its
enables are still unknown or 1, 16 at each release pulse and 8 at each
running pulse, the two strips of each partition's current bank. Verilator
gives an X a value of its own, which is 0 at some strips, so it counts
fewer writes for the copy reset to X. Before this change the bench passed
the copy without reset from an all-zero start.

Sign-off's bench, coverage and mutant checks were then run on commit
5046789 (``signoff run signoff/tacna_cie.toml --only
bench,coverage,mutants``, SIGNOFF PARTIAL). All three passed, with lines
and branches covered at 99.804% and 99.831% and mutants caught at 30 of 30
and 20 of 20. Mutant 30, ``write_enable`` of partition 1 without reset,
failed the core reset bench with 266 writes in reset, all at partition 1's
strips: 4 at the first reset, from sign-off's all-ones start, 4 at each
release pulse and 2 at each running pulse. Mutant 10,
``u_core_reset.first_stage`` without reset, is still caught by it. The
bench check runs the locked bench alone. Sign-off counts an extra bench in
its coverage and mutant checks, except in a release run, where both
mutants remain survivors of the locked bench and the top's mutant bars
pass with 28 of 30 and 20 of 20.

At 7.69 ns the top's mutant check left mutant 99 alive, the condition
``start`` of ``u_regport_reg.held_write_data`` stuck at 1, so that the held
write data load ``reg_wdata`` at every ``clk_reg`` edge. Release 1.4 caught
it with the abandoned transfers of section 2.2. There the core performs a
cut write two to three ``clk_core`` cycles after the request level rose,
which is past the next ``clk_reg`` edge in a narrow band of phases at
8.51 ns (25.53 ns). At 7.69 ns three cycles take 23.07 ns, so the write
always comes before the edge at which the mutant takes the changed data.

A NAV write waits longer. Raised in LOAD, it waits for LOAD's reads and
reaches the nav-bit memory at edge S + 41 (Tacna-CIE interface,
section 11). Cut by ``rst_reg_n`` after edge S + 39, it is still performed
at S + 41, up to two ``clk_core`` cycles after the assertion, and a
``clk_reg`` edge can fall in between. Section 9.3 of the interface then
allows only the old value or the value that the write was raised with.
The core reset bench now makes that cut in six trials, with the host
lowering ``reg_req`` and driving another NAV word and the complement of
the data in the step that asserts the reset. It chooses the phase of the
START so that a ``clk_reg`` edge falls between the assertion and S + 41,
which at 8.51 ns holds for a band of about 0.6 ns only (Core reset bench,
section 1.3). A watch bound into the single-port macro checks the write at
``A_ADDR`` and ``A_DIN``, and a read of the word checks it at the port.

The bench of commit e4e7b8b was run with ``make core-reset-bench`` on
``rtl/`` and on a copy outside the repository in which
``held_write_data`` loads outside ``if (start)``, with
``CORE_RESET_PERIOD`` at 7.69 and 8.51. Table 9g gives the results.

.. table:: Table 9g. Cut NAV write on release 1.5 and the planted copy

   ============================  ==========================================  ====================================
   RTL                           7.69 ns                                     8.51 ns
   ============================  ==========================================  ====================================
   ``rtl/``                      pass, the ``clk_reg`` edge 5.79 to          pass, the edge 16.00 to 16.40 ns
                                 11.22 ns before S + 41 in the six trials    before S + 41
   held write data loaded at     fail, 12 mismatches: six writes of the      fail, the same 12 mismatches
   every ``clk_reg`` edge        complemented data at the pins and six
                                 reads that return it
   ============================  ==========================================  ====================================

The first mismatches of the planted copy at 7.69 ns read::

   MISMATCH at 78395.705 ns: NAV write of a1d288ff to word 64, raised with 5e2d7700 to word 64
   MISMATCH at 78739.500 ns: trial 0: NAV word 64 read a1d288ff after the cut write, raised with 5e2d7700 (before it c3e10000)

Sign-off's bench, coverage and mutant checks were then run on commit
e4e7b8b (``signoff run signoff/tacna_cie.toml --only
bench,coverage,mutants``, SIGNOFF PARTIAL). All three passed. Mutant 99
failed the core reset bench with the same 12 mismatches, and the mutants
were caught at 30 of 30 and 20 of 20, with lines and branches at 99.804%
and 99.831%. The same run on commit 5c7bd9d, before the change, gave
the same figures and verdicts except that mutant 99 survived and the
control mutants stood at 19 of 20. At a release, where the core reset bench
does not count, mutant 99 remains a survivor of the locked bench at
7.69 ns.

The trials of section 1.3 lower ``reg_req`` with the reset. Those of
section 1.4 of the core reset bench keep it at 1 with the fields of a
SPACING write through the reset, and those of its section 1.5 time an
ABORT to the edge that leaves CLEAR after a core reset. Section 8.10 gives
their results on release 1.5's RTL and on release 1.6's.

8.3 Contention cases 7 to 9
---------------------------

Three contention cases cover corners that release 1.3.1 left without a
case. Table 10 gives them.

.. table:: Table 10. Contention cases of release 1.4

   ============  ==================================================================
   Case          Shows
   ============  ==================================================================
   contention_7  the closing sample takes partition 3's overflowed count two edges
                 into FLUSH, and the missed-step flag reads 1 after the drain; a
                 copy that sets the flag only in RUN fails it
   contention_8  7 of 8 queue drops counted at the same edge as a refusal at the
                 input; a copy that counts one drop an edge fails it, as it fails
                 contention_1
   contention_9  a sample dropped at a full queue keeps the overflow, and the next
                 sample takes it and sets the flag
   ============  ==================================================================

8.4 ECO stage on the release 1.4 base
-------------------------------------

The dry runs of the ECO stage are written again for the release 1.4
layouts (Tacna-CIE integration notes, section 7.4). Two checks of the
copy are new.

``make check-base-layers`` runs ``scripts/eco/xor_base_layers.py`` on
each edited level. It compares the level's final GDS with the release's
by XOR on every layer but the signal metals and vias that the level's ECO
configuration lets change, and fails on a layer that holds an XOR shape,
a layer found in one GDS alone, or a missing input. Run on the final GDS
of release 1.3.1 against release 1.3's, it compared 17 base layers and
found 0 XOR shapes, in 20.6 s for the partition and 109.6 s for the
merged top. ``make test-check-base-layers`` plants boxes on Activ and
GatPoly in a small GDS of kit cells, and the check must fail on them. CI
runs the test.

``make check-revision-value`` takes the final top's REVISION from the
revision check and compares it with the ECO's own value
(``ECO_REVISION_NAME``, 010401 for the revision dry run). The revision
check alone compares the ties with the copy's package, so it would also
pass on a patch that left the package unchanged. The check fails where no
value is given.

8.5 Workload and power
----------------------

The power goals compare with release 1.3.1 only on the same stimulus
(specification, section 8.2). ``make check-workload`` compares the four
stimulus files of the workload case (``stream``, ``setup``, ``actions``
and ``ready`` of ``tests/cases/workload_1/``) with release 1.3.1's
checksums in ``tests/workload/workload.sha256``, and ``make
test-check-workload`` changes a copy of a file or of the checksums, where
only the unchanged copy may pass. Both run in ``make ci`` and ``make
signoff``. Each level's sign-off holds ``workload_ns`` to 108,798.1 to
108,798.11 ns.

``make power-breakdown-LEVEL`` sums the instance power of a level's
sign-off run by unit and by cell class, lists the flip-flops by register
group with the number that are free-running, and fails unless the sum
equals the report's ``power_mw`` within 0.1%. The power record of
release 1.3.1 (runs/power_1.3.1.rst) was made with it. ``make
test-power-breakdown`` runs it on a small level of its own with planted
faults in the instance and activity files, each of which must fail. CI
runs the test.

8.6 Scan chain ends
-------------------

``make test-scan-stitch`` builds a small block of two clocks in the
layout tool, with repair buffers and inverters between every
synchronizer's first stage and its source, and asks the stitcher's scan
procedures for each stage and for the chain end. All 16 cases must pass
and the count must be complete. It needs no layout of the design, so CI
runs it.

8.7 Equivalence of the clock gates
----------------------------------

``make equiv-gates`` proves each level's synthesized netlist against the
netlist of the RTL before the clock gates, commit 28174a0, which already
holds the refusal in LOAD. That RTL is taken from the repository's
history, its package takes the current REVISION, and it takes the RTL
freeze's change of ``cie_regport_reg`` and ``cie_sequencer`` (the
difference of those two files from commit 447c9b1 to the freeze, applied
without fuzz), so that it differs from the shipped RTL in the clock gates
alone. It is synthesized at both levels and first
proven against its own netlists. The proof of the gates
(``scripts/equiv/check_gates.py``) then reads every clock gate as the
enable of its flip-flops and pairs the registers one to one. The groups
whose load condition changed (Tacna-CIE specification, table 10d) may
hold another value in a cycle in which nothing reads them, so they are
listed in ``tests/equiv/gates_changed_LEVEL.txt`` and the testbench shows
their function. Table 10a gives the runs that the check makes.

.. table:: Table 10a. Runs of the gate proof

   ==============================  ==============================================  ===============================
   Run                             Candidate                                       Must give
   ==============================  ==============================================  ===============================
   open                            every listed group's gates removed, their       equivalent
                                   registers on the ungated clock
   one run for each listed group   that group's gates kept, every other listed     a difference (exit 1) at
                                   group open                                      registers behind that group's
                                                                                   own gates alone, every point
                                                                                   decided
   ==============================  ==============================================  ===============================

The check fails where a listed group matches no register, a register of
a group has no gate, or a gate that it holds open also clocks a register
that the list does not name. A group that shows no difference fails as a
stale entry. Every run that ends without an answer fails, whatever reason
the equivalence checker gives.

Nothing reads the values that a listed group no longer takes, so no
output of the design shows its difference. While a gate has no partner in
the golden, the equivalence checker confirms a difference only where an
output shows it, and without help the run of such a group ends without
an answer. The check therefore gives both copies that it proves, the
golden and the gated netlist, one extra output for each listed register,
driven by that register's Q net. With the registers paired these outputs
are equal wherever the registers are, so they add nothing to the claim.
They let the checker show the group's difference in the cycle after
the register loads. The outputs exist only in the copies that the check
writes, and the design and its netlists are unchanged. The partition has
322 listed registers and the top 128.

The rotator's ``product_valid`` is a register that came with the
increments' gate. The golden gains a copy of it that loads
``track_valid[2]`` in every cycle, as the RTL does, and both netlists
gain a port that reads it, so that it pairs.

The partition lists the parameter port, the phase index, the sine and
cosine stages, the products and increments, the port sample, and the
accumulator's read word, middle word and write stage. The top lists each
group's ``cfg_data`` alone. The track stages left the partition's list
with their gates, ``cfg_addr`` left the top's with its gate at the
freeze, and the accumulator's held read data were never gated.

``make test-equiv-gates`` plants a change in a group whose gate kept the
RTL's load condition, so the check must find it. A copy of
``cie_ingress.sv`` (``tests/equiv/plant_input_enable.py``) takes the
input register's gate enable from ``corr_valid`` to ``corr_valid`` or
``corr_epoch``, so that the sample, channel and tap registers also load
at every epoch strobe. The copy is synthesized as the top is. Its open
run either differs or ends without an answer, and both fail the check.
``tests/equiv/expect_gates_failure.sh`` therefore passes where the check fails
on its open run with either verdict, names at least one differing point,
and every named point lies in the input register (``u_ingress/input_*``).
A check that passes, fails elsewhere or names no point fails the test.
On the freeze the open run of this plant ended without an answer and
named 35 of 35 points in the input register, in a run of which no run
record is kept. Earlier plants on the
readout's entry gates, on the held read data of the register port and on
the readout's output gate left with their gates or gave no verdict that
the test could judge.

``make test-equiv-gates-undecided`` (``tests/equiv/test_gates_undecided.py``)
gives the check a netlist of two registers behind one gate, its golden
without the gate, and a list that names both registers as one group. The
proof is replaced by the result that the check reads for a group whose
difference no output shows: exit 2, both registers found and listed,
none undecided, and a gate without a partner as the only reason. The test
passes only where the check fails on that group's run and on nothing
else. It needs no tool, so CI runs it too.

The three targets run in ``make signoff``. The release 1.4 run passed
``equiv-gates`` while the check still counted a group run without an
answer whose only reason was its own gate (run record of release 1.4).
Table 10b gives the runs made on the change, on the synthesized netlists
of the release 1.4 RTL, which the change leaves as they are.

.. table:: Table 10b. Runs of the gate proof and its tests on the release 1.4 RTL

   ====================================  ==========  =========================================================
   Run                                   Commit      Result
   ====================================  ==========  =========================================================
   ``make test-equiv-gates-undecided``   9b4792c     PASS, the check fails on the planted group's run alone
   the same test on the check of         059c853     FAIL, that check passes the planted group's run
   the release 1.4 head
   ``make -k equiv-gates``, no extra     9b4792c     partition FAIL, 17 of 23 group runs end without an
   outputs                                           answer (parameter port, phase index, sine and cosine
                                                     stages, products, increments and port sample), the
                                                     accumulator's 6 differ; top PASS, 1 of 1 differs
   ``make equiv-gates``                  c8c4b5f     PASS at both levels, open runs equivalent, 23 and 1
                                                     group runs differ with every point decided and behind
                                                     the group's own gates
   ``make test-equiv-gates``             c8c4b5f     PASS, open run without an answer, 35 of 35 points in
                                                     the input register
   ``make test-equiv-gates-undecided``   c8c4b5f     PASS
   ====================================  ==========  =========================================================

With the extra outputs every group run of the partition ended with
exit 1 in under 2 s. The checker showed each difference at the extra
output of a register behind the group's own gate, 2 to 15 cycles into its
trace. No group had to be left undecided, so none is listed in
``signoff/pending``.

8.8 Results of release 1.4
--------------------------

The figures below are those of release_1.4_trial2, a whole ``make
signoff`` from a clean clone of commit 474f344 on the RTL freeze, whose
layouts the release run builds again (run record of release 1.4). Table 10c
gives the checks whose results were read.

.. table:: Table 10c. Own checks on the release 1.4 layouts

   ============================  ==========================================================
   Check                         Result
   ============================  ==========================================================
   sign-off, both levels         SIGNOFF PASS with ``--record``; mutants 100% and 75%
                                 (control) in the partition, 96.7% and 100% at the top
                                 (28 of 30 and 20 of 20 at the release, without the
                                 extra core reset bench);
                                 lines 100% and 99.80%, branches 100% and 99.83%
   ``check-revision``            PASS, 27 checks synthesized and 55 final, REVISION 010400
   ``test-check-revision``       FAIL on the values of release 1.3, since corrected
                                 (section 4); passes with bit 10 and 010401
   ``flat-timing``               PASS, setup +0.770 ns and hold +0.070 ns worst, skew
                                 0.579 ns at the slow corner over 11,690 pins
   ``flat-channels``,            PASS, three channels of 40 um; drops 0.034% (top) and
   ``flat-ir``                   0.020% (partition), sum 0.054%
   ``xcheck``, ``xcheck-final``  PASS at both levels on RTL, netlist and final netlist
   ``scan-shift``                PASS, 9 chains without a mismatch or unknown bit
   ``gatesim-flat``              PASS, 11 of 11 runs
   ``derive-read-bounds``        PASS, 4,272 port checks, bounds +0.055 / -0.060 ns
   ``test-derive-read-bounds``   PASS, 12 faults caught
   ``read-handoff``              PASS
   ``report-spares``             PASS, reach 223.71 um (partition) and 246.44 um (top)
   ``power-breakdown-LEVEL``     PASS, sums equal to the reports at both levels
   ============================  ==========================================================

The trial was stopped in ``antenna-strict``, so that check and the steps
after it (its test, the diode check, the workload checksum, ``equiv-gates``
and their tests) have no result here. The results of ``equiv-frozen``,
the test benches of the flat checks, the gate simulation and the read
back were not read from the trial's log. All of them come from the
release run.

8.9 Release 1.5
---------------

Release 1.5 runs every case, the workload for power and the own benches
with ``clk_core`` at 7.69 ns: the bench takes the period from design.json,
and the own scripts pass ``+period_ns=7.69``. The function is release
1.4's, which ``make equiv-frozen`` proves (section 5), so no case changed
but those that read REVISION, which the reference model wrote again. Two
checks changed with the grade. Flat timing judges each strip's lead at
0.1 to 0.2 ns at the slow corner and 0 to 0.2 ns at typical and fast,
and fails on any buffer between a strip's ``A_DOUT`` pins and its capture
flops; ``make test-flat`` plants a 0.066 ns lead at the slow corner and a
buffer on one strip, and both fail. The gate proof's ungated base and the
frozen proof's golden both take the current REVISION
(``scripts/equiv/set_revision.py``). The first release run of release 1.5
(release_1.5_trial0, run record of release 1.5) failed the gate proof at
the top because the base still read 0x0001_0400, with the one differing
point at ``u_regport_core/held_read_data[8]``.

Table 10d gives the own checks of the release run of release 1.5.

.. table:: Table 10d. Own checks on the release 1.5 layouts

   ============================  ==========================================================
   Check                         Result
   ============================  ==========================================================
   ``equiv-frozen`` and test     EQUIVALENT against 447c9b1 with REVISION 010500,
                                 registers paired; planted grant order found in its cone
   ``equiv-gates`` and tests     PASS, 23 and 1 groups differ behind their own gates;
                                 planted input register and planted undecided run caught
   ``check-revision``            PASS, 27 checks synthesized and 55 final, REVISION 010500
   ``flat-timing``               PASS, setup +0.214 ns and hold +0.069 ns worst, skew
                                 0.513 ns at the slow corner over 11,690 pins, strip leads
                                 0.159 to 0.168 ns (slow), no ``A_DOUT`` buffer
   ``flat-channels``,            PASS, three channels of 40 um; drops 0.053% (top) and
   ``flat-ir``                   0.022% (partition), sums 0.073% and 0.075%
   ``xcheck``, ``xcheck-final``  PASS at both levels on RTL, netlist and final netlist
   ``scan-shift``                PASS, 9 chains without a mismatch or unknown bit
   ``gatesim-flat``              PASS, 11 of 11 runs
   ``derive-read-bounds``        PASS, 4,272 port checks, bounds +0.032 / -0.052 ns
   ``read-handoff``              PASS
   ``report-spares``             PASS, reach 224.05 um (partition) and 245.18 um (top)
   ``antenna-strict``            PASS, 0 nets over the limit
   ``check-workload``            PASS, 4 files
   ============================  ==========================================================

8.10 Release 1.6
----------------

Release 1.6 changes two units of the top (Tacna-CIE specification,
section 12.7), and the core reset bench has a trial for each (Core reset
bench, sections 1.4 and 1.5). The first holds ``reg_req`` at 1 with the
fields of a SPACING write through ``rst_reg_n`` while a cut NAV write waits
for LOAD's reads, in eight trials of which six put a ``clk_reg`` edge of the
reset before S + 41. It must read STATUS 0x0000_0003 in ARMED, see at most
one write at the nav-bit memory's pins, to the raised word with the raised
data, and read SPACING's new value. The second asserts ``rst_core_n`` for
80 ns in LOAD and times the host's ABORT to edges R519, R520 and R521,
one a trial, R520 being the edge that leaves CLEAR. After it the host runs
one integration by the integration notes' sequence and must take a drain
of 4096 words.

``make core-reset-bench`` ran on ``rtl/`` of commit e99d14c and on release
1.5's RTL (``git archive 9695565 rtl``), with ``CORE_RESET_PERIOD`` at 7.69
and 8.51. Table 10e gives the results.

.. table:: Table 10e. New core reset trials on releases 1.5 and 1.6

   ===========  ============================================  ============================================
   RTL          7.69 ns                                       8.51 ns
   ===========  ============================================  ============================================
   release 1.6  BENCH PASS; 6 of 8 held requests with a       BENCH PASS; the same counts
                ``clk_reg`` edge of the reset before S + 41;
                3 ABORTs at R519 to R521, none leaving the
                abort mark
   release 1.5  BENCH FAIL, 7 mismatches: STATUS 0x0000_1003  BENCH FAIL, the same 7 mismatches
                in the six held requests that hit the
                window; no drain after the ABORT at R520
   ===========  ============================================  ============================================

The release 1.5 run at 7.69 ns reads::

   MISMATCH at 110364.500 ns: held request trial 0: STATUS 00001003 in ARMED, 00000003 expected
   MISMATCH at 389139.500 ns: late ABORT trial 1: 0 readout words after the integration, 4096 expected (ABORT taken at R520, STATUS 00000801 after it)

On release 1.5 the six failing held requests show no write at the
pins and the old NAV word, which section 9.3 of the interface allows, so
STATUS alone shows the fault there. The ABORTs at R519 and R521 drain
4096 words on both releases. The trials raise the bench's simulated time
from 105 to 504 us at 7.69 ns, most of it in the second trial's register
writes and drain. The own checks of release 1.6's release run are in its
run record (Release 1.6 run, sections 3 and 6).

9. Not covered
==============

ABORT in FLUSH, and ABORT at the edge that leaves FLUSH or transfers the last
word, cannot be timed from the bench through the asynchronous register port
and are not tested. The same holds for the other cases of table 4a of the
interface document that a command meets at a given edge, but for an ABORT
at the edge that leaves CLEAR after a core reset, which the core reset
bench times (section 8.10). The model takes a command at each edge
that it can reach the core in and writes a case only where all of them
drain the same words, so none of those edges is singled out. The abandoned
transfers of section 2.2 reach the core
after the next ``clk_reg`` edge only in a narrow phase band, which the 32
steps hit once for a write to the same location and once for a neighbour in
each of the three sweeps. The gate-level runs have no cell delays, so they
show no glitch or hold behaviour, which static timing covers.

In release 1.3 the length of LOAD is checked through DROPS (section 2.3),
which counts its cycles, and not by the edge at which STATUS shows ARMED.
From release 1.3.1 DROPS no longer counts refusals in LOAD, and ``make
test-load-length`` checks it (section 7.4). The bench's reset procedures
address channels 5 to 7 and the NAV memory, and only the sweep of both
resets writes a register of channels 16 to 19.

The three faults of table 9e are not caught, and no port test can catch
them. The first never acts, since no sample reaches the slot at the edge
of the partition's start. The other two differ only inside the
partition, because the missed-step flag is sticky and the partition's
start clears the overflow before any sample. A command on a stated edge
(M5 of the design review) needs a bench action that places a CONTROL
write on that edge, which the locked bench lacks. No case counts more
than one queue drop and one refusal at an edge, because one sample a
cycle reaches one partition, so no more can occur (Tacna-CIE interface,
section 4.3). The core reset bench of section 8.2 does not count in a
release run, where the mutants of the first reset stage and of partition
1's strip write enable, and at 7.69 ns the mutant of the held write data,
stay misses of the locked bench.

The testbench is locked, so REVISION is read only where its case format
allows. Table 11 lists what it cannot express.

.. table:: Table 11. REVISION reads that the bench cannot express

   ===============================================  ==============================================
   Not expressible                                  Reason, and what is run in its place
   ===============================================  ==============================================
   a reset inside the first registers case          reset lines stand among the actions, which the
                                                    bench runs only during a stream, and that case
                                                    is a register program alone; REVISION is read
                                                    after the reset pulses of the reset runs
   a reset in IDLE with a REVISION read after it    a case with a stream runs an integration, so
                                                    each pulse lands in RUN or DRAIN
   a read in a given ``clk_reg`` cycle after a      actions are placed on ``clk_core`` edges and
   reset                                            wait for an access in progress; the access in
                                                    the first ``clk_reg`` cycle after a reset is
                                                    made by the reset procedures alone
   REVISION in the reset procedures                 procedures 1 to 7 read fixed addresses (EPOCHS,
                                                    SPE, a channel's Doppler and rate, NAV words)
                                                    and take no lines from the cases
   ===============================================  ==============================================
