==============================================================================
Tacna-CIE interface
==============================================================================

.. Ports, registers and their cycle behaviour

1. Design
=========

Tacna-CIE integrates correlator outputs coherently for an assisted GNSS
receiver. It takes one complex 1 ms correlator output per ``clk_core`` cycle,
derotates it against four Doppler hypotheses of its channel, strips the
predicted navigation bit and adds the result into 32-bit saturating I and Q
accumulator cells. At the end of an integration of N epochs the cells are
drained through the readout port. The block holds four identical partitions
of C = 5 channels each, 20 channels of 51 taps in all (Tacna-CIE
specification, section 2). Channel ``ch`` is served by partition ``ch mod 4``
as local channel ``ch div 4``, so local channel ``l`` of partition ``p`` is
channel ``4 x l + p``.

Everything below is stated for C = 5, and a figure that follows C is given
with its formula.

This document describes release 1.6, the 130 MHz grade, a base release
on all layers, which REVISION reads as 0x0001_0600 (section 10). Release
1.6 keeps the held fields of the register port while ``rst_reg_n`` is
asserted (section 3.3) and ignores an ABORT at the edge that leaves CLEAR
(section 7.3). In all else its ports and registers behave as those of
release 1.5, the first 130 MHz grade (0x0001_0500), which has the
function of release 1.4, the 117.5 MHz grade (0x0001_0400). Releases 1.4
and 1.5 differ only in the ``clk_core`` period, the port timing that
follows it and REVISION, and wherever this document names release 1.4,
releases 1.5 and 1.6 behave the same. Release 1.4 refuses a
parameter write taken in LOAD and reports it in STATUS bit 12. Release
1.3.1, the first metal revision of release 1.3, reads 0x0001_0301 and
stores such a write. Release 1.3 reads 0x0001_0300 and differs from both
also in what DROPS counts and in what sets the missed-step flag. Each
difference is marked where it is specified, and section 13 lists them.

This document gives every number and rule that verification needs. Cycle
numbers count ``clk_core`` rising edges. An input value that is stable before
edge t is said to be sampled at edge t, and a register loaded at edge t shows
its new value in the cycle that follows edge t.

2. Ports
========

Table 1 lists the ports of ``tacna_cie``.

.. table:: Table 1. Top-level ports

   ================  =====  =====  ==========  =========================================
   Port              Dir    Width  Clock       Function
   ================  =====  =====  ==========  =========================================
   clk_core          in     1      --          core clock, 130 MHz (section 3.1)
   rst_core_n        in     1      async       core reset, active low
   corr_valid        in     1      clk_core    sample valid
   corr_i            in     12     clk_core    in-phase correlator output, two's complement
   corr_q            in     12     clk_core    quadrature output, two's complement
   corr_channel      in     5      clk_core    channel 0 to 19
   corr_tap          in     6      clk_core    tap 0 to 50
   corr_epoch        in     1      clk_core    first sample of an epoch
   rd_valid          out    1      clk_core    readout word valid
   rd_data           out    64     clk_core    I in 63:32, Q in 31:0
   rd_last           out    1      clk_core    last word of a drain
   rd_ready          in     1      clk_core    readout word taken
   clk_reg           in     1      --          register port clock, 40 MHz
   rst_reg_n         in     1      async       register port reset, active low
   reg_req           in     1      clk_reg     transfer request
   reg_write         in     1      clk_reg     1 write, 0 read
   reg_addr          in     16     clk_reg     word address
   reg_wdata         in     32     clk_reg     write data
   reg_ack           out    1      clk_reg     transfer done, one cycle
   reg_rdata         out    32     clk_reg     read data, valid with reg_ack
   scan_en           in     1      --          scan shift enable, 0 in function
   scan_mode         in     1      --          test mode, 0 in function
   scan_in           in     9      --          chains 0 to 7 on clk_core, 8 on clk_reg
   scan_out          out    9      --          chain outputs
   ================  =====  =====  ==========  =========================================

The channel and tap ports are as wide as the channel and tap numbers need:
``corr_channel[4:0]`` for channels 0 to 4 x C - 1 = 19, and ``corr_tap[5:0]``
for taps 0 to taps - 1 = 50. A sample with a channel value of 20 to 31 or a
tap value of 51 to 63 is dropped (section 4.1).

3. Clocks and resets
====================

3.1 Clocks
----------

``clk_core`` and ``clk_reg`` (25 ns) are asynchronous. The only logic on
``clk_reg`` is the host side of the register port. Both clocks run at
40 ns in scan shift. Table 1a gives the ``clk_core`` period of each grade
in function.

.. table:: Table 1a. Grades

   ========  =========  ===============  ===========
   Release   clk_core   Frequency        REVISION
   ========  =========  ===============  ===========
   1.6       7.69 ns    130 MHz          0x0001_0600
   1.5       7.69 ns    130 MHz          0x0001_0500
   1.4       8.51 ns    117.5 MHz        0x0001_0400
   ========  =========  ===============  ===========

A release 1.6 block is signed off at 7.69 ns. Setup slack only grows at
a longer period and hold does not depend on the period, so its timing
also holds with ``clk_core`` at any longer period, 8.51 ns included
(Tacna-CIE integration notes, section 5.2).

Table 1b gives the share of each period that the block leaves outside its
pins, taken against the mean clock arrival at the block's registers
(Tacna-CIE specification, section 11). The budgets of the correlator,
readout and register ports are given in ns and are the same at both
grades. The scan ports take half a period of their chain's clock, so
chains 0 to 7 get 3.845 ns in function at 7.69 ns and 4.255 ns at
8.51 ns.

.. table:: Table 1b. Port timing outside the block

   ===================================  ==========  ====================================
   Ports                                Clock       Outside the pin
   ===================================  ==========  ====================================
   ``corr_*``                           clk_core    input delay 3.4 ns
   ``rd_valid``, ``rd_last``,           clk_core    output delay 4.25 ns
   ``rd_data``
   ``rd_ready``                         clk_core    input delay 4.25 ns
   ``reg_req``, ``reg_write``,          clk_reg     input delay 11.25 ns
   ``reg_addr``, ``reg_wdata``
   ``reg_ack``, ``reg_rdata``           clk_reg     output delay 11.25 ns
   ``scan_in``, ``scan_out`` 0 to 7     clk_core    half a period (3.845 ns at 7.69 ns,
                                                    20 ns in shift)
   ``scan_in``, ``scan_out`` 8          clk_reg     half a period (12.5 ns, 20 ns in
                                                    shift)
   ===================================  ==========  ====================================

3.2 Reset of the core
---------------------

``rst_core_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk_core``. It clears every register of the core domain,
all four partitions and the core side of the register port. While it is
asserted, and during the two release cycles of its synchronizer:

* samples on the correlator input are ignored and not counted. From
  release 1.3.1 on, input drops are counted in RUN only (section 4.3).
  Release 1.3 counted them again from the third ``clk_core`` edge after
  ``rst_core_n`` rose, in CLEAR,
* ``rd_valid`` is 0,
* a register request is not performed. It stays pending and is performed
  after the core has left reset (section 9.3).

After release the core clears all accumulator cells (state CLEAR, section 7)
before it accepts a START. The contents of the nav-bit memory are undefined
after ``rst_core_n`` and must be written again by the host.

The ``clk_reg`` side holds a two-stage synchronizer of ``rst_core_n`` (the
core-reset flag). While that flag is set, ``reg_ack`` is held at 0 and no
transfer is completed. ``reg_ack`` therefore changes only on ``clk_reg``
edges, and ``rst_core_n`` never acts on it asynchronously.

3.3 Reset of the register port
------------------------------

``rst_reg_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk_reg``. It clears the ``clk_reg`` side of the register
port, including ``reg_ack`` and the request level that crosses to the core.
The core keeps integrating and draining. The held address, write data and
write flag on the ``clk_reg`` side, and the held read data on the core side,
have no reset and are loaded only while their side is idle and out of
reset, so the held fields keep their values while ``rst_reg_n`` is
asserted and during its two release cycles, whatever ``reg_req`` does. A transfer that
was raised before ``rst_reg_n`` may therefore still be performed by the core,
without an acknowledge, and the host repeats it. Because of this every
read and every stored write is idempotent, and no register has a read
side effect. The exception is a parameter write that the core takes in
LOAD. It is refused and sets STATUS bit 12 (section 10), so a cut write
taken in LOAD can leave bit 12 set while its repeat, taken later, is
stored.

3.4 Minimum reset lengths
-------------------------

Table 2 gives the shortest assertion that the design is specified for. Each
length covers the synchronizers and the handshake that the reset clears.

.. table:: Table 2. Minimum reset assertion

   ============  ===================  ==============================================
   Reset         Minimum low time     Derivation
   ============  ===================  ==============================================
   rst_core_n    3 clk_reg periods    the core-reset flag on clk_reg must see it at
                 (75 ns)              two edges; the core's registers clear at once
                                      and its synchronizer counts its two cycles
                                      after the release, so no clk_core period
                                      bounds the length
   rst_reg_n     2 clk_reg periods    the clk_reg reset synchronizer, and the 3
                 (50 ns) or 4         clk_core cycles in which the core side returns
                 clk_core periods,    its acknowledge level to 0 after the request
                 whichever is longer  level falls, plus one, so that the acknowledge
                                      synchronizer sees 0 before the next request
   ============  ===================  ==============================================

Both resets may be asserted together, in any order and overlap. In scan mode
(``scan_mode`` = 1) both synchronizers are bypassed and both resets are held
inactive.

``clk_reg`` must run at 25 ns, and ``clk_core`` at a period allowed in
function (section 3.1), while either reset is asserted and until its
release has passed the synchronizers. The
core-reset flag samples ``rst_core_n`` on ``clk_reg`` edges, the core side
returns its acknowledge level on ``clk_core`` edges, and each reset
synchronizer releases its reset on edges of its own clock. The lengths
of table 2 assume ``clk_reg`` at 25 ns. With ``clk_core`` at 12.5 ns or
less, 50 ns is the longer length of ``rst_reg_n``.

4. Correlator input
===================

4.1 Sampling and acceptance
---------------------------

The input register samples ``corr_*`` at edge t when ``corr_valid`` is 1.
There is no backpressure. A sample sampled at edge t is accepted or dropped
according to the sequencer state held from edge t to edge t+1 (section 7)
and the epoch counts at that time. Section 7.3 gives the cases in which a
state change meets a sample or a command.

* ARMED: a sample with ``corr_epoch`` = 1 is accepted as the first sample of
  epoch 0, and the state becomes RUN. Any other sample is dropped.
* RUN, sample with ``corr_epoch`` = 1: the current epoch ends. If SPE is not
  0 and the ending epoch held fewer than SPE samples, the short-epoch flag is
  set. If it was the last epoch of the integration (epoch index N-1) the
  sample is dropped and the integration ends (section 7.2). Otherwise the
  sample is accepted as the first sample of the next epoch and an epoch
  marker is sent to every partition with it.
* RUN, sample with ``corr_epoch`` = 0: accepted unless the current epoch
  already holds SPE samples, in which case it is dropped. When the accepted
  sample is the SPE-th of epoch N-1, the integration ends with it. This holds
  for the sample that opens epoch 0 as well.
* any other state: dropped.
* in any state, a sample with ``corr_channel`` 20 to 31 or ``corr_tap`` 51
  to 63 is dropped before the checks above, and ``corr_epoch`` is ignored
  with it. Such a strobe does not open epoch 0 in ARMED, and in RUN it ends
  neither an epoch nor the integration. It sends no epoch marker, sets
  no short-epoch flag and does not count toward the epoch's SPE samples.

SPE is the samples-per-epoch register and N the epoch-count register, both
copied when an integration is loaded. The sample that makes an epoch's count
reach SPE is called the epoch's closing sample. The state that decides a
sample's acceptance also decides whether its drop is counted (section 4.3).

4.2 Path to a partition
-----------------------

An accepted sample sampled at edge t is loaded into the distribution register
of its partition at edge t+1, with its navigation bit (section 6.4), its
epoch marker, its closing flag and its local channel, and into the partition
port register at edge t+2. The epoch marker goes to all four partitions in
that cycle, with or without a sample.

4.3 Drop counter
----------------

DROPS (section 10) counts the samples that an integration loses. It is
cleared at the edge that takes START and saturates at 65,535. Several drops
at one edge are each counted. One sample a cycle reaches one partition,
and a sample leaves the port register at the edge after it arrives, so at
most one queue drop and one refusal at the input fall on one edge. Table
2a gives what is counted.

.. table:: Table 2a. Drops counted in DROPS

   =============================================  =================  =================
   Drop                                           Releases 1.3.1     Release 1.3
                                                  to 1.6
   =============================================  =================  =================
   refused at the input (section 4.1), out-of-    counted            counted
   range values included, with the state RUN
   refused at the input in CLEAR, IDLE, LOAD,     not counted        counted
   ARMED, FLUSH or DRAIN
   dropped at a full partition queue              counted in every   counted in every
                                                  state              state
   =============================================  =================  =================

The state of a refusal is the one that decides the sample's acceptance in
section 4.1, and queue drops are those of section 6.1. A sample refused in
ARMED before the first strobe, or after the integration has ended, is not
counted from release 1.3.1 on. A sample accepted in RUN can reach a full
partition queue a few edges after the state has left RUN, so queue drops
are counted in every state.

The closing sample of epoch N-1 ends the integration, so the samples that
follow it in that epoch, and the strobe after them, arrive after RUN and
are not counted from release 1.3.1 on. Excess samples are counted in
epochs 0 to N-2 only: a stream of e in-range samples per epoch, with e above SPE and no
queue drop, gives DROPS = (N - 1) x (e - SPE). When epoch N-1 holds fewer
than SPE samples, the strobe that ends it is refused in RUN and counted.

From release 1.3.1 on, the last drop of an integration is counted no
later than the edge that enters DRAIN, or CLEAR after an ABORT, and DROPS
holds its value from there to the next START. Release 1.3 counts every refusal at
the input, so its DROPS keeps rising while the correlator stream runs and
is final only once the stream has stopped. With N = 4 and a replay of ten
full epochs, one sample a cycle, release 1.3 reads about 4,100 as the drain
ends and 6,120 once the replay has stopped (six epochs of 1,020 samples),
where the later releases read 0.

5. Processing
=============

5.1 Cell map
------------

A partition holds 1,024 complex cells. Cell

    cell = (local_channel x taps + tap) x 4 + h
         = (local_channel x 51 + tap) x 4 + h

holds the I and Q sums of hypothesis h (0 to 3) of that channel and tap. Bit
0 of the cell selects the bank and bits 9:1 the word of that bank. A bank
holds an I strip and a Q strip of 512 words of 32 bits. Local channels 0 to
4 and taps 0 to 50 use cells 0 to 1019. Cells 1020 to 1023 are never updated
and are zero in every drain.

5.2 Channel NCO
---------------

Each channel c of a partition has a phase P(c) and a frequency F(c), and the
partition has one hypothesis offset A. P and F are 32-bit, in units of 2^-32
turn and 2^-32 turn per epoch. A is 33-bit, in units of 2^-32 turn per epoch
times epochs. When an integration is loaded:

    P(c) = 0,   F(c) = (D(ch) + K) mod 2^32,   A = 0

where D is the channel's Doppler register, K the clock-drift register and ch
the channel's global number (ch = 4 x c + p in partition p). At each epoch
step every channel of the partition moves together:

    P(c) = (P(c) + F(c)) mod 2^32
    F(c) = (F(c) + R(ch)) mod 2^32
    A    = (A + S) mod 2^33

with R the Doppler-rate register and S the bin-spacing register (unsigned).

5.3 Hypothesis phase and table
------------------------------

The phase of hypothesis h, in units of 2^-33 turn, is

    theta(h) = (2 x P(c) + (2h - 3) x A) mod 2^33

so that hypothesis h runs (2h - 3) x S / 2 away from the channel's frequency.
The table index is p = theta[32:23], ten bits. The quarter-wave table has 256
entries:

    T[k] = floor(2047 x sin(pi x (2k + 1) / 1024) + 0.5),   k = 0 to 255

and, with q = p[9:8] and k = p[7:0]:

.. table:: Table 3. Sine and cosine by quadrant

   ====  ============  ============
   q     sin           cos
   ====  ============  ============
   0     T[k]          T[255-k]
   1     T[255-k]      -T[k]
   2     -T[k]         -T[255-k]
   3     -T[255-k]     T[k]
   ====  ============  ============

5.4 Derotation, rounding and bit strip
--------------------------------------

For a sample (I, Q) and the hypothesis's (sin, cos):

    X = I x cos + Q x sin
    Y = Q x cos - I x sin
    x = floor((X + 64) / 128),   y = floor((Y + 64) / 128)

x and y are carried in 18 bits (their values need 17). When the sample's navigation bit is 1 both are
negated. The increments are added to the cell's I and Q sums with 32-bit
two's complement saturation (the sum is clamped to -2^31 or 2^31-1). Each
clamped addition sets the saturation flag.

5.5 Update order
----------------

The four hypotheses of a sample are applied in the order h = 0, 1, 2, 3 in
four consecutive cycles. The NCO state that a sample uses is the state after
every epoch step taken before its hypothesis 0 was issued (section 6.2). In a
conforming stream hypothesis h of a sample sampled at edge t is written at
edge t+10+h.

6. Partition scheduling
=======================

6.1 Queue and slot
------------------

A partition has a port register, a queue of four waiting samples and a slot
that issues one hypothesis a cycle. A sample in the port register after edge
a leaves it at edge a+1:

* into the slot, as hypothesis 0, when the queue is empty and the slot is
  free at edge a+1,
* else into the queue, when the queue holds fewer than four samples after
  any sample leaves it at edge a+1,
* else it is dropped and counted.

The slot is free at edge e when it issued no hypothesis at edge e-1 or issued
hypothesis 3 there, and holds no sample that is taking epoch steps
(section 6.2). At a free edge the slot takes the oldest waiting sample,
from the queue before the port register. A sample therefore issues its
hypotheses at four consecutive edges, and a conforming stream (one sample
every fourth cycle at most, per partition) never waits.

6.2 Epoch markers and steps
---------------------------

Markers are counted in arrival order into a pending count of 0 to 7. A
sample that moves into the slot or the queue takes the pending count, plus
the marker that arrived with it, as its step count, and the pending count
returns to 0. A marker that arrives without a sample adds one to the pending
count. A dropped sample leaves its step count in the pending count. A
pending or step count that would pass 7 stays at 7.

A count that has passed 7 is held as overflowed. The missed-step flag
(STATUS bit 10) is set when a sample that moves into the slot or the queue
takes an overflowed count, its own marker included. A dropped sample leaves
the overflow with the count. A partition that gets no further sample
therefore sets no flag, however many markers it counts. Release 1.3 sets
the flag as soon as any count passes 7: with only channels 0 to 2 in use
and N = 20, partition 3 sets it after eight epochs, though no NCO in use
has lost a step.

The pending count and its overflow are 0 after reset. They are cleared when
a sample takes the count, and by the partition's start, at the second edge
after ARMED is entered (section 7.2), before the first sample of the
integration can reach the partition. The end of an integration does not
clear them. Samples accepted in RUN that are still on their way to a
partition when the integration ends, by its last sample, by the strobe of
epoch N-1, by FINISH or by ABORT, take the count in FLUSH by the rules
above, and one that takes an overflowed count sets the missed-step flag
there. Steps that no sample takes stay in the count until the next start
clears them, and no NCO takes them.

When the slot takes a sample at a free edge:

* with step count 0, it issues hypothesis 0 at that edge,
* with step count 1, the NCO takes one step at that edge and the sample
  issues hypothesis 0 at that edge,
* with a larger count, the sample leaves the queue or the port register at
  that edge and stays in the slot, the NCO takes one step at each edge, and
  the sample issues hypothesis 0 at the edge of its last step. The queue
  does not move meanwhile, so a sample arriving then may find it full.

A step taken at edge e is seen by every hypothesis issued at edge e or later.

6.3 Write-back and hazards
--------------------------

The read of a cell is presented to the SRAM 5 edges after its hypothesis is
issued and the sum is written 7 edges after it. A cell is updated again no
sooner than four updates later, so a read never meets an outstanding write
of the same cell.

6.4 Navigation bit
------------------

Each channel has a bit pointer register (section 10). Its field B (bits 12:0)
is the address of the first bit and its field E (bits 20:16) the epochs that
have already passed within that bit. The navigation bit of the channel in
epoch e of the integration is found by stepping a five-bit counter, which
starts at E, once per epoch: a step from 19 goes to 0 and advances the bit
address by one, and a step from any other value adds one (modulo 32, so a
start above 19 counts up to 31 and wraps to 0 without advancing). Bit j of
memory word w is bit address 32w + j, and addresses wrap modulo 8192.

7. Sequencer
============

7.1 States
----------

Table 4 lists the states as STATUS shows them.

.. table:: Table 4. Sequencer states

   =====  =======  ==============================================================
   Code   State    Meaning
   =====  =======  ==============================================================
   0      CLEAR    partitions write zero to every cell; IDLE is entered at the
                   518th edge after the edge that enters CLEAR, and at the
                   520th edge after ``rst_core_n`` rises
   1      IDLE     waiting for START
   2      LOAD     parameters and navigation words copied into the partitions
   3      ARMED    waiting for the first epoch strobe
   4      RUN      integrating
   5      FLUSH    waiting until every queue and pipeline is empty
   6      DRAIN    cells streamed to the readout port
   =====  =======  ==============================================================

7.2 Transitions
---------------

* Reset leads to CLEAR, and CLEAR to IDLE when every partition has finished
  (table 4). After an ABORT taken at edge A in ARMED with nothing in
  flight, a START taken at edge A + 519 is ignored and one taken at
  A + 520 acts.
* START in IDLE leads to LOAD, and clears the flags (STATUS bits 8 to 10
  and 12), the drop counter and the timing monitors at the edge that takes
  the START write. LOAD copies N
  and SPE at that edge, reads S, K, D, R and the bit pointers at the edges
  of table 6a, and reads two navigation words for each of the 4 x C
  channels, one a cycle. With three more cycles for the last word to land
  and the state to change, LOAD lasts 8 x C + 3 = 43 cycles: ARMED is
  entered at the 43rd edge after the edge that takes the START write. The
  partitions clear their pending counts two edges later. A register access
  to NAV waits while LOAD reads the memory.
* ARMED leads to RUN on the first epoch strobe (section 4.1), or straight to
  FLUSH when that sample already ends the integration (SPE = 1, N = 1).
* RUN leads to FLUSH when the integration ends: the closing sample of epoch
  N-1 is accepted, or an epoch strobe arrives in epoch N-1.
* FINISH in ARMED or RUN leads to FLUSH, keeping the sums, and sets the
  short-epoch flag. FINISH in LOAD is ignored, and LOAD ends in ARMED.
* ABORT in LOAD, ARMED or RUN leads to FLUSH with the abort mark set. ABORT
  in FLUSH sets the mark.
* ABORT taken at edge A in LOAD ends the parameter transfers to the
  partitions (DOPPLER with DRIFT, RATE and SPACING): the last is made at
  edge A, and no partition is started. The nav-bit load runs on in FLUSH
  with its 40 memory reads and the BITPTR reads that go with them, which
  end at edge S + 40 as in a full LOAD. A NAV access waits for them as it
  does in LOAD (section 11). A parameter write taken at edge A or before
  is refused, and one taken at edge A + 1 or later, in FLUSH, is stored. ABORT in DRAIN sets the mark, which takes effect
  after the word with ``rd_last`` has been accepted.
* FLUSH ends when the top's input and distribution registers and every
  partition are empty. It leads to CLEAR with the abort mark, else to DRAIN.
  The edge that leaves FLUSH is T_first - 8 = max(W + 2, F + 1), with
  T_first, W and F as in section 8.
* DRAIN leads to IDLE, or to CLEAR with the abort mark, in the cycle after
  the word with ``rd_last`` is accepted.

START in any state but IDLE, and FINISH or ABORT where not listed, are
ignored. The flags, the drop counter and the monitors keep their values
until the next START in IDLE, so that the host reads them after the drain.

7.3 Boundary cases
------------------

A CONTROL write is taken at the edge at which the sequencer acts on it, and
it acts on the state held up to that edge. A command taken at edge t+1
therefore meets the same state as a sample sampled at edge t. Both act: the
sample is accepted or refused by section 4.1, and the command selects the
next state, which takes the place of the state that the sample alone
would lead to. Every sample sampled at edge t+1 or later is judged in the
command's new state. A parameter write is judged in the same way, by the
state held up to the edge that takes it. Table 4a gives the cases at the
state changes, with S the edge that takes the START write.

.. table:: Table 4a. Samples and commands at a state change

   ==========================================  ==============================================
   Case                                        Outcome
   ==========================================  ==============================================
   strobe sampled at edges S to S + 42         refused in LOAD, not counted
   strobe sampled at edge S + 43               opens epoch 0; RUN from edge S + 44
   FINISH taken at edge S + 43, which enters   ignored; ARMED, no short-epoch flag
   ARMED
   ABORT taken at edge S + 43                  FLUSH with the abort mark, then CLEAR
   parameter write taken at edges S + 1 to     refused in LOAD, not stored, STATUS bit 12
   S + 43                                      set at that edge (section 10)
   parameter write taken at edge S + 44 or     stored in ARMED, taken at the next LOAD
   later
   ABORT taken at edge A, S + 1 to S + 43      parameter transfers end at edge A; nav-word
                                               reads run on to edge S + 40 in FLUSH;
                                               parameter writes refused to edge A, stored
                                               from edge A + 1
   FINISH or ABORT taken at edge t + 1, with   the strobe is accepted as the first sample
   the epoch-0 strobe sampled at edge t        of epoch 0 and integrated, and the state
                                               goes to FLUSH, not RUN
   FINISH or ABORT taken at edge t + 1, with   the sample is accepted, or refused and
   the sample that ends the integration        counted, by section 4.1, and the state goes
   sampled at edge t                           to FLUSH; FINISH sets the short-epoch flag
   sample sampled at or after the edge that    refused in FLUSH, not counted
   takes FINISH or ABORT
   ABORT taken at the edge that leaves FLUSH   CLEAR
   ABORT taken at the edge that transfers the  CLEAR
   word with ``rd_last``
   ABORT taken at the edge that leaves CLEAR   ignored, as everywhere in CLEAR; IDLE, no
                                               abort mark (release 1.5 and earlier: section
                                               13)
   ==========================================  ==============================================

Release 1.3 counts each refusal in table 4a. An ABORT in CLEAR or IDLE
never sets the abort mark, so a core reset between a START and its ABORT
cannot carry the mark into the next integration.

8. Readout
==========

A drain sends 4096 words: partition 0 cells 0 to 1023, then partitions 1, 2
and 3 in the same order, unused cells included (section 5.1). ``rd_data``
holds the cell's I sum in 63:32 and Q sum in 31:0, and ``rd_last`` is 1 with
word 4095 only. Each cell is zero after it has been read, so every
integration starts from zero.

The port follows the usual valid/ready rules: a word is transferred in a
cycle in which both ``rd_valid`` and ``rd_ready`` are 1, and ``rd_valid``
never waits for ``rd_ready``. ``rd_data`` and ``rd_last`` are held while
``rd_valid`` is 1 and ``rd_ready`` is 0. Once ``rd_valid`` has risen in a
drain it stays 1 until the word with ``rd_last`` is transferred, whatever
``rd_ready`` does.

The first word is valid in the cycle after edge T_first, with

    T_first = max(W + D_wb, F + D_flush)

where W is the edge of the last accumulator write of the integration, F the
edge at which FLUSH was entered, and D_wb and D_flush the constants of table
5. When a sample sampled at edge t ends the integration, F is t+1. After
FINISH or ABORT, F is the edge that takes the CONTROL write (section 7.3).

.. table:: Table 5. Drain start

   =========  =====  ==========================================================
   Constant   Value  Path
   =========  =====  ==========================================================
   D_wb       10     last write, partition busy flag, FLUSH exit, first credit,
                     strip read, capture, output register
   D_flush    9      same path when the partitions were already empty
   =========  =====  ==========================================================

9. Register port
================

9.1 Transfer
------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until it samples ``reg_ack`` = 1. The
block raises ``reg_ack`` for exactly one ``clk_reg`` cycle, with
``reg_rdata`` valid in that cycle for a read. The host lowers ``reg_req`` in
the cycle after ``reg_ack``, or raises the next request at once. A request
that stays high after ``reg_ack`` is taken as a new transfer once the block
is idle again.

9.2 Crossing
------------

The ``clk_reg`` side loads the held fields and raises its request level when
it is idle, its reset has been released, ``reg_req`` is 1 and the
acknowledge level it sees from the core is 0. The core side performs the
access two to three ``clk_core`` cycles after the request level rises,
loads the held read data and raises its acknowledge level. The ``clk_reg``
side raises ``reg_ack`` two to three ``clk_reg`` cycles later, drops its
request level, and the core drops its acknowledge level in turn. Counted
from the ``clk_reg`` edge that first samples ``reg_req`` at 1 to the edge
that raises ``reg_ack``, with the nav-bit memory free, a transfer takes 3
``clk_reg`` cycles, and a NAV transfer 4, with ``clk_core`` at 7.69 ns.
At 8.51 ns it takes 3 or 4, and a NAV transfer 4. A longer ``clk_core``
period adds cycles. ``reg_rdata``
changes only with ``reg_ack`` and holds its value between acknowledges. After
a write it holds no defined value. ``rst_reg_n`` clears it to 0.

9.3 Transfers and resets
------------------------

* ``rst_core_n`` during a transfer: the core side forgets it. If the
  ``clk_reg`` side has not yet raised ``reg_ack``, its request level stays
  high and the core performs the access again after it leaves reset. No
  ``reg_ack`` is raised while the core-reset flag is set.
* ``rst_reg_n`` during a transfer: ``reg_ack`` is not raised for it. The
  access may or may not have been performed, and only the addressed
  location may have changed, to its old or its new value. A parameter
  write that the core takes in LOAD is refused instead, so it leaves the
  addressed location unchanged and may have set STATUS bit 12
  (section 10).

10. Register map
================

Registers are 32-bit words at 16-bit word addresses. An unmapped address is
acknowledged, a write to it is ignored and a read returns 0.

.. table:: Table 6. Register map

   ===============  ===========  ======  ======  ==========================================
   Address          Name         Access  Reset   Fields
   ===============  ===========  ======  ======  ==========================================
   0x0000           CONTROL      W       --      bit 0 START, bit 1 ABORT, bit 2 FINISH;
                                                 reads 0
   0x0001           STATUS       R       0       2:0 state, 8 short epoch, 9 saturation,
                                                 10 missed step, 11 abort mark (cleared
                                                 on entering CLEAR), 12 refused write
   0x0002           EPOCHS       RW      1       15:0 N (0 counts as 65536)
   0x0003           SPE          RW      1020    10:0 samples per epoch (0: no limit)
   0x0004           SPACING      RW      0       S, 2^-32 turn per epoch
   0x0005           DRIFT        RW      0       K, 2^-32 turn per epoch
   0x0006           DROPS        R       0       15:0 dropped samples, saturating
                                                 (section 4.3)
   0x0007           LATENCY      R       0       7:0 largest latency of a closing sample
   0x0008           EPOCH_TIME   R       0       15:0 cycles between the last two epoch
                                                 write-backs
   0x0009           REVISION     R       (1)     23:16 base release major, 15:8 base
                                                 release minor, 7:0 metal revision
   0x0100 + 4ch     DOPPLER(ch)  RW      0       D, 2^-32 turn per epoch
   0x0101 + 4ch     RATE(ch)     RW      0       R, 2^-32 turn per epoch squared
   0x0102 + 4ch     BITPTR(ch)   RW      0       12:0 B, 20:16 E (section 6.4)
   0x1000 + w       NAV(w)       RW      --      navigation word w, 0 to 255
   ===============  ===========  ======  ======  ==========================================

(1) REVISION is a constant of the layout and does not depend on reset.
Release 1.6 reads 0x0001_0600, release 1.5 reads 0x0001_0500, release
1.4 reads 0x0001_0400, release
1.3.1 reads 0x0001_0301 and release 1.3 reads 0x0001_0300. Bits 7:0,
the metal revision, are 0 in a base release and move on by one with each
ECO shipped on it, whether the ECO changes the metal layers alone or all
layers (Tacna-CIE specification, sections 12.1 and 12.3).

The reset value of SPE is one full epoch, 4 x C x taps = 1020 samples. The
per-channel registers of channels 0 to 19 take the addresses 0x0100 to
0x0100 + 16 x C - 1 = 0x014F. Address 0x0103 + 4ch is unmapped, and so are
0x0150 to 0x01FF. Unused bits read 0. Writes to the read-only registers are
ignored. With several command bits in one CONTROL write, ABORT takes
precedence over FINISH, though a FINISH in ARMED or RUN still sets the
short-epoch flag. START acts only in IDLE, where ABORT and FINISH are
ignored.

The parameter registers are EPOCHS, SPE, SPACING, DRIFT and each channel's
DOPPLER, RATE and BITPTR. A parameter write that is stored takes effect
at the next LOAD. LOAD copies EPOCHS and SPE at the edge S that takes the START write, and
reads the others live at the edges of table 6a, where l = ch div 4 is the
channel's local index. A read at edge r takes a write taken at edge r - 1
or earlier.

.. table:: Table 6a. Edges at which LOAD reads the parameters

   ===================================  ======================  ================
   Register                             Edge                    At C = 5
   ===================================  ======================  ================
   EPOCHS, SPE                          S                       S
   DOPPLER(ch), with DRIFT              S + 1 + l               S + 1 to S + 5
   RATE(ch)                             S + C + 1 + l           S + 6 to S + 10
   SPACING                              S + 2 x C + 1           S + 11
   BITPTR(ch), all of B and E           S + 2 x ch + 1          S + 1 to S + 39
   BITPTR(ch), B[12:5] again            S + 2 x ch + 2          S + 2 to S + 40
   ===================================  ======================  ================

A parameter write that the core side takes while the state is LOAD is
refused. A write taken at edge t meets the state held up to edge t
(section 7.3), so a write taken at edges S + 1 to S + 43 is refused, and
one taken at edge S + 44 or later, in ARMED, is stored. After an ABORT
taken at edge A in LOAD the window ends at edge A (section 7.2). A
refused write:

* is not stored, so the register keeps its value and a read returns it,
* completes in the register port's usual transfer time (section 9.2),
  with ``reg_ack`` as for any other write,
* sets STATUS bit 12, the refused-write flag, at the edge that takes it.

The flag is sticky. It is cleared at the edge that takes a START in
IDLE, and by ``rst_core_n``, and is 0 after reset. A START taken in any
other state is ignored and leaves the flag as it is. A write in LOAD to any other
address, CONTROL, NAV, the read-only registers and the unmapped
addresses among them, sets no flag. START and a refused write cannot be
taken at one edge, since the port performs one access at a time.

The integration being loaded therefore takes every parameter as it stood
when START was taken, and the reads of table 6a see no later write. Every
write refused in a LOAD is taken no later than the edge that leaves LOAD,
which enters ARMED, or FLUSH after an ABORT, so the first STATUS read
after START that shows a state other than LOAD also shows the flag for
that LOAD. A ``rst_core_n`` in LOAD clears the flag, and that read then
shows CLEAR or IDLE. A host that finds it set knows that some parameter write was not
stored (Tacna-CIE integration notes, section 2). Releases 1.3 and 1.3.1
store such a write (section 13).

LATENCY is the largest number of edges, over the closing samples of the
integration, from the edge that sampled the sample to the edge that wrote
its hypothesis 3. EPOCH_TIME is the number of edges between the writes of
hypothesis 3 of the last two closing samples, in the order of their
writes. Both are measured by the
design and cleared when START is taken. A closing sample that is dropped at
a full queue is not measured. A latency above 255 reads modulo 256.
EPOCH_TIME reads 0 when two closing samples
are written at one edge, and stays at 65535 when the interval is longer.
A read may not yet show the drops, flags and monitor values of events in
the 8 edges before it.

11. Nav-bit memory
==================

The memory is a single-port 256 x 32 SRAM shared by register accesses and
the refill of the channels' bit words. Each channel holds its current and
next word in registers. LOAD reads both for every channel. When a channel's
bit address moves from bit 31 of its current word to the next word, the next
word becomes current and a refill reads the word after it. A refill has
priority: a register access to NAV waits for the first cycle without a
refill request. A word lasts at least 640 epochs, so refills complete long
before they are needed.

NAV must not be written in RUN. A NAV access in LOAD waits until LOAD has
read every channel's words, so a write in LOAD or ARMED reaches only the
words that a later refill reads, and never the current and next words
that LOAD has taken. The memory takes it at edge S + 41 or later. After
an ABORT in LOAD the reads run on in FLUSH (section 7.2), and a NAV
access taken there waits for them in the same way. The memory therefore takes no further bits during an
integration.

The memory holds 8,192 bits, and a channel moves on by one bit every 20
epochs (section 6.4). Channels with distinct bit streams each need bits of
their own, b = floor(8,192 / (4 x C)) = 409 each when all 4 x C channels
differ. With E the channel's start field in BITPTR, its first bit lasts
20 - E epochs for E of 0 to 19 and 52 - E epochs for E of 20 to 31, so b
bits serve

    N <= 20 x b - E         = 8,180 - E,   E = 0 to 19
    N <= 20 x b + 32 - E    = 8,212 - E,   E = 20 to 31

epochs. Channels that carry the same stream may share its bits.

12. Requests that meet
======================

Table 7 gives the outcome wherever two requests meet on one address or
resource, and of every command in every state. Section 7.3 gives the
cases at the edge of a state change.

.. table:: Table 7. Collisions and their outcome

   ==========================================  ==============================================
   Case                                        Outcome
   ==========================================  ==============================================
   register access and refill, same cycle      refill first; the access waits one cycle or more
   NAV access in LOAD                          waits for the end of LOAD's reads; a write
                                               reaches only later refills (section 11)
   NAV access in FLUSH after ABORT in LOAD     waits for the end of LOAD's reads, which run
                                               on to edge S + 40 (section 7.2)
   host writes NAV(w) while a refill reads w   the refill returns the old or the new word; the
                                               order is free. NAV must not be written in RUN
                                               (section 11).
   parameter write while LOAD reads the        refused: not stored, the transfer completes as
   parameters (taken at edges S + 1 to         usual and STATUS bit 12 is set; the integration
   S + 43)                                     takes the values as of START (section 10).
                                               Releases 1.3 and 1.3.1 store it (section 13)
   parameter write in ARMED                    stored, taken at the next LOAD; the integration
                                               already loaded keeps its values
   parameter write in CLEAR, IDLE, RUN, FLUSH  stored, taken at the next LOAD
   or DRAIN
   parameter read in LOAD                      returns the stored value, which a refused write
                                               leaves unchanged
   refused write and START                     never at one edge; START clears STATUS bit 12
                                               at its edge, a later refusal sets it again
   START outside IDLE                          ignored
   START with ABORT or FINISH in IDLE          START acts, ABORT and FINISH are ignored
   FINISH in LOAD                              ignored; LOAD ends in ARMED
   FINISH in ARMED or RUN                      flushes and drains the sums, short-epoch flag
   FINISH in CLEAR, IDLE, FLUSH or DRAIN       ignored
   ABORT in LOAD                               ends LOAD's parameter transfers at its edge,
                                               flushes, then CLEAR; the nav-word reads run to
                                               their end (section 7.2)
   ABORT in ARMED                              flushes, then CLEAR
   ABORT in RUN                                stops acceptance, flushes, then CLEAR
   ABORT in FLUSH                              sets the abort mark; CLEAR after the flush
   ABORT in DRAIN                              drain completes, then CLEAR
   ABORT in IDLE                               ignored
   ABORT in CLEAR                              ignored, the edge that leaves CLEAR included
                                               (section 7.3)
   ABORT with FINISH in ARMED or RUN           ABORT acts; FINISH sets the short-epoch flag
   epoch strobe in epoch N-1                   integration ends; the sample is refused and
                                               counted
   sample beyond SPE in epochs 0 to N-2        refused and counted
   sample after the closing sample of epoch    refused after RUN; counted in release 1.3 only
   N-1                                         (section 4.3)
   sample with an unused channel or tap        refused, its epoch strobe ignored (section
                                               4.1); counted in RUN only (section 4.3)
   sample refused in any state but RUN         counted in release 1.3 only
   sample at a full partition queue            dropped and counted in every state; its epoch
                                               steps are kept
   rst_core_n during a register transfer       section 9.3
   rst_reg_n during a register transfer        section 9.3
   several drops at one edge                   each is counted, two at most (section 4.3)
   ==========================================  ==============================================

13. Releases
============

REVISION tells the releases apart. Table 8 lists what a host sees
differently in releases 1.3 to 1.5, and table 8a what release 1.6 changes.
Every other rule of this document, the command and NAV rules among them,
holds for all five.

.. table:: Table 8. Releases 1.3 to 1.5

   =====================  ===================  ===================  ===================  ===================
   Behaviour              Release 1.3          Release 1.3.1        Release 1.4          Release 1.5
   =====================  ===================  ===================  ===================  ===================
   REVISION               0x0001_0300          0x0001_0301          0x0001_0400          0x0001_0500
   ``clk_core``           8.51 ns              8.51 ns              8.51 ns              7.69 ns
   input refusals in      counted in every     counted in RUN only  counted in RUN only  counted in RUN only
   DROPS                  state
   queue drops in DROPS   counted in every     counted in every     counted in every     counted in every
                          state                state                state                state
   DROPS final            once the correlator  from the edge that   as release 1.3.1     as release 1.3.1
                          stream has stopped   enters DRAIN, or
                                               CLEAR after ABORT
   missed-step flag       set when any         set when a sample    as release 1.3.1     as release 1.3.1
                          pending or step      takes an overflowed
                          count passes 7       count
   parameter write taken  stored, and the      as release 1.3       refused and not      as release 1.4
   in LOAD                integration being                         stored, STATUS bit
                          loaded takes the                          12 set
                          old or the new
                          value by the edges
                          of table 6a
   STATUS bit 12          reads 0              reads 0              refused-write flag   refused-write flag
   power on the           81.9 mW              81.893 mW            goal at most         goal: energy at
   workload, typical                                                77.8 mW              most 7,973.4 nJ
   corner
   =====================  ===================  ===================  ===================  ===================

Release 1.6 is a new base on all layers with the ``clk_core`` period,
port timing, registers and commands of release 1.5.

.. table:: Table 8a. Release 1.6 against releases 1.5 and earlier

   ===========================  ===================================  ===================
   Behaviour                    Releases 1.5 and earlier             Release 1.6
   ===========================  ===================================  ===================
   REVISION                     0x0001_0500 and earlier (table 8)    0x0001_0600
   held fields while            loaded at every ``clk_reg`` edge     kept (section 3.3)
   ``rst_reg_n`` is asserted    with ``reg_req`` at 1, so a NAV
   and in its two release       write cut by the reset can be
   cycles                       performed with the next request's
                                fields
   ABORT taken at the edge      sets the abort mark in IDLE, and     ignored (section
   that leaves CLEAR            the next integration ends in CLEAR   7.3)
                                without a drain
   ===========================  ===================================  ===================

In releases 1.3 and 1.3.1 LOAD reads DRIFT once for each local index, so a
DRIFT write in LOAD can reach some channels' frequencies and not others,
and a BITPTR write between a channel's two reads gives it its current
word, bit index and E from the old value and its next word from the new
one. A write in LOAD is stored in those releases, and the next LOAD takes
it. Their host therefore writes no parameter between the START write and
a STATUS read that shows a state other than LOAD.

Release 1.5 is a new base on all layers that runs the function of
release 1.4 at 130 MHz. Its registers, commands and the cycle behaviour
of every port are those of release 1.4. The port budgets of table 1b in
ns hold for both, and the ``clk_core`` scan ports take half of each
grade's period. Release 1.4 stays the 117.5 MHz grade.

Release 1.4 is a new base on all layers whose job is to recover power,
and its function differs from release 1.3.1 only in the refusal of
parameter writes in LOAD. The power figures are sign-off's at the typical
corner on the workload case, with the four partitions: release 1.3 from
its release run and release 1.3.1 from sign-off of release 1.3.1
(runs/power_1.3.1.rst). The goals of releases 1.4 and 1.5 and how they
are measured are given in the specification (Tacna-CIE specification,
section 8). Release 1.5 bounds the energy of the workload rather than its
power, since the same workload draws more power at a faster clock.

Releases 1.2 and earlier leave address 0x0009 unmapped, so REVISION reads 0,
and they count DROPS, set the missed-step flag and store a parameter write
in LOAD as release 1.3 does. A
host that reads a value this document does not list takes DROPS and the
missed-step flag by the interface document of that release, and by the
rules of no other.
