==============================================================================
Tacna-CIE specification
==============================================================================

.. Structure, floorplan, clocking and budgets

1. Design
=========

Tacna-CIE is the long coherent integration engine of an assisted
high-sensitivity GNSS receiver. The correlator bank replays a stored IF
snapshot about a hundred times faster than real time and hands the engine one
complex 1 ms correlator output per cycle. The engine derotates each output
against four Doppler hypotheses of its channel, strips the predicted
navigation bit and adds the result into 32-bit saturating I and Q cells held
in SRAM. After N epochs the cells are drained to the peak-search neighbour.

The block is built on IHP SG13G2 in two speed grades: release 1.5 runs at
130 MHz and release 1.4 at 117.5 MHz, with the same function, outlines and
pins (section 3). The top level ``tacna_cie`` holds four copies of one
hardened partition, ``cie_partition``, and 17 SRAM macros. Each partition
serves five of the block's 20 channels, with 51 taps a channel (section 2).
The behaviour at the ports and registers is given in the interface document
(Tacna-CIE interface). This document gives the structure and the physical
plan that the implementation follows.

2. Levels and sizing
====================

The design has two levels. Table 1 gives them with the cell counts of the
plan and of synthesis at C = 5.

.. table:: Table 1. Levels

   ===============  ================================  ===========  ================  =============  ===========
   Level            Instances                         Cells, plan  Cells, synthesis  Cells, placed  SRAM macros
   ===============  ================================  ===========  ================  =============  ===========
   tacna_cie        1                                 27,500       20,918            30,447         1
   cie_partition    u_partition_0 to u_partition_3    11,700       8,827             12,119         4 each
   ===============  ================================  ===========  ================  =============  ===========

Both counts are sign-off's: synthesized cells in the synthesized netlist,
placed cells on the routed layout, fill and tap cells left out (release 1.3
run). The placed design holds 4 x 12,119 + 30,447 = 78,923 cells, of which
2,320 are spare cells (section 12.2). The top's synthesized count rose
from 19,042 at release 1.1 with the channel groups (section 5.2), which
synthesis keeps apart, and to 20,918 at release 1.3 with the 48 revision
ties and the read decode's new input (section 12.1).

The sizing parameter C, channels per partition, is 5. It may take the values
3 to 5, and 5 was chosen after both levels had been synthesized at each
value, because it comes nearest the block's size of about 73,000 placed
cells. At C = 4 the placed design held 4 x 10,907 + 24,173 = 67,801 cells,
7% under that size. The first synthesis at C = 5 gave 8,831 cells in the
partition and 19,047 at the top (trial synthesis record). Scaled by each
level's growth from synthesis to placement at C = 4 (10,907 / 8,242 for
the partition and 24,173 / 16,718 for the top), these give about
4 x 11,690 + 27,540 = 74,300 cells, within 2%. The planned counts of
table 1 are these estimates, rounded. The synthesized counts of table 1
are those of release 1.3 and came later, so they are not the estimate's
inputs. The
partition's logic came out smaller and the top's register file larger than
first estimated, and neither level is padded or cut to restore the split.

The grid of a partition holds four hypotheses of each tap of its C channels in
at most 1,024 cells, and an epoch brings one sample of each tap of the
4 x C channels at one sample a cycle. Table 2 gives the figures that follow
from C.

.. table:: Table 2. Sizing

   ===============================  =========================  ==============
   Figure                           Formula                    Value at C = 5
   ===============================  =========================  ==============
   channels                         4 x C                      20
   taps per channel                 floor(1,024 / (4 x C))     51
   cells in use in a partition      4 x C x taps               1,020 of 1,024
   samples per epoch                4 x C x taps               1,020
   ===============================  =========================  ==============

An epoch at full rate therefore takes 1,020 cycles, within the 1,024 cycles
that the budget allows (section 11).

3. Clocks, resets and modes
===========================

Table 3 gives the clocks in each mode.

.. table:: Table 3. Clocks

   =========  =========  ===========  ======================================
   Clock      func       shift        Domain
   =========  =========  ===========  ======================================
   clk_core   7.69 ns    40 ns        datapath, partitions, nav-bit SRAM
   clk_reg    25 ns      40 ns        host side of the register port
   =========  =========  ===========  ======================================

These are the clocks of releases 1.5 and 1.6, the 130 MHz grade. Release 1.4, the
117.5 MHz grade, runs ``clk_core`` at 8.51 ns in mode ``func`` and has the
same shift and ``clk_reg`` periods. The strips' read bounds the grade
(section 6.1).

The clocks are asynchronous. The only crossings are the register port's
request and acknowledge levels, its held fields, and the core-reset flag on
the ``clk_reg`` side. Each crossing level passes a two-stage synchronizer
(``cie_sync``), and the held fields are sampled only while the level that
qualifies them is stable. Paths from the request level and the held fields
into ``clk_core``, and from the acknowledge level and the held read data
back into ``clk_reg``, are bounded to one core period (7.69 ns) by a maximum
delay that ignores clock latency, and carry no hold check. A held word is
loaded no later than the edge that changes its level, and it is read only
after that level has passed two synchronizer stages of the receiving clock.
It is therefore stable for at least 2 x 7.69 = 15.38 ns before a
``clk_core`` register reads it, and for two ``clk_reg`` periods (50 ns)
before ``reg_rdata`` takes it. A bound of up to two periods of the receiving
clock could be argued from this, but one core period is kept in both
directions. Uncertainty is 255 ps for setup and 50 ps for hold, with 5%
on-chip variation early and late.

Mode ``func`` holds ``scan_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
both at 1 and runs both clocks at 40 ns. Every flip-flop is a scan flip-flop.
Clock gates are ``sg13g2_slgcp_1`` cells behind ``cie_clock_gate``, with the
test enable on ``scan_en``. ``scan_mode`` bypasses the reset synchronizers and
holds both resets inactive.

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock (``cie_reset_sync``). What a reset of one
domain alone does at the ports, and the minimum lengths, are given in the
interface document (Tacna-CIE interface, sections 3.2 to 3.4).

No accumulator strip is written while the core reset is asserted, nor in
the first ``clk_core`` cycle after its synchronizer releases it. Port B of
a strip writes at a rising edge at which ``B_MEN`` and ``B_WEN`` are both 1.
``B_WEN`` is tied to 1 and ``B_MEN`` is the bank's ``write_enable`` in
``cie_accumulator``, which the core reset clears asynchronously. At the
first edge after the release that register loads ``clear_active`` and
``middle_enable``, which the reset has cleared as well, so ``B_MEN`` is 0
at that edge and at the next. The first write after a reset is the clear's
write of word 0, at the fifth ``clk_core`` edge after the release. The
clear then writes every word, so a stray write would not show at a port,
and the core reset bench checks the rule at every strip (Tacna-CIE
verification, section 8.2).

4. Data flow and pipeline
=========================

A sample enters at the west pins and reaches its partition two edges later.
Table 4 gives the pipeline, counted from the edge that samples the input.

.. table:: Table 4. Pipeline

   ========  =========  ========================================================
   Edge      Level      Stage
   ========  =========  ========================================================
   0         top        input register at the west pins
   1         top        distribution register beside the partition, nav bit
   2         partition  port register at the partition's west edge
   3         partition  slot: queue head, hypothesis 0 issued, epoch step
   4         partition  hypothesis phase
   5, 6      partition  sine and cosine table
   7, 8      partition  complex multiply, rounding and bit strip; read address
                        taken by port A at edge 8
   9         partition  read data registered at the SRAM pins
   10        partition  bank select, saturating add, write on port B
   ========  =========  ========================================================

Hypothesis 0 is written at edge 10 and hypothesis 3 at edge 13, within the
limit of 14 cycles. The spare cycle was kept for the distribution wire,
should the placed top show that it does not fit in one cycle. Using it
would move LATENCY and the cycle behaviour that the interface document
specifies, so release 1.5 keeps release 1.4's cycles and leaves it unused.
At 7.69 ns the input register's paths keep +1.404 ns to the channel
groups' clock gates and +2.062 ns to the distribution registers (sign-off
at the slow corner in run grade_trial_1).

The accumulate loop (read at edge r, read data registered at r+1, write at
r+2) spans two cycles. A cell is updated again no sooner than four updates
later, because every sample updates four different cells and the next sample
of the same partition starts four cycles later. No forwarding path is
therefore built, and an assertion in ``cie_accumulator`` checks on every read
that no write to the same cell is outstanding. A loop longer than three
cycles would need forwarding.

5. Units
========

Table 5 lists the partition's units and table 6 the top's.

.. table:: Table 5. Partition units

   ================  ==========================================================
   Unit              Function
   ================  ==========================================================
   cie_slot          port register, queue, pending epoch steps, hypothesis
                     sequencer, drop and missed-step events
   cie_nco           per-channel phase and frequency, hypothesis offset,
                     hypothesis phase
   cie_sincos        quarter-wave sine and cosine table in logic
   cie_rotator       12-bit complex multiplier, rounding, bit strip
   cie_accumulator   four SRAM strips, read-data registers, bank select,
                     saturating add, clear and drain reads
   cie_drain         drain cell counter and output registers
   cie_sram_2p       two-port SRAM wrapper
   ================  ==========================================================

.. table:: Table 6. Top units

   ====================  ======================================================
   Unit                  Function
   ====================  ======================================================
   cie_ingress           input register, range check, acceptance, partition
                         decode, distribution registers
   cie_regport_reg       register port, clk_reg side
   cie_regport_core      register port, core side
   cie_registers         register map decode, common parameters, status,
                         drop counter, timing monitors, read-back across the
                         groups
   cie_channels          one channel group: the per-channel parameter and
                         nav-bit state of one partition's channels, and the
                         data side of that partition's parameter load
                         (section 5.2)
   cie_navbits           nav-bit SRAM, load sequence, selection across the
                         groups' refill offers, arbitration with register
                         accesses, landing registers, lookup across the groups
   cie_sequencer         clear, idle, load, armed, run, flush, drain
   cie_readout           partition drain in turn, shared buffer, output
                         register
   cie_sram_1p           single-port SRAM wrapper
   cie_sync              two-stage synchronizer
   cie_reset_sync        reset synchronizer with scan bypass
   cie_clock_gate        clock gate with test enable
   ====================  ======================================================

5.1 Drain link
--------------

The link from a partition to ``cie_readout`` crosses registered ports, so it
uses credits rather than a combinational ready. The readout sends one credit
pulse for each word that it can take, and a partition makes a destructive
drain read only for a credit it holds. The partitions are drained in turn,
so the readout keeps one buffer of eight words shared by all four. Eight
words cover the credit round trip, which keeps ``rd_valid`` high from the
first to the last word of a drain.

5.2 Channel groups
------------------

The per-channel state of the top is held in four channel groups,
``u_channels_0`` to ``u_channels_3`` (unit ``cie_channels``). Channel c,
0 to 19, lies in group c mod 4 at local index c / 4 (0 to 4), the same
split as the partitions', so group g holds the five channels that
partition g integrates. The reason for the change after the RTL freeze is
the crossing record of run back_top_29: the register map, the nav-bit
state and the parameter load indexed the channels by their number, whose
low two bits name the partition, so the read-back, refill, bit-pointer and
lookup muxes mixed all four partitions in their first gates, and 1,280
Doppler and rate bits ran from the register map to the parameter load.
About 650 to 890 nets then crossed the west column at every height, and
the die missed its goal (section 7.2). The RTL freeze moved with this change from
commit a26e81e to commit af02784, and ``make equiv-frozen`` proves the
new top equivalent to the frozen RTL with every register paired
(Tacna-CIE verification, section 5).

A group holds, for each of its five channels, the Doppler, rate and
bit-pointer registers with their three clock gates, the nav-bit current
and next words with their two clock gates, the epoch and bit counters, the
refill pointer and the refill request. It also holds the data side of its
partition's parameter load: the register ``cfg_data`` of partition g, the
selection of the Doppler or rate of the local channel being loaded, and
the addition of the drift. The load's control side (phase, local counter,
``cfg_valid``, ``cfg_addr``) stays in ``cie_sequencer``.

Every selection over the 20 channels is made inside the groups first and
across the four groups last:

- Register write decode: each group matches the parameter write strobe,
  its group number against address bits 3:2 and the local index against
  all of address bits 7:4, and gates its own registers' clocks.
- Register read-back: each group selects the word of its local channel
  (all of address bits 7:4) and word (bits 1:0), and ``cie_registers``
  selects the group by address bits 3:2. A local index above 4 or word 3
  gives 0, and a channel above 19 is no parameter address, so it reads 0
  as the interface document gives. A read returns the same word in the
  same cycle as before.
- Refill grant: a channel's request is set when its current word is used
  up and the next word takes its place, and the read of a new next word
  serves it. The grant goes
  to the lowest pending channel number, as before. Since channel c is local
  index c / 4 of group c mod 4, one request bit per group cannot give that
  order: with channels 1 and 4 pending in one cycle the lowest number is 1,
  but a grant by group order would take 4 (group 0) first. Each group
  therefore offers its lowest pending local index, with that channel's
  refill pointer and bit offset, and ``cie_navbits`` takes, among the
  valid offers, the one with the smallest local index, the lowest group on
  a tie, which is the lowest channel number. With no valid offer it takes
  group 0's, which then carries local channel 0, so the memory address and
  the issued bit offset are those of channel 0, as before. The grant goes
  back to the groups in the same cycle as the issued access (its kind and
  channel), so the granted channel clears its request and advances its
  refill pointer at the edge at which the SRAM takes the address, as
  before.
- Bit-pointer select: during the reads of the nav-bit load (the load
  counter of ``cie_navbits``, two reads for each channel from channel 0
  to 19) every group's offer carries the bit pointer of its channel at the
  counter's local index (counter channel bits 4:2), and ``cie_navbits``
  takes the offer of the group given by the counter channel's bits 1:0.
- Bit lookup: each group selects the bit of its local channel (bits 4:2 of
  ``lookup_channel``) for this epoch or, on an epoch step, for the next.
  The distribution register of partition g loads only for samples of
  partition g, whose channel is in group g, so it takes group g's bit
  directly and no selection across the groups is needed.

Synthesis keeps ``cie_channels`` apart from its neighbours, so that no
decode or mux is shared across groups and every cell of a group carries
the group's instance path in the flat netlist, which the floorplan uses to
place it.

The access that ``cie_navbits`` issues (its kind and channel), the landing
word with its kind, channel and bit offset, and ``epoch_step`` go back to
every group, and each group updates its own channels from them: a group
shifts the landing word by the bit offset itself, and a channel whose
next word is read takes the read address into its refill pointer from its
own pointer. During the parameter load, group g forms ``cfg_data`` of
partition g from the load's phase and local channel as the sequencer did:
the channel's Doppler plus ``drift``, its rate, or ``spacing``. No port,
register, cycle or reset value changes, and every register keeps its scan
flip-flop, so functional behaviour is that of the frozen RTL. The new top
is proven equivalent to it with its registers paired one to one
(Tacna-CIE verification, section 5). The scan chains are stitched again
by location after placement, so their order and lengths change and the
shift simulation runs through them again.

Table 6a gives the nets between the groups and the shared logic. Those
that reach every group run the west column's length.

.. table:: Table 6a. Nets of a channel group

   ========================================  =====  ===========================
   Net                                       Bits   Direction
   ========================================  =====  ===========================
   register write data                       32     to every group
   register address bits 7:0                 8      to every group
   parameter write strobe                    1      to every group
   ``drift``, ``spacing``                    64     to every group
   load phase and local channel              5      to every group
   issued access: kind and channel           7      to every group
   load reading and load local channel       4      to every group
   landing word, kind, channel, bit offset   44     to every group
   ``epoch_step``, ``lookup_channel`` 4:2    4      to every group
   load start                                1      to every group
   read word                                 32     from each group
   refill offer: valid, local index,         17     from each group
   pointer, bit offset
   lookup bit                                1      group g to partition g's
                                                    distribution register
   ``cfg_data``                              32     group g to partition g
   ========================================  =====  ===========================

6. Memories
===========

Table 7 lists the macros.

.. table:: Table 7. SRAM macros

   ====================  ==================================  =====  ==============
   Use                   Macro                               Count  Size (um)
   ====================  ==================================  =====  ==============
   accumulator strips    RM_IHPSG13_2P_512x32_c2_bm_bist     16     685.49 x 219.77
   nav-bit memory        RM_IHPSG13_1P_256x32_c2_bm_bist     1      416.64 x 118.78
   ====================  ==================================  =====  ==============

A partition's 1,024 cells of 64 bits lie in two banks of 512 words. Each bank
is an I strip and a Q strip. Bit 0 of the cell address is the bank and bits
9:1 the word. The cell map and the unused cells are given in the interface
document (Tacna-CIE interface, section 5.1). Port A of every strip reads and
port B writes, both on ``clk_core``. ``A_DLY`` and ``B_DLY`` are tied to 1
and the BIST inputs are off.

The release withdrew the two-port 1024 x 32 macro that the earlier banking
used. The technology set-up makes a run-time copy of the kit's views without
it, and every stage that reads or writes a view or netlist fails if the name
appears.

6.1 Read margin
---------------

Table 7a gives the read path from a strip's ``A_CLK`` to a capture flip-flop
(``sg13g2_sdfrbpq_1``) at 7.69 ns and the slow corner, at the two ends of
the range of a routed output. The read is the rising output of ``A_DOUT``,
which is about 0.11 ns slower than the falling one, from the ``A_DOUT``
table of the macro's slow Liberty (1.08 V, 125 C), indexed by the ``A_CLK``
slew and the ``A_DOUT`` load. The 5% late derate applies to the read. The
setup is the flip-flop's for a rising D at the slew that the read gives it
and a clock slew of 0.05 ns, that of a leaf ``sg13g2_buf_8`` with eight
flip-flops. The figures come from static timing on the slow Liberty of the
macro and the cells alone, with ``A_CLK`` and the flip-flop's clock at the
same arrival.

.. table:: Table 7a. Strip read path at 7.69 ns, slow corner

   ================================  ==========  ==========
   Figure                            Fast end    Slow end
   ================================  ==========  ==========
   ``A_CLK`` slew                    0.11 ns     0.20 ns
   ``A_DOUT`` load                   0.005 pF    0.034 pF
   read, clock to data               6.607 ns    6.689 ns
   read with 5% derate               6.938 ns    7.024 ns
   flip-flop setup                   0.323 ns    0.345 ns
   setup uncertainty                 0.255 ns    0.255 ns
   left with the clocks together     0.174 ns    0.066 ns
   ================================  ==========  ==========

With ``A_CLK`` and its capture flip-flops clocked together, the path
therefore keeps 0.07 to 0.17 ns. Each strip's ``A_CLK`` leads the clock of
its 32 capture flip-flops by 0.1 to 0.2 ns at the slow corner, which raises
that to at least 0.166 ns at the slow end. At the typical and fast corners
the read takes about 3.9 and 2.4 ns, and the lead may lie anywhere from 0 to
0.2 ns, as in release 1.4. The capture flip-flops stand within about 100 um
of the output pins, and no buffer stands on an ``A_DOUT`` net. A repair
buffer on one bit adds 0.10 to 0.14 ns over the range as an ``sg13g2_buf_4``
or ``sg13g2_buf_2``, and 0.22 ns at the slow end as an ``sg13g2_buf_1``, so
at a lead of 0 that bit misses by 0.03 ns or more at the slow end. The data
and address hold of 1.03 ns (0.40 ns at the fast corner) is met with hold
buffers, for which the -0.92 ns setup of the data pins leaves room.

Flat timing measures the lead of each strip on both levels' netlists and
parasitics at every corner. It finds the capture flip-flops by following
the strip's ``A_DOUT`` nets to D pins, counting every buffer on the way,
and takes the late rising arrival at each flip-flop's CLK pin less that
at the strip's ``A_CLK`` pin, both with the 5% late derate. The lead is
one leaf buffer (Tacna-CIE layout, section 7.3), built in release 1.5 as
in release 1.4. Run grade_trial_1, release 1.4's RTL and flow at
7.69 ns, measured 0.162 to 0.167 ns at the slow corner and 0.065 to
0.068 ns at the fast corner over the 16 strips, with no buffer on an
``A_DOUT`` net, and the strip read kept +0.316 ns.

The lead clocks the capture flip-flops later, so the paths that they
launch lose it. They feed the bank select and saturating add into port B
(``B_DIN``), the saturation event and the drain word. At 7.69 ns with the
lead in place, their worst paths keep +1.199 ns to ``ev_saturate`` and
+1.313 ns to ``B_DIN``, and every path into ``B_DIN`` keeps at least
+0.858 ns, from ``write_bank`` (static timing of the routed partition of
run grade_trial_1 at the slow corner). A lead at its upper limit would
take at most 0.04 ns more from them.

A faster grade needs faster strips. At the slow end the path needs
7.69 - 0.066 = 7.624 ns with its clocks together. Even at the lead's upper
limit of 0.2 ns the strips allow no period below 7.42 ns (134.7 MHz), and
that period leaves nothing for a lead under its limit or a longer wire. At
7.69 ns the lead's lower limit of 0.1 ns still leaves 0.166 ns at the slow
end. The strips therefore bound the grade. In run grade_trial_1 the
partition's NCO drift add kept less than the strip read, +0.258 ns
against +0.316 ns, but it runs between flip-flops, where placement and
sizing still act, whereas the strip read is fixed by the macro's clock to
data and the lead's window.

The nav-bit SRAM's read takes at most 5.44 ns from clock to data at the
slow corner, the largest entry of its table (5.71 ns with 5% derate),
which leaves about 1.4 ns of the 7.69 ns period for wire and skew after
the flip-flop's setup and the uncertainty. Its read data are captured in
``landing_word`` beside its pins, and every path onward to the channel
groups starts at that register.

7. Floorplan
============

7.1 Partition
-------------

The partition outline is 1.3:1 landscape at 52% utilization, counted as
cells and macros over the core. With the plan's 330,000 um2 of cells and
602,600 um2 of strips:

    core area = (330,000 + 602,600) / 0.52 = 1,793,500 um2
    width     = sqrt(1.3 x 1,793,500) = 1527 um
    height    = 1,793,500 / 1527 = 1175 um

The north row holds bank 0, I strip at the west and Q strip at the east, in
R0 with the pins facing south. The south row holds bank 1 in MX with the
pins facing north. The strips sit flush with the core edges, so every pin
edge faces one central band of 1175 - 2 x 219.77 = 735 um height. The I
datapath lies in the west half of the band and the Q datapath in the east
half, so each bank select spans the band once.

The final outline follows from the synthesized netlist by the same formula,
with every flip-flop counted at the area of its scan twin, the width rounded
to whole sites and the height to whole rows. A core narrower than two strips
side by side (1,371 um) is widened to them at the same ratio. The netlist at
C = 5 gives a core of 1392.96 x 1069.74 um, wide enough for the strips. One
row of margin (3.84 um at the sides, 3.78 um at the top and bottom) makes a
die of 1400.64 x 1077.30 um, or 1.5089 mm2 (run back_partition_13). The band
between the pin edges is 1069.74 - 2 x 219.77 = 630.20 um high.

Samples, parameters, commands, events and scan enter on the west edge, with
``clk_core`` at its middle. The drain port lies on the east edge.

7.2 Top
-------

The top stacks the four partitions in one column, ``u_partition_0`` at the
south, all in R0 and 40 um apart. Each partition takes samples, parameters,
commands and scan on its west edge, with its pins in one cluster about the
middle of that edge, and drives its drain port from the middle of its east
edge. The top's logic lies in a west and an east column beside the partition
column, and is placed by where its data goes:

- Each partition's distribution, command, parameter-load control
  (``cfg_valid``, ``cfg_addr``) and event registers form one slice for
  each partition, placed in the west column beside its
  partition's pin cluster, so that the registered nets of each partition
  port run only across the column. Channel group g (section 5.2) stands
  west of the slice of partition g, level with its partition, so that its
  parameter load reaches its partition's ``cfg_data`` pins across the
  column alone.
- The shared logic (input register, acceptance and partition decode,
  sequencer, register map decode and common parameters, read-back and
  lookup across the groups, the nav-bit load, refill selection and landing
  registers, the register port's core side) is spread along the column at
  a low density, so that no part of the column is crowded. The nets that
  run the column's length are the shared ones: the register write bus and
  its decode, ``drift`` and ``spacing``, the nav-bit landing word with its
  kind, channel and bit offset, each group's read word and refill offer,
  the issued access back to the groups, ``lookup_channel`` and
  ``epoch_step``, the load controls, the sample distribution, the events
  and busy flags, and the reset, scan enable and clock trunks, about 330
  nets at mid height by table 6a and the ports.
- The register port's ``clk_reg`` side and its synchronizers lie at the
  north end of the west column, under the register pins.
- The nav-bit SRAM lies flush with the core's south-west corner in MX, its
  pins facing north, with its address and landing logic above it.
- The east column holds the readout buffer and output register at mid
  height beside the readout pins, where the drain ports of the partitions
  meet.

Table 8 gives the side columns. The west column's floor is set by the
nav-bit SRAM in MX (416.64 um wide) and the 20 um keep-out in front of the
partitions' west edges, 436.64 um in all, or 436.80 um in whole sites. The
column takes the 440.16 um that the area goal leaves it (528 um less the
east column's 87.84 um), which gives the SRAM's address and landing logic
3.36 um more. The
SRAM's LEF also allows R90, which would free the column's width but turn
its Metal4 supply stripes parallel to the Metal5 straps of its macro grid,
need new register pin positions (the register pins, at their 4.8 um pitch,
span 13.9 to 417.1 um of the north edge) and crowd the span beside
``u_partition_0``, where group 0's slice stands, with the SRAM's 416.64 um
length. A column narrower than
440.16 um is therefore not part of this plan.

The goal for the die is 8.6 mm2, which with the partition column leaves
528 um for both side columns: 440.16 and 87.84 um, a die of 8.593 mm2
with 7,154 um2 to spare. Before the channel groups, about 650 to 700 nets
crossed the west column at mid height in every plan that was placed
(runs back_top_29 to back_top_32), the global route at 440 um overflowed,
and release 1.1 took a 500.16 um column. With the groups, the width is
checked by the rule of the layout document (Tacna-CIE layout, section
3.1)::

    peak crossing nets x ratio x 1.05 <= 3.394 tracks/um x 440.16 um = 1,494

where the ratio is that of the router's tightest load to the average load.
By this rule back_top_32 (686 nets, ratio 2.31) needed 1,664 tracks and
overflowed, as its global route did. The global route must also end
without overflow with its tightest area at most 95% before detailed
routing. Should the rule or the route fail at 440.16 um, the column is
widened to the narrowest width that passes, and the area goal stays open
with that figure.

Table 8a gives the nets that cross the column in the placed top of run
back_top_49, by kind, from ``make report-crossings``. The peak is 620 nets
at y = 2,000 um, in the north part of group 1's placement, and 524 at
mid height. The shared kinds at mid height (write bus, ``drift`` and
``spacing``, landing, sample distribution, load controls, events, ports
and trunks) come to 312 nets against the estimate of about 330; the read
words and offers of the groups are counted among the gates. With the
largest ratio of the plan's global routes, 2.22 (92% tightest over
620 / 1,494 average, release 1.2 run), the rule gives
620 x 2.22 x 1.05 = 1,445 <= 1,494, and the global route ends without
overflow. By release 1.0's ratio of 2.74 the rule would
not hold (1,784 tracks); the layout document (section 3.1) states why
the width rests on the plan's own routes.

.. table:: Table 8a. West column nets by kind, run back_top_49, placed

   ==========================================  ==============  ==============
   Kind (source through buffers)               y = 2,000 um    y = 2,200 um
   ==========================================  ==============  ==============
   group registers                             182             56
   gates (read words, offers, decode, muxes)   108             156
   register write bus                          63              71
   ``drift`` and ``spacing``                   65              70
   landing word, kind, channel, shift          56              58
   sample distribution                         48              39
   other ports                                 30              18
   other top registers                         27              22
   scan enable and mode                        20              11
   sequencer and load controls                 14              16
   partition outputs                           4               4
   nav-bit load and access                     3               3
   total                                       620             524
   ==========================================  ==============  ==============

Four paths of the groups span the column:

- the read-back from ``held_address`` on the ``clk_reg`` side at the north
  end to group 0 at the south and back to the read data capture
  (``held_read_data`` in the register port's core side), about 8.8 mm
  there and back, bounded to one core period by the crossing's maximum
  delay (section 3);
- the refill offers from the groups to the nav-bit SRAM's address at the
  south end, in one ``clk_core`` cycle;
- the refill grant round trip, from a group's requests through the
  selection beside the SRAM and back to that group's request and pointer
  registers (about 7.5 mm for group 3), in one cycle;
- the landing word from the landing registers above the SRAM to group 3
  at the north, in one cycle.

The SRAM's read data are captured in the landing registers beside its
pins, so no long wire follows the macro's clock-to-output. The paths are
read in the placed timing first, and a shortfall is mended at its cause
(placement of the register port's core side, buffering or layers). None
carries an exception beyond the crossing bound of section 3.
``make report-long-paths`` reads the four in the placed timing (slow
corner, ideal clocks, placement parasitics). In run back_top_49 their
worst slacks were +0.200 ns for the read-back (against the crossing's
bound of one core period), +0.597 ns for the offers to the SRAM address,
+1.163 ns for the grant round trip of group 3 and +0.649 ns for the
landing word to group 3, so none needed a fix at 8.51 ns. Less the
0.82 ns of the shorter period, those placement figures would fail all but
the grant round trip at 7.69 ns. They rest on ideal clocks and placement
parasitics, and sign-off's routed timing supersedes them. Table 8b gives
the worst slack of each path in sign-off at the slow corner in mode
``func``, in the release run of release 1.4 and in run grade_trial_1,
which built release 1.4's RTL and flow at 7.69 ns.

.. table:: Table 8b. Long paths of the west column in sign-off (ns)

   ===============================================  =============  ==============
   Path                                             Release 1.4,   grade_trial_1,
                                                    8.51 ns        7.69 ns
   ===============================================  =============  ==============
   read-back into ``held_read_data`` (one period)   +1.764         +1.352
   refill offers to the SRAM address                +1.758         +0.726
   refill grant round trip                          +1.408         +0.676
   landing word to a group's ``current_word``       +1.452         +1.804
   ===============================================  =============  ==============

None fails at 7.69 ns, and the read-back keeps +1.352 ns under its bound
of one core period, so no path needed a fix and the crossing bound stays
at one core period. The release run reads the four again in ``make
report-long-paths`` and in sign-off's timing.

.. table:: Table 8. Side columns of the top

   ============  =========  ============================================================
   Column        Width      Holds
   ============  =========  ============================================================
   west          440.16 um  nav-bit SRAM (416.64 um, MX) at the south end; four partition
                            slices, each with its channel group; shared logic spread
                            along the column; register port at the north end; 20 um
                            keep-out at the partitions
   east          87.84 um   readout at mid height, drain credits, scan pins at the south
                            end; 10 um keep-out at the partitions' east edges
   ============  =========  ============================================================

The core follows from the columns::

    core width  = 440.16 + partition width + 87.84
    core height = 4 x partition height + 3 x 40

Both are whole sites and rounded up to whole rows, and the die adds the
same margin as the partition's. With the partition die of 1400.64 x
1077.30 um this gives a core of 1928.64 x 4430.16 um and a die of 1936.32
x 4437.72 um (8.593 mm2). The die's margins above and
below the partition column are closed to routing.

The scan pins move from the south edge of the west column, which the SRAM
fills, to the south edge of the east column, at a pitch of 3.84 um. Each
chain then enters its segment's east-column registers first, and its
routes to the west column take the channels.

Table 9 gives the pin edges.

.. table:: Table 9. Pin edges

   ===============  =======  =========================================================
   Level            Edge     Pins
   ===============  =======  =========================================================
   tacna_cie        west     clk_core (middle), rst_core_n, corr_*
   tacna_cie        east     rd_* (middle)
   tacna_cie        north    clk_reg, rst_reg_n, reg_*
   tacna_cie        south    scan_*
   cie_partition    west     clk_core (middle), rst_core_n, in_*, cfg_*, cmd_*, busy,
                             ev_*, scan_*
   cie_partition    east     drain_valid, drain_data, drain_credit
   ===============  =======  =========================================================

8. Power
========

8.1 Grid
--------

Table 10 gives the grid of each level.

.. table:: Table 10. Power grid

   ===============  =============  ==============================================  ==============
   Level            Signal layers  Grid                                            Power pins
   ===============  =============  ==============================================  ==============
   cie_partition    Metal1-Metal5  Metal1 rails, Metal5 straps (also over the      TopMetal1
                                   strips, crossing their Metal4 supply pins),
                                   TopMetal1 straps
   tacna_cie        Metal1-        Metal1 rails and TopMetal1 straps in the        TopMetal2
                    TopMetal1      columns, Metal5 straps over the nav-bit SRAM,
                                   TopMetal2 straps over the die joined to the
                                   partitions' TopMetal1 pins
   ===============  =============  ==============================================  ==============

The static drop limit of 3% a rail is shared out as 2.0% inside a partition
and 1.0% at the top, since the drops of the two levels add.

8.2 Workload and measurement
----------------------------

The power of a level is the figure of sign-off's power check at the
typical corner in mode ``func``, on the level's final netlist with its
extracted parasitics. The activity comes from the testbench's workload
case (``+test=workload``) run on that netlist with ``clk_core`` at the
grade's period, 7.69 ns in release 1.5 and 8.51 ns in release 1.4, so
gated clocks and idle cycles count as they occur. The case integrates
four full-rate epochs of the 20 channels and 51 taps and then drains the
4,096 words under a random ``rd_ready``. The partition's
figure is that of ``u_partition_0`` in the top's bench. The top's figure
holds its four partitions, each counted at the partition's own figure.

``power_mw`` is the average over the whole run, and
``workload_energy_nj`` the energy of the whole run, since no power window
is set. The drain, and with it the run, lasts as long as the case's
``rd_ready`` pattern makes it, so two figures compare only on the same
stimulus. For release 1.4 the stimulus
files of the workload case (``tests/cases/workload_1/``) are held equal
to release 1.3.1's by a committed checksum (``make check-workload``), and
each level's sign-off must report ``workload_ns`` within a goal of
108,798.1 to 108,798.11 ns, which holds release 1.3.1's 108,798.104 ns
(about 12,785 ``clk_core`` cycles), at the same period, corner and
limits. Neither the
clock gates of section 8.4 nor the refusal of parameter writes in LOAD
(section 12.5) may move a cycle of that case.

Release 1.5 holds the stimulus files equal to release 1.4's by the same
checksum. Its ``workload_ns`` changes with the period, but not in
proportion to it. The stream and the drain are counted in ``clk_core``
cycles, while the register set-up and the polls of STATUS are timed by
``clk_reg`` at 25 ns and keep about their length in ns, so at 7.69 ns
they hold more ``clk_core`` edges. The simulator ran the workload case on
the release 1.4 RTL at both periods. At 8.51 ns the case ends after
12,785 ``clk_core`` edges and 108,798.104 ns, and at 7.69 ns after 12,955
edges and 99,621.636 ns. Of the 170 more edges, 162 fall in the register
traffic before the stream and 8 in the register reads after the drain.
With the datapath idle, such an edge costs no more than an average edge
of release 1.4's run without the strips: 4.755 mW x 8.51 ns = 40 pJ in
the partition, and 35.42 mW x 8.51 ns = 301 pJ at the top with its
partitions. The 170 edges therefore add at most about 7 nJ in the
partition and 51 nJ at the top.

An RTL change that moves a readout cycle can move the closing register
reads by a ``clk_reg`` cycle, and with them the end of the run. Release
1.5 changes no RTL but REVISION, which moves no cycle of the case, so its
goal on ``workload_ns`` is set now, at 99,621.63 to 99,621.64 ns at each
level, around the 99,621.636 ns of the release 1.4 RTL at 7.69 ns. A
change that moved a cycle of the case would fail that goal and is
therefore no part of release 1.5.

8.3 Breakdown of release 1.3.1
------------------------------

Table 10a gives the power of release 1.3.1 by sign-off's groups, at the
four decimals that sign-off reports (sign-off of release 1.3.1, power
record of release 1.3.1 (runs/power_1.3.1.rst)). Leakage is part of the
other groups and is also given alone. The top's macro group holds the four
partitions at 15.2755 mW each (61.1021 mW) and the nav-bit SRAM, whose
0.0575 mW is the remainder. Sign-off's leakage, internal and switching
figures of the top cover its own cells and the nav-bit SRAM alone, so the
leakage with the partitions adds their four 0.0040 mW. The top's own share
is its figure less the four partitions, 81.8932 - 61.1021 = 20.7911 mW,
or 20.79 mW.

.. table:: Table 10a. Power of release 1.3.1 by group (mW)

   ========================  ==============  =========================  ===================
   Group                     cie_partition   tacna_cie with partitions  tacna_cie own share
   ========================  ==============  =========================  ===================
   clock                     2.4398          9.1881                     9.1881
   sequential                3.5291          10.3436                    10.3436
   combinational             0.7269          1.2019                     1.2019
   macro                     8.5798          61.1596                    0.0575
   total (``power_mw``)      15.2755         81.8932                    20.7911
   leakage, included above   0.0040          0.0240                     0.0080
   ``workload_ns``           108,798.104     108,798.104                --
   ========================  ==============  =========================  ===================

Table 10b gives the same run's instance power summed by unit, with the
flip-flops of each unit, as ``make power-breakdown-LEVEL`` reads it. The
clock tree holds the tree builder's buffers and the cells of the layout's
own clock steps: the strip clock and capture leaf buffers in the
partition (Tacna-CIE layout, section 7.3), and at the top its 978 balance
delays (2.38 mW) and 24 partition trunk buffers (0.34 mW). Cells in no
unit stand directly in the level's own module, among them the partition's
track and parameter registers, and the spare cells are the clusters of
section 12.2. The strips are part of ``u_accumulator``, and the nav-bit
SRAM part of ``u_navbits``. The units add up to the level's figure within
0.0002 mW.

.. table:: Table 10b. Power of release 1.3.1 by unit (mW)

   =================  =====  =======  ==============================  =====  =======
   cie_partition      Flops  Power    tacna_cie own share             Flops  Power
   =================  =====  =======  ==============================  =====  =======
   ``u_accumulator``  217    9.6771   clock tree                      0      9.0122
   clock tree         0      2.4092   ``u_readout``                   621    2.8062
   no unit            151    1.4358   ``u_channels_0`` to ``_3``      3,428  2.6089
   ``u_rotator``      129    0.6647   ``u_registers``                 517    2.5888
   ``u_slot``         243    0.4561   ``u_ingress``                   255    1.2168
   ``u_sincos``       48     0.2497   no unit                         0      1.1929
   spare cells        36     0.1828   spare cells                     88     0.4461
   ``u_drain``        76     0.1215   ``u_navbits``                   64     0.3585
   ``u_nco``          748    0.0784   ``u_sequencer``                 46     0.2258
                                      ``u_regport_core``              35     0.1748
                                      ``u_regport_reg``               87     0.1464
                                      reset synchronizers             4      0.0138
   total              1,648  15.2753  total                           5,145  20.7912
   =================  =====  =======  ==============================  =====  =======

Table 10c gives the cells that draw the most at each level, from the same
run. Each row counts every instance of its cell, so the buffer rows hold
repair and port buffers as well as the clock tree, and the delay cells at
the top are mostly the tree's balance delays.

.. table:: Table 10c. Power of release 1.3.1 by cell (mW)

   ====================================  =============  ===================
   Cell                                  cie_partition  tacna_cie own share
   ====================================  =============  ===================
   ``RM_IHPSG13_2P_512x32_c2_bm_bist``   8.580          --
   ``sg13g2_sdfrbpq_1``                  3.051          9.243
   ``sg13g2_buf_8``                      1.558          5.344
   ``sg13g2_buf_16``                     0.586          1.082
   ``sg13g2_buf_2``                      --             1.346
   ``sg13g2_sdfrbpq_2``                  0.295          0.655
   ``sg13g2_dlygate4sd1_1``              --             0.675
   ``sg13g2_dlygate4sd3_1``              --             0.497
   ``sg13g2_sdfrbp_1``                   0.183          0.446
   ``sg13g2_buf_4``                      0.251          0.308
   ``sg13g2_slgcp_1``                    --             0.176
   ====================================  =============  ===================

Beside the strips, the power of both levels lies mostly in the flip-flops
that are clocked in every cycle and in the clock tree that drives them. A
flip-flop counts as free-running where its clock pin toggles at its
clock's rate (power record of release 1.3.1, section 5). In the partition
694 of the 1,648 flip-flops are free-running and draw 3.440 mW, about
4.96 uW each, and the other 954, behind gates that are mostly closed,
draw 0.089 mW, about 0.09 uW each. ``u_nco`` shows the same, since its
748 flip-flops, whose loads wait for a parameter or an epoch step, and its
logic draw 0.078 mW in all. At the top 2,225
of 5,145 flip-flops are free-running and draw 10.302 mW, and the other
2,920 draw 0.042 mW. About 42% of the flip-flops at each level therefore
take over 97% of the sequential group. A gate cell draws about 1.8 uW
(17 in the partition at 0.031 mW, 100 at the top at 0.176 mW).

8.4 Measures of release 1.4
---------------------------

Release 1.4 recovers power by clock gates in the RTL and by three
measures of the flow. Each measure gets its estimated saving from the
breakdown of section 8.3 before it is built, and its measured saving from
the release run (runs/release_1.4.rst).

Clock gates are placed on register groups that load rarely but are
clocked in every cycle. Each gate is a ``cie_clock_gate`` with its test
enable on ``scan_en`` (section 3), so the gated flip-flops shift in mode
``shift``, and its enable is the group's load condition or its stage's
valid. A group of n flip-flops that loads in a share d of the workload's
cycles (its duty) draws about n x 5.0 uW when free-running and about
n x (0.1 + 4.9 d) uW behind a gate, by the figures of section 8.3, so a
gate saves about n x 4.9 x (1 - d) uW less its own 1.8 uW. The estimates
take the saving as n x 4.0 x (1 - d) uW and subtract no gate. That is
about four fifths of the figure above, and the difference exceeds the
power of the new gates (0.02 mW in the partition, 0.03 mW at the top),
so the rule leaves room for the error of the duties and of the linear
model. The duties follow from the workload case: of its 12,785 cycles,
RUN takes 4,080 (0.32), in which each partition updates one cell a cycle
and receives a sample every fourth cycle (0.08), each partition drains
1,024 words (0.08), the readout passes 4,096 (0.32, or 0.04 for each of
its eight entries), and LOAD takes 43. The duties of table 10d were
counted as the share of edges at which each gate's enable is high, in a
simulation of the release 1.4 RTL on that case of which no run record is
kept, and they agree with these counts.

Table 10d gives the groups that the RTL of release 1.4 gates, with the
unit that holds each. The load condition is changed where the gated
register loads in fewer cycles than before, so that it may hold a value
that the free-running register would have replaced, and the same where
the register already loaded only on its enable. The set must reach an
estimated saving of at least 1.2 mW in the partition and 1.8 mW in the
top's own logic. That is about 1.5 and 1.8 times what the goals of
section 8.6 need (0.78 and 0.99 mW), to leave room for the estimates'
error. The floor applies to the set as built, and neither level's set
reaches it. The partition's set gives 1.13 mW and misses the floor by
0.07 mW, because its track stages are not gated. The top's set gives
1.60 mW and misses it by 0.20 mW, because the readout buffer, the
readout's output register (``rd_data``, ``word_count``) and the load
addresses (``cfg_addr``) are not gated (see below). The sets still give
1.45 and 1.61 times what the goals need. The measured savings follow the
table.

.. table:: Table 10d. Clock-gated register groups of release 1.4

   ==============  ========================================  ==========  =====  ==================================  ======  =======  ==========
   Level           Group (unit)                              Flip-flops  Gates  Enable                              Duty    Load     Saving,
                                                                                                                                     estimated
                                                                                                                                     (mW)
   ==============  ========================================  ==========  =====  ==================================  ======  =======  ==========
   cie_partition   products and bit strip (``u_rotator``)    93          1      ``track_valid[2]``                  0.319   changed  0.253
   cie_partition   increments (``u_rotator``)                36          1      ``product_valid``, a new flip-flop  0.319   changed  0.098
   cie_partition   ``parameter_data``,                       36          1      ``cfg_valid``                       0.001   changed  0.144
                   ``parameter_address`` (no unit)
   cie_partition   ``port_sample`` (``u_slot``)              35          1      ``in_valid``                        0.080   changed  0.129
   cie_partition   ``slot_sample`` (``u_slot``)              35          1      ``take_queue`` or ``take_port``     0.080   same     0.129
   cie_partition   ``write_word``, ``write_bank``, write     46          1      ``clear_active`` or any             0.439   changed  0.103
                   increments (``u_accumulator``)                               ``middle_enable``
   cie_partition   magnitudes and signs (``u_sincos``)       24          1      ``track_valid[0]``                  0.319   changed  0.065
   cie_partition   sine and cosine (``u_sincos``)            24          1      ``track_valid[1]``                  0.319   changed  0.065
   cie_partition   ``drain_cell`` (``u_drain``)              10          1      ``start`` or ``credit``             0.080   same     0.037
   cie_partition   ``clear_word`` (``u_accumulator``)        9           1      ``clear_start`` or                  0.040   same     0.035
                                                                                ``clear_active``
   cie_partition   ``phase_index`` (``u_nco``)               10          1      ``issue_valid``                     0.319   changed  0.027
   cie_partition   ``read_word`` (``u_accumulator``)         9           1      ``request_valid``                   0.399   changed  0.022
   cie_partition   ``middle_word`` (``u_accumulator``)       9           1      any ``read_enable``                 0.399   changed  0.022
   cie_partition   total                                     376         13     --                                  --      --       1.129
   tacna_cie       distribution registers, one gate a        136         4      ``selected`` of the partition       0.080   same     0.500
                   partition (``u_ingress``)
   tacna_cie       input register (``u_ingress``)            35          1      ``corr_valid``                      0.319   same     0.095
   tacna_cie       ``cfg_data``, one gate a group            128         4      ``load_phase`` not                  0.001   changed  0.511
                   (``u_channels_0`` to ``_3``)                                 ``PHASE_DONE``
   tacna_cie       ``spacing``, ``drift``, ``epochs``,       91          4      ``common_write`` at the register's  0.0001  same     0.364
                   ``samples_per_epoch`` (``u_registers``)                      address
   tacna_cie       ``held_read_data`` (``u_regport_core``)   32          1      ``finish``                          0.011   same     0.127
   tacna_cie       total                                     422         14     --                                  --      --       1.597
   ==============  ========================================  ==========  =====  ==================================  ======  =======  ==========

Three groups that load rarely are not gated. The readout word buffer
(``buffer`` of ``u_readout``, 512 flip-flops, 1.966 mW by the rule at a
duty of 0.04 an entry) and the partition's three track stages
(``track_cell``, ``track_i``, ``track_q`` and ``track_bit``, 105
flip-flops, 0.286 mW at a duty of 0.319) are arrays. With a gate for each
entry or stage, each array was written from several clocks, and
sign-off's RTL readers took ``u_readout.buffer`` and the track arrays for
memories with one write port for each clock. They cannot map such a
memory to registers, so the rtl check stopped at both levels. Both arrays
are therefore written from one ``clk_core`` process, as in release 1.3.1:
the buffer at its write pointer when a word arrives, and the track stages
in every cycle.

The readout's output register (76 flip-flops, 0.207 mW by the rule) and
the sequencer's load addresses (16, 0.064 mW) had gates in the RTL up to
the freeze. Their gated subtrees were the latest sinks of the top's
``clk_core`` tree (3.00 to 3.24 ns at the slow corner against a median of
2.54 ns), and since the balance centres the top's window between its
extremes, they also drew the partitions later. The flat skew then reached
0.869 ns against 0.7 ns (run release_1.4_trial1). Both registers are
therefore clocked from the free-running tree, as in release 1.3.1, and
the freeze is the RTL without their gates (section 12.5).

The accumulator's held read data (``held_i``, ``held_q``, 128 flip-flops,
0.634 mW in release 1.3.1, about 0.41 mW by the rule at a duty of 0.20)
are the strips' capture flip-flops, whose clock must arrive 0.1 to 0.2 ns
after the strip's ``A_CLK`` at the slow corner and 0 to 0.2 ns at the
others (section 6.1). To hold that window, the layout moves their clock
pins onto leaf buffers behind the buffer that drives each strip's
``A_CLK`` (Tacna-CIE layout, section 7.3). A gate
would stand between that buffer and its capture flip-flops, and the
layout's move would take the flip-flops off the gate. The track stages'
``track_valid`` and ``track_done`` stay free-running, and so do the cycle
counters ``cycle_count`` and ``since_done`` and the latency stamps of
``u_registers``.

Partial sign-offs on this machine show what the two arrays cost. With
every clock gate placed at its registers, the partition gave 13.008 mW
with its track stages gated (run back_partition_25) and 13.327 mW without
(back_partition_26), 0.32 mW against the 0.29 mW of the rule. The top's
own share rose from 13.325 mW (back_top_68) to 16.542 mW (back_top_69),
3.22 mW against the rule's 1.97 mW for the readout buffer. Both pairs are
working runs with ``--only`` (Tacna-CIE runs), not the release figures.

A gated register whose load condition changed may hold a value that the
free-running one would have replaced, in a cycle in which nothing reads
it. No port changes, but such a register no longer pairs with its release
1.3.1 register in an equivalence proof, and the proof of the gates
(Tacna-CIE verification, section 8.7) lists these groups as its
exceptions.

The flow's measures are judged at the clock tree or at global route by
the flow's power report and kept only where that report shows a saving
and every limit still holds. No saving of theirs is counted toward the
goals. Table 10e gives them with the share of release 1.3.1 that each
works on, by the classes of the breakdown.

.. table:: Table 10e. Measures of the flow

   =======================  ==========================================  ====================================
   Measure                  Release 1.3.1 (mW)                          Judged
   =======================  ==========================================  ====================================
   clock tree: buffers,     partition 309 tree cells, 2.409; top        at the clock tree, against insertion
   levels and wire          2,325 tree cells, 9.012, of which 978       and skew budgets
                            balance delays 2.38 and 24 trunk
                            buffers 0.34
   cells sized down on      combinational group: partition 0.727,       at global route, against setup at
   paths whose slack        top 1.202                                   the slow corner
   exceeds a kept margin
   hold buffers             hold and delay cells outside the tree:      at the clock tree, against hold at
                            partition 354 cells, 0.040; top 210         the fast corner
                            cells, 0.004
   =======================  ==========================================  ====================================

The gates take their groups off the free-running leaves, so the tree
needs fewer leaf buffers and less wire where the groups stood. To keep
each gated clock net short, the layout moves every clock gate to the
centre of the registers that it clocks before the tree is built
(Tacna-CIE layout, section 7.2). From
release 1.2 to release 1.3 the partition rose by 0.69 mW, 0.49 mW of it
clock and 0.19 mW sequential, of which 0.18 mW is the 36 spare
flip-flops as sinks. Of the clock's rise, 0.44 mW came between
back_partition_19 and release 1.3, where the spare flip-flops became
sinks of the tree before it was built (power record of release 1.3.1,
section 6). Both stay while the spare flip-flops stay balanced sinks
(section 8.5), and only the wire to them can be shortened. The hold
cells outside the tree draw little at either level, so that measure is
kept only should the new tree need fewer of them. A cell is sized down
only on a path whose setup slack exceeds a margin that is kept as a
parameter of the flow and given in the layout document (Tacna-CIE
layout), so that release 1.3.1's setup slack (+1.131 ns in the partition,
+0.856 ns at the top and +0.711 ns flat, release run of 1.3.1) is not
spent. Hold buffers are set by the hold repair's margin, and the hold
slack of +0.061 ns in the partition and +0.066 ns at the top (release run
of 1.3.1) leaves little room.

Table 10f gives the measured change from release 1.3.1 to release 1.4
by sign-off's groups, from the release figures (run record of release
1.4, table 4). The top's columns are its own share. The measured change
holds the clock gates and every measure of the flow, and so exceeds the
estimates of table 10d (1.13 and 1.60 mW).

.. table:: Table 10f. Measured saving of release 1.4 against release 1.3.1 (mW)

   ===============  ===============  =============  =======  =============  ===========  ======
   Group            Partition 1.3.1  Partition 1.4  Saving   Top own 1.3.1  Top own 1.4  Saving
   ===============  ===============  =============  =======  =============  ===========  ======
   clock            2.4398           1.7201         0.7197   9.1881         6.7319       2.4562
   sequential       3.5291           2.3219         1.2072   10.3436        8.5262       1.8174
   combinational    0.7269           0.7126         0.0143   1.2019         1.1414       0.0605
   macro            8.5798           8.5802         -0.0004  0.0575         0.0575       0.0000
   total            15.2755          13.3348        1.9407   20.7911        16.4571      4.3340
   ===============  ===============  =============  =======  =============  ===========  ======

Unit by unit, the partition's gated units fell by about their estimates
(``u_rotator`` 0.354 mW against 0.351, ``u_slot`` 0.260 against 0.258,
``u_sincos`` 0.130 against 0.130, ``u_accumulator`` 0.186 against
0.182), and so did the top's (``u_ingress`` 0.555 mW against 0.595, the
channel groups 0.605 against 0.511, ``u_registers`` 0.444 against
0.364, ``u_regport_core`` 0.156 against 0.127). The rest of the saving
lies in the clock tree, 0.756 mW in the partition and 2.487 mW at the top
(run record of release 1.4, tables 8 and 9).

The working runs separate some of the measures, each by a partial
sign-off (Tacna-CIE runs, and the run record of the power trials of
release 1.4):

* the partition's tree rebuilt on release 1.3.1's RTL, 0.30 mW, all of
  it clock (release 1.3.1 against back_partition_20),
* the tree builder limited to a buffer list, 0.07 mW more, not kept
  (back_partition_21),
* the slew margin in the partition's repair, 0.04 mW (back_partition_22
  to back_partition_23),
* clock gates placed at their registers, 0.12 mW in the partition
  (back_partition_24 to back_partition_25) and 0.22 mW at the top
  (back_top_65 to back_top_66),
* the top's shared balance lifts, 3.46 mW on release 1.3.1's RTL
  (back_top_57 to back_top_59) and 2.75 mW on the release 1.4 RTL
  (back_top_64 to back_top_65),
* the track stages left ungated, 0.32 mW more in the partition
  (back_partition_25 to back_partition_26), and the readout buffer left
  ungated, 3.22 mW more at the top (back_top_68 to back_top_69).

The readout's output register and the load addresses, taken off their
gates, show no separate cost. back_top_70 on the freeze gave an own
share of 16.457 mW against back_top_69's 16.542 mW, 0.085 mW less
without the two gates, but the two runs were not compared cell by cell,
so the difference is not assigned to the gates.

8.5 Not measures
----------------

The strips draw 8.58 mW of the partition's 15.28 mW, four macros at
2.14 mW each. Their power follows the accesses, since every SRAM enable
is already asserted only in cycles that access the macro. The clear
after reset and the drain's writes of zero behind each read are part of
the function (Tacna-CIE interface, sections 7 and 8), so no strip access
can be removed.

The spare flip-flops stay balanced sinks of the free-running ``clk_core``
tree. A clock gate for each pair would save about 0.11 mW in a partition
by the rule of section 8.4 (36 x 4.0 uW less 18 gates at 1.8 uW), and at
most 0.15 mW of cell power by the breakdown's figures, before any change
of the tree. A spare behind a gate whose enable is tied, as every spare
input is, fails the spare report, cannot shift once an ECO splices it
into a chain, and is a late sink against the partition's hold slack of
+0.061 ns (section 12.2).

8.6 Goals of release 1.4
------------------------

Table 10g gives the goals of release 1.4, set at the 117.5 MHz grade. They
are about 5% below release 1.3.1 and hold on the workload of section 8.2 at
the same period, corner and limits. They stand as goals in each level's own
sign-off configuration (``signoff/cie_partition.toml`` and
``signoff/tacna_cie.toml``), and the locked limits stay as they are. The
top's own share is the top's ``power_mw`` less four times the partition's,
both from the same release run.

.. table:: Table 10g. Power goals of release 1.4

   =================================  ===============  ============================  ===========
   Figure                             Release 1.3.1    Release 1.4 goal              Below 1.3.1
   =================================  ===============  ============================  ===========
   ``cie_partition`` ``power_mw``     15.276 mW        at most 14.5 mW               5.1%
   ``tacna_cie`` ``power_mw``         81.893 mW        at most 77.8 mW               5.0%
   top's own share                    20.79 mW         at most 19.8 mW               4.8%
   ``workload_ns``, both levels       108,798.104 ns   equal to release 1.3.1's      --
   =================================  ===============  ============================  ===========

Four partitions at 14.5 mW and the top's own 19.8 mW give the top's
77.8 mW.

Every goal holds in the release figures (run record of release 1.4,
table 4). The partition draws 13.335 mW, 12.7% under release 1.3.1 and
1.165 mW under its goal. The top draws 69.796 mW, 14.8% under and
8.004 mW under its goal, and its own share is 16.457 mW, 20.8% under and
3.343 mW under its goal. Both levels report ``workload_ns`` as
108,798.104 ns.

8.7 Goals of release 1.5
------------------------

The goals of release 1.4 are powers at 8.51 ns. At 7.69 ns the workload
makes the same switching in fewer ns, so ``power_mw`` rises about with the
clock frequency while the energy of the run stays. Release 1.5 therefore
bounds ``workload_energy_nj``, at most 5% above the energy of release
1.4, which is the product of ``power_mw`` and ``workload_ns`` in release
1.4's release run. The goals stand in each level's own sign-off
configuration, and the locked limits stay as they are. Table 10h gives
them.

.. table:: Table 10h. Energy goals of release 1.5

   ===================================  =====================================  ============================
   Figure                               Release 1.4                            Release 1.5 goal
   ===================================  =====================================  ============================
   ``cie_partition``                    13.3348 mW x 108,798.104 ns            at most 1,523.3 nJ
   ``workload_energy_nj``               = 1,450.80 nJ
   ``tacna_cie``                        69.7961 mW x 108,798.104 ns            at most 7,973.4 nJ
   ``workload_energy_nj``               = 7,593.68 nJ
   ``workload_ns``, both levels         108,798.104 ns                         99,621.63 to 99,621.64 ns
                                                                               (section 8.2)
   stimulus of the workload case        equal to release 1.3.1's               equal to release 1.4's
   ===================================  =====================================  ============================

Each energy goal is 1.05 times release 1.4's energy, rounded to 0.1 nJ
(1.05 x 1,450.80 = 1,523.34 nJ and 1.05 x 7,593.68 = 7,973.36 nJ). The
edges that the register traffic adds at 7.69 ns (section 8.2) take at
most about 7 of the 72.5 nJ between release 1.4's energy and the
partition's goal, and 51 of the 379.7 nJ at the top.

Run grade_trial_1 measured the energy on layouts built at 7.69 ns from
release 1.4's RTL and flow, by sign-off's power check on the same
workload (99,621.636 ns at both levels). The partition used 1,450.1 nJ
(14.556 mW), within 1 nJ of release 1.4's 1,450.8 nJ, as the estimate
expects. The top's own logic used 1,870.1 nJ (18.772 mW) against the
1,790.5 nJ of release 1.4 (16.4571 mW over 108,798.104 ns), 79.6 nJ or
4.4% more. That is more than the 51 nJ that the estimate allows the
extra edges of the whole top, so they are not the only cause. The
trial's layouts differ from release 1.4's in their repair and clock
trees, and the trial did not separate the two. Four partitions and the
top's own logic come to 7,670.5 nJ, 302.9 nJ under the top's goal. These
are trial figures, and the release run gives those of release 1.5.

9. Clock distribution
=====================

The ``clk_core`` pin lies at the middle of the top's west edge, and each
partition's clock pin at the middle of its west edge. The insertion limit of
5.1 ns is shared out as table 11 gives. Top-level registers are balanced to
the partitions' latency, so that skew across every register and SRAM clock
pin, measured flat, stays within 0.7 ns.

.. table:: Table 11. Clock insertion budget

   ===================================  ========
   Segment                              Budget
   ===================================  ========
   top pin to partition clock pin       2.0 ns
   partition clock pin to sinks         2.6 ns
   reserve                              0.5 ns
   total                                5.1 ns
   ===================================  ========

The insertion budget and the skew limit are set in ns, as the requirements
give them, and are the same at both grades. The release run of each grade
measures insertion and skew by flat timing of both levels at every
corner, and the integration notes give the figures of each release
(Tacna-CIE integration notes, section 5.2).

The skew is taken over every register and SRAM clock pin of both levels,
the strips' ``A_CLK`` pins and their capture flip-flops included, so each
strip's lead (section 6.1) lies inside the skew window and uses part of
the 0.7 ns. No pin is left out for it. Run grade_trial_1 measured a flat
skew of 0.559 ns at the slow corner with the leads in place, against
0.579 ns in release 1.4 (run record of release 1.4, section 5).

Each level times its own paths against its own clock arrivals, and the
partition boundary splits the period into two halves (section 11), so
the skew between a partition's registers and the top's is seen only in
flat timing. It times every path across the boundary on both levels'
parasitics. Its worst setup slack at 7.69 ns was +0.255 ns in run
grade_trial_1, so every path across the boundary kept at least that, and
the release run reports it again.

10. Test
========

Each partition has two scan chains on ``clk_core`` (``scan_in[1:0]`` to
``scan_out[1:0]``). The top builds eight ``clk_core`` chains, each a segment
of top registers followed by one partition chain, and a ninth chain for the
``clk_reg`` domain. No chain ends on the first stage of a synchronizer. The
chains are stitched by location after the first global placement. An unused
spare flip-flop (section 12.2) is in no chain. Release 1.3.1 splices one
into a partition chain (section 12.4). Release 1.4 stitches the slot's
``overflow`` register and the top's refused-write flag as ordinary
registers, so its chain lengths differ from both earlier releases. They
are given by the release run (runs/release_1.4.rst), from each level's
scan report. Release 1.5 stitches its chains again on its own layouts,
and its release run gives their lengths.

11. Budgets
===========

Table 12 collects the budgets. The port budgets are the requirements'
figures in ns and stay so at 7.69 ns, where the block's share of each
``clk_core`` port is 0.82 ns shorter than at 8.51 ns. The partition
boundary and the ``clk_core`` scan ports take half a period instead, so
they change with the grade (4.255 ns at 8.51 ns).

.. table:: Table 12. Budgets

   ====================================  ==================================================
   Item                                  Budget
   ====================================  ==================================================
   latency, input to fourth write-back   at most 14 cycles, planned 13
   epoch at full rate                    at most 1,024 cycles between epoch completions
   partition boundary                    every port registered on the partition side, half
                                         a period (3.845 ns) each side of the pin
   port delays                           taken against the mean clock arrival at the
                                         level's registers, which the neighbours share
   correlator input                      input delay 3.4 ns
   readout                               output delay and rd_ready input delay 4.25 ns
   register port                         11.25 ns both ways
   scan ports                            half a period of the chain's clock each side of
                                         the pin: chains 0 to 7 on clk_core (3.845 ns in
                                         func), chain 8 on clk_reg (12.5 ns), 20 ns in
                                         shift
   SRAM read to capture flip-flop        0.07 to 0.17 ns left with the clocks together
                                         (table 7a); strip clock 0.1 to 0.2 ns ahead of
                                         its capture flip-flops at the slow corner, 0 to
                                         0.2 ns at the others; no buffer on ``A_DOUT``
   static IR drop                        2.0% partition, 1.0% top
   clock insertion                       2.0 ns top, 2.6 ns partition, 0.5 ns reserve
   clock skew                            0.7 ns, flat
   cells                                 about 73,000 placed in all, planned as
                                         4 x 11,700 + 27,500 = 74,300
   spare cells                           2 to 3% of each level's placed cells, every
                                         row site within 250 um of a cluster; 4 x 360 +
                                         880 = 2,320 spare cells and 48 revision ties
                                         come on top of the cells above
   ====================================  ==================================================

12. Revision and engineering changes
====================================

From release 1.3 the base layers carry what a late fix on the metal and
via masks needs: a revision word whose bits are set by metal alone, and
spare cells at both levels. A change on those masks alone is an
engineering change order (ECO) on the released layout.

12.1 Revision word
------------------

REVISION at address 0x0009 is read-only (Tacna-CIE interface, section 10).
Table 13 gives its fields. A release that is built anew on all layers sets
its major and minor number and a metal revision of 0. Each ECO shipped on
that release's database moves the metal revision on by one, whichever
class it is (section 12.3), so the field counts ECOs and not mask sets.
Release 1.3 reads 0x0001_0300, and its first metal revision, release
1.3.1, reads 0x0001_0301 (section 12.4). Release 1.4 is the next base on
all layers and reads 0x0001_0400 (section 12.5), and its first metal
revision would read 0x0001_0401. Release 1.5, the 130 MHz grade, is the
next base on all layers and reads 0x0001_0500 (section 12.6), and release
1.6, at the same grade, reads 0x0001_0600 (section 12.7). Releases
1.2 and earlier have no REVISION and read 0 at its address.

.. table:: Table 13. REVISION fields

   =======  ===================  =============================================
   Bits     Field                Set by
   =======  ===================  =============================================
   31:24    zero                 the read decode
   23:16    base release, major  tie cells, at a release on all layers
   15:8     base release, minor  tie cells, at a release on all layers
   7:0      metal revision       tie cells, one more at each ECO shipped
   =======  ===================  =============================================

The 24 programmable bits come from unit ``cie_revision`` (instance
``u_registers/u_revision``), which holds one ``sg13g2_tiehi`` and one
``sg13g2_tielo`` for each bit. The bit's net is driven by the tie of the
bit's value, and the other tie stands beside it with its output open. The
instance names do not depend on the value, so a metal-only change that
moves the metal revision from m to m + 1 cuts each bit net whose value
changes from its tie and joins it to the other tie of its pair, on Metal1
and Metal2 within a few sites. The value is also written in the RTL
package (``REVISION`` in ``cie_pkg``), from which the reference model
takes it, so an ECO changes the package and the layout together.

Synthesis keeps ``cie_revision`` as a module of its own with its ports, so
no constant crosses its edge into the read decode, and keeps the 48 ties,
the open ones too. The layout sets every tie of the unit and its 24 nets
as not to be touched before the floorplan removes dead logic and rebuilds
the tie cells, and places each pair side by side. A check after synthesis
and after routing finds the 48 ties, each bit net driven by its own tie
and read by the read decode, and the second tie of each pair within 10 um
of the first.

The RTL freeze moved with this change from commit af02784 to commit
a95e9bb, because the base layers of release 1.2 could not take a
metal-only fix and the block reported no revision. ``make equiv-frozen``
proves a copy of the shipped top netlist, with every revision bit moved
to its low tie, equivalent to the netlist of the RTL frozen at af02784,
with every register paired (Tacna-CIE verification, section 5). Release
1.4 moves the freeze again, to commit 447c9b1 (section 12.5), and release
1.6 to commit 2ee25a6 (section 12.7).

12.2 Spare cells
----------------

Spare cells stand in clusters. Every spare instance and net name begins
with ``spare_``. Table 14 gives the contents of one cluster.

.. table:: Table 14. Spare cluster

   ====================  =====  ===============================================
   Cell                  Count  Pins
   ====================  =====  ===============================================
   ``sg13g2_sdfrbp_1``   2      CLK to an ungated ``clk_core`` leaf, RESET_B
                                high, D, SCD and SCE low, Q and Q_N open
   ``sg13g2_mux2_1``     1      inputs low, output open
   ``sg13g2_nand2_1``    2      inputs low, output open
   ``sg13g2_nor2_1``     2      inputs low, output open
   ``sg13g2_xor2_1``     1      inputs low, output open
   ``sg13g2_a21oi_1``    1      inputs low, output open
   ``sg13g2_o21ai_1``    1      inputs low, output open
   ``sg13g2_inv_1``      2      input low, output open
   ``sg13g2_buf_4``      1      input low, output open
   ``sg13g2_antennanp``  2      diode pin low
   ``sg13g2_tielo``      4      each drives at most 8 of the 30 low pins
   ``sg13g2_tiehi``      1      drives the two RESET_B pins
   ====================  =====  ===============================================

Every input is held through a tie cell and never joined to a rail, so an
ECO cuts a Metal1 or Metal2 wire and no rail. The two diodes serve a net
that an ECO lengthens past the antenna rule, since a metal-only change
cannot add a diode.

The clusters stand on a grid over every row of the level: the band
between the strips' pin edges in the partition (157 rows of 1,392.96 um
from y = 241.92 um), and both side columns of the top (430.08 um wide
from y = 143.64 um, above the nav-bit SRAM, and 77.76 um wide over the
whole core height). Neither level has rows anywhere else: the strips
fill their rows' width but for a 21.98 um gap that holds no row, and the
channels between the partitions hold none. No row site lies more than
250 um, counted along x plus y, from the centre of a cluster, so that a
spare gate joins a net with a wire of at most that length. Table 15 gives the grid of each level. The
partition's clusters stand between the TopMetal1 straps, off the Metal2
tracks that the straps' via stacks crowd (section 7.1).

.. table:: Table 15. Spare grids

   ==============  ==================  ========  ==============================
   Level           Area                Clusters  Grid
   ==============  ==================  ========  ==============================
   cie_partition   band                18        3 rows x 6 columns
   tacna_cie       west column         32        2 columns x 16 rows
   tacna_cie       east column         12        1 column x 12 rows
   ==============  ==================  ========  ==============================

The partition takes six columns, since each cluster stands clear of the
straps and moves by up to 16 um, and the top's east column twelve rows,
since legalization in its 77.76 um of rows moves the centres. At 20
cells a cluster this is 360 cells in each partition (3.0% of release
1.2's 11,809 placed cells) and 880 at the top (3.0% of 29,623), so the
placed block grows by 2,320 spare cells and the 48 revision ties (table
12).

The logic cells, diodes and ties of the clusters are placed after the
first global placement and are set as not to be touched at once, so
repair, sizing and dead-logic removal leave them. The spare flip-flops
enter after placement, just before the clock tree, with CLK on the
``clk_core`` net at the port, ahead of every clock gate. The tree builder
takes them as sinks of the free-running tree, in leaves of at most 8,
and balances them with the other registers. A flip-flop that may not be
touched stops the tree builder, so they are set so once the tree is
built, before timing repair, which would remove a free flip-flop whose
output is open. A leaf behind a clock gate would clock the spare only
when that gate's registers load, and a ``clk_reg`` leaf would put a
crossing into a ``clk_core`` fix. An ECO then uses a spare flip-flop
without a new leaf buffer, which the fanout limit of 8 and hold balance
would otherwise need. A fix in the ``clk_reg`` domain moves a spare's CLK to a
``clk_reg`` leaf with room, and its record gives the hold and skew.
RESET_B is held high, so the flip-flop is never reset until an ECO joins
it to a reset net. SCE and SCD are held low, so D is the functional
input, and the flip-flop is in no scan chain. The chains are stitched
after the first global placement, before the spare flip-flops enter, so
their lengths stay those of section 10, and the placed database holds no
spare flip-flop.

An ECO that uses a spare flip-flop joins its SCE to the local scan
enable and splices it into the nearest chain of its clock on metal: one
link is cut, the previous flip-flop's Q joins the spare's SCD and the
spare's Q the next flip-flop's SCD, and the scan shift simulation is run
again with the new length. The project's checks of scan flip-flops and
clocked registers pass over a spare flip-flop only while its D, SCD and
SCE are on spare ties, so a used spare is checked like any other
register. A spare report reads each level's final DEF, counts the spare
cells by type and by cluster, checks that each spare flip-flop's CLK is
on a net of the tree, and checks the 250 um rule and the counts of table
15.

An ECO lists the spares that it uses in ``eco/NAME/spares_used.txt``, one
line for each with the level, the instance and its new function, and
``make report-spares`` passes the list to the report (``SPARES_USED``). A
listed spare must have every input off its cluster's ties, a flip-flop's
CLK still on a clock leaf, and an output that drives a net. Every spare
that is not listed is checked as before, tied and open. A tie whose loads
are all in use may stand open. The 250 um rule is then counted from each
cluster's unused cells. With a list, the report also gives the reach of
each cell type from the clusters that still hold one unused, which is
recorded for the next change and not held to the rule.

In release 1.4 the spare flip-flops stay balanced sinks of the
free-running ``clk_core`` tree, as in release 1.3, although the clock
gates of that release take many registers off the free-running leaves
(section 8.4). A clock gate for each pair of spare flip-flops would save
about 0.11 mW in a partition by the estimate of section 8.5, and it would
bring three faults. A spare
flip-flop behind a gate whose enable is tied, as every spare input is,
is on no net of the tree, so the spare report fails it. Once an ECO
splices it into a chain it cannot shift, since its gate passes no clock.
When used, it is a sink one gate later than its neighbours, against a
partition hold slack of +0.061 ns (release run of 1.3.1).

12.3 Engineering change orders
------------------------------

An ECO is made on a released layout, whose RTL and scripts stay as they
are, so that ``make`` rebuilds its database. A metal-only ECO keeps every
cell, fill cells too, in its place, and changes only wires and vias: it
joins spare cells, moves tie connections and cuts and joins nets. A fix
that needs more cells than the spares near it is an ECO on all layers of
the same database: its new cells take free row sites, and no cell of the
release moves. Each ECO lives in a folder of its own under ``eco/`` and
holds:

- a patch of the project's files for the RTL, model and test change,
  which ``make`` applies to a copy of the project;
- for each level that it changes, an edit script for that level's routed
  database, and a sign-off configuration with the same locked limits, a
  ``[frozen]`` table that names the release's final layout of the level
  (base layers held for a metal-only ECO, the placement of every cell of
  the release for one on all layers), and the ECO's own targets: the
  value REVISION reads, the bench run that shows the fix, and the spare
  cells used, cells added and nets cut, joined and rerouted.

The ECO stage reads the routed database, runs the edit script, takes the
wires off each net whose pins changed, routes those nets again and
writes the DEF, GDS and netlist. The router also moves neighbouring
wires, and clock trunks among them, so an ECO build is signed off in
full, and its record names the nets whose wires moved beyond the changed
ones.

Every ECO that is shipped moves the metal revision, bits 7:0 of
REVISION, on by one, whichever class it is and whichever level it
changes. The revision word lives at the top, so an ECO inside a
partition also edits the top's database for the revision ties, and the
top takes the partition's new abstract and timing views. The patch sets
the package's ``REVISION`` to the new value, and the registers case of
the bench reads it.

12.4 Metal revision 1
---------------------

Release 1.3.1 is the first metal revision of release 1.3 and reads
0x0001_0301 at REVISION. It changes what DROPS counts and what sets the
missed-step flag (Tacna-CIE interface, sections 4.3, 6.2 and 13), with
spare cells at both levels and no other cell. Table 16 gives the change
in function.

.. table:: Table 16. Function change of release 1.3.1

   ==============  ===============  =================================  =================================
   Level           Unit             Release 1.3                        Release 1.3.1
   ==============  ===============  =================================  =================================
   tacna_cie       ``cie_ingress``  every sample that the input stage  a refused sample is a drop event
                                    refuses is a drop event            only while the state is RUN
   cie_partition   ``cie_slot``     ``ev_missed`` follows the          flip-flop ``overflow`` holds an
                                    overflow of the pending count      overflowed count until a sample
                                    plus the port's marker             takes the count or the
                                                                       partition's ``start``, and is 0
                                                                       after reset; ``ev_missed`` is
                                                                       set when a sample takes an
                                                                       overflowed count
   tacna_cie       ``cie_pkg``      ``REVISION`` 24'h01_03_00          ``REVISION`` 24'h01_03_01
   ==============  ===============  =================================  =================================

The partitions' queue drops stay counted in every state, because a
sample accepted in RUN can reach a full queue a few edges after the state
has left RUN. The drop counter is cleared at START as before.

In release 1.3.1 ``rtl/`` held release 1.3, and the RTL freeze stayed at
commit a95e9bb. The RTL change, with the reference model and the cases
that follow from it, was a patch in the ECO's folder under ``eco/``,
which ``make`` applied to a copy of the project (section 12.3). From
release 1.4 on that change is part of ``rtl/``, the model and the cases
(section 12.5). The bench run that shows the fix
is contention, and the cases that the change needs are listed in the
Tacna-CIE verification document, section 7.1.

In release 1.3.1 LOAD still reads SPACING, DRIFT and each channel's
DOPPLER, RATE and BITPTR live, at the edges that the interface document gives (Tacna-CIE
interface, section 10), so a parameter write in LOAD can reach the
integration being loaded, as in release 1.3. Holding the write to the end
of LOAD would stretch a register transfer chained after START to about 15
``clk_reg`` cycles, where the interface gives every transfer but a NAV
access 3 or 4 (Tacna-CIE interface, section 9.2), and the bench holds
them to 8. The host writes no
parameter between the START write and ARMED. The reference model of
release 1.3.1 refused a BITPTR write in LOAD and stored the other
parameter writes. A fix in hardware is left to the next base release,
and release 1.4 makes it (section 12.5).

The partition's change uses cluster ``spare_band_c0_r01``, 30 um from
the slot's ``ev_missed`` register, and the top's change two spare gates
of cluster ``spare_west_c1_r09``, 28 um from the driver of the input
stage's drop register, and the revision ties. Table 17 gives the cells
used.

.. table:: Table 17. Spare cells and ties used in release 1.3.1

   ==============  ====================  ======================================  ==========================================
   Level           Cell                  Instance                                Use
   ==============  ====================  ======================================  ==========================================
   cie_partition   ``sg13g2_sdfrbp_1``   ``spare_band_c0_r01_sdfrbp_0``          ``overflow``
   cie_partition   ``sg13g2_inv_1``      ``spare_band_c0_r01_inv_0``             inverse of the marker sum's overflow
   cie_partition   ``sg13g2_nand2_1``    ``spare_band_c0_r01_nand2_0``           ``overflow`` or the marker sum's overflow
   cie_partition   ``sg13g2_a21oi_1``    ``spare_band_c0_r01_a21oi_0``           next state of ``overflow``
   cie_partition   ``sg13g2_nand2_1``    ``spare_band_c0_r01_nand2_1``           overflow seen as the count is cleared
   cie_partition   ``sg13g2_nor2_1``     ``spare_band_c0_r01_nor2_0``            next state of ``ev_missed``
   cie_partition   ``sg13g2_buf_4``      ``spare_band_c0_r01_buf_0``             scan enable of ``overflow`` and of one
                                                                                 register of a full scan-enable leaf
   tacna_cie       ``sg13g2_nor2_1``     ``spare_west_c1_r09_nor2_0``            acceptance or not RUN, inverted
   tacna_cie       ``sg13g2_inv_1``      ``spare_west_c1_r09_inv_0``             acceptance or not RUN
   tacna_cie       revision tie pair     ``u_registers/u_revision/g_bit[0]``     bit 0 from ``u_low`` to ``u_high``
   ==============  ====================  ======================================  ==========================================

At the top, each partition instance of table 17 stands under every one of
``u_partition_0`` to ``u_partition_3``, as in
``u_partition_2/spare_band_c0_r01_sdfrbp_0``. The nine spare cells of
table 17 are listed in ``eco/metal_1/spares_used.txt``, from which the
spare report checks them as used (section 12.2).

A spare antenna diode of the nearest cluster is joined where a
lengthened net fails the antenna rule. A small spare gate never drives a
long existing net. Where such a net must change, the gate goes at the
input of the net's existing driver. The top's drop register stands
204 um from the gate that drives its D, so the spare gates change that
gate's acceptance input and leave the long D net to its driver. Every
scan-enable leaf of the partition already holds 8 loads, the fanout
limit, so the spare buffer takes one of them and the new register.
Table 18 gives the nets cut and joined, with the names that synthesis
gave release 1.3's nets. In it ``overflow`` is
``spare_band_c0_r01_sdfrbp_0``, a gate is named without its cluster's
prefix, and ``parameter_address[0]`` is bit 0 of the partition's own
register of ``cfg_addr``.

.. table:: Table 18. Nets cut and joined

   ==============  ========================================  ==================================================
   Level           Pin                                       Joined to
   ==============  ========================================  ==================================================
   cie_partition   ``overflow`` CLK                          its free-running ``clk_core`` leaf, unchanged
   cie_partition   ``overflow`` RESET_B                      the partition's core reset (``net3021``), cut
                                                             from the spare tie
   cie_partition   ``overflow`` SCE                          ``buf_0``, whose input joins
                                                             ``scan_en_tree_0_17``
   cie_partition   ``u_slot/port_marker`` SCE                ``buf_0``, cut from ``scan_en_tree_0_17``
   cie_partition   ``overflow`` D                            ``a21oi_0``
   cie_partition   inputs of the five gates                  the marker sum's overflow that fed
                                                             ``ev_missed`` (``_01383_``), the pending
                                                             count's clear, which is ``start`` or a sample
                                                             taking the count (``_07407_``), ``start``
                                                             (``start_request``), ``overflow``'s Q_N and
                                                             each other, cut from the ties
   cie_partition   ``u_slot/ev_missed`` D                    ``nor2_0``, cut from ``_01383_``
   cie_partition   ``overflow`` SCD and                      one link of a ``clk_core`` chain, cut:
                   ``parameter_address[0]`` SCD              ``ev_missed`` Q, then ``overflow``, then
                                                             ``parameter_address[0]``
   tacna_cie       A of the drop register's driver           ``inv_0``, cut from the acceptance
                   (``_12657_``, D = !A and B_N)             (``net11792``); ``nor2_0`` takes the
                                                             acceptance and the RUN decode's inverse
                                                             (``_00514_``)
   tacna_cie       ``u_registers/revision[0]``               ``g_bit[0].u_high``, cut from
                                                             ``g_bit[0].u_low``
   ==============  ========================================  ==================================================

The spare flip-flops enter before the clock tree (section 12.2), so
``overflow`` keeps the ``clk_core`` leaf that the tree was built with.
The spliced link lies in partition chain 0, which holds
``u_slot/ev_missed``, between it and ``parameter_address[0]``. Top chain
2p + j runs through chain j of ``u_partition_p``, so partition chain 0
grows from 806 to 807 flip-flops and top chains 0, 2, 4 and 6 from 1,427
to 1,428, as the trial eco_metal_1_trial2 measured. Partition chain 1 and
top chains 1, 3, 5, 7 and 8 keep their lengths (Tacna-CIE integration
notes, table 7b).

``make report-edit-paths`` reports the worst setup and hold slack at the
register pins that the edit joined (``eco/metal_1/LEVEL.pins``), on each
level's hand-off views, in the func and shift modes at the slow and fast
corners. Table 18a gives its figures on the first ECO layout, a trial run
in the ECO build and not the release run, whose own figures replace them.
A dash marks a figure that was not taken from the trial.

.. table:: Table 18a. Slack at the joined pins, trial layout

   ==============  ==================================  ======================  ======================
   Level           Pin                                 Worst setup             Worst hold
   ==============  ==================================  ======================  ======================
   cie_partition   ``overflow`` D                      +5.314 ns, func slow    +0.191 ns, fast
   cie_partition   ``overflow`` SCD                    --                      +0.178 ns, shift fast
   cie_partition   ``u_slot/ev_missed`` D              +5.133 ns               +0.225 ns
   cie_partition   ``parameter_address[0]`` SCD        +39.0 ns, shift slow    +0.164 ns, shift fast
   tacna_cie       ``u_ingress/drop`` D                +4.531 ns, func slow    +0.314 ns, fast
   ==============  ==================================  ======================  ======================

Should the release layout miss hold on the spliced link, the cluster's
free mux, its select left on the low tie, can be put into the link as a
delay. Table 18b gives the loads of the existing nets that the edit
joined, on the same trial layout, all within the fanout limit of 8.

.. table:: Table 18b. Loads of the joined nets, trial layout

   ==============  =======================  ========================================  =====
   Level           Net                      Carries                                   Loads
   ==============  =======================  ========================================  =====
   cie_partition   ``net3021``              core reset                                7
   cie_partition   ``scan_en_tree_0_17``    scan-enable leaf                          8
   cie_partition   ``_01383_``              marker sum's overflow                     2
   cie_partition   ``_07407_``              pending count's clear                     5
   cie_partition   ``start_request``        ``start``                                 4
   tacna_cie       ``net11792``             acceptance                                7
   tacna_cie       ``_00514_``              RUN decode's inverse                      3
   ==============  =======================  ========================================  =====

On the same trial, sign-off's electrical check (fanout, slew and
capacitance) passed at both levels, 19 items of 19, and so did its antenna
check. The router cured every antenna with metal bridges and added no
diode, so no spare diode was joined.

Only metal and via layers change, and no cell is added, removed or
moved. Table 19 gives the layers at each level. The base layers (FEOL and
contacts) come from the cells alone, and three checks hold them:

- The copy step compares the final DEFs and netlists of both levels that
  ``make`` rebuilt from release 1.3 with the checksums of the release 1.3
  build in ``eco/metal_1/base.md5``, and ``make eco-copy-metal_1`` fails
  on a difference. The edit therefore starts from the layout that was
  shipped, and the net names of table 18 are those of release 1.3.
- Sign-off's frozen check (``base_layers``) holds every cell, fill cells
  included, in its release 1.3 place.
- DRC and LVS run on the change's merged GDS.

With the kit's cell and macro layouts unchanged, the same cells in the
same places give the same base masks. No XOR of the merged GDS against
release 1.3's masks is run.

.. table:: Table 19. Layers of release 1.3.1

   ==============  =============================  ============================================
   Level           May change                     Held
   ==============  =============================  ============================================
   cie_partition   Metal1 to Metal5, Via1 to      base layers, TopVia1, TopMetal1
                   Via4
   tacna_cie       Metal1 to TopMetal1, Via1 to   base layers, TopVia2, TopMetal2
                   TopVia1
   ==============  =============================  ============================================

The two levels are built and signed off as one chain, because the top's
edit, sign-off and flat checks must read the edited partition. A top ECO
that copies release 1.3's partition and its views, or a partition ECO
that writes no LEF or Liberty, would sign off views that are not the ones
shipped. The chain runs these steps:

1. The partition's edit on release 1.3's routed partition, its route and
   its final layout.
2. The partition's hand-off views, rebuilt from the edited layout: LEF,
   Liberty at the slow, typical and fast corners (each corner in a
   session of its own), netlist, GDS and SPEF.
3. The partition's sign-off.
4. The top's edit on release 1.3's routed top, on the views of step 2,
   and the GDS merge with the edited partition's GDS.
5. The top's sign-off, whose levels check reads the partition's run of
   step 3.
6. The copy's own checks (``ECO_CHECKS_metal_1``) on the change's
   databases and views, which table 19a lists.

Step 6 starts only where the final DEF of each level differs from
release 1.3's, and each check runs even where one before it failed. Table
19a gives the checks in the order of ``ECO_CHECKS_metal_1``, with their
figures on the trial eco_metal_1_trial2, the ECO chain on the release 1.3
build before the release run. The release run passed every check, on
final DEFs equal to the trial's byte for byte (run record of release
1.3.1). A dash marks a check of which the trial recorded no figure.

.. table:: Table 19a. Checks of the copy in release 1.3.1

   ===============================  =======================================  ========================================
   Check                            Holds                                    Trial eco_metal_1_trial2
   ===============================  =======================================  ========================================
   ``check-revision-final``         the final top's revision ties to the     010301
                                    package, 0x0001_0301
   ``check-revision-base-fails``    release 1.3's final top fails against    --
                                    the patched package, on its value alone
   ``report-edit-paths``,           setup and hold at the joined pins        spliced link hold +0.164 ns, shift fast
   ``test-report-edit-paths``       (table 18a); a missing pin fails
   ``check-eco-cone-metal-1``,      every point where the final netlists     partition 3 of 9,611 points, top 2 of
   ``test-eco-cone-metal-1``        differ from release 1.3's in the fixes'  26,619, all inside
                                    cones; a planted register fails
   ``check-diodes``                 every diode of the final DEF in the      partition 43, top 709 (620
                                    physical netlist                         ``partition_diode_*``, 88 spare, 1 from
                                                                             repair)
   ``report-spares``                the spares of each level, those of       reach partition 224.88 um, top
                                    ``eco/metal_1/spares_used.txt`` as used  245.68 um
   ``scan-shift``,                  shift through every chain; an unused     the lengths given above; the test's
   ``test-scan-shift``              spare spliced into chain 0 taken in      chain 0 from 807 to 808
   ``xcheck``, ``xcheck-final``     no control output unknown after reset,   --
                                    RTL, synthesized and final netlists
   ``flat-checks``                  flat timing, insertion, skew, strip      as release 1.3: setup +0.711 ns slow,
                                    offsets, channels and IR split across    hold +0.057 ns fast, insertion
                                    both levels                              2.785 ns, skew 0.568 and 0.246 ns
   ``gatesim-flat``                 the bench runs on the final netlists of  --
                                    both levels
   ``read-handoff``,                bounds derived again on the change's     views against netlists at most +0.019
   ``derive-read-bounds``           views, and those views read back within  and -0.038 ns (top), bounds +0.042 and
                                    them                                     -0.061 ns
   ``antenna-strict``               antennas of the merged hand-off GDS,     none over the limit
                                    followed across the partition pins
   ``check-withdrawn-handoff``      the withdrawn macro absent from the      --
                                    hand-off folder
   ===============================  =======================================  ========================================

Cluster ``spare_band_c0_r01`` has no unused NAND2, AOI or buffer left, so
a row site of the partition can lie up to 289.65 um from the nearest unused
cell of those types. The spare report records that figure. The 250 um rule
is counted from each cluster's unused cells and still holds.

Table 19b gives the sign-off of both levels in the same trial. Their
``equiv``, ``rtl`` and ``frozen`` checks passed.

.. table:: Table 19b. Sign-off of the trial eco_metal_1_trial2

   ==============  ============  ======  ===============================================
   Level           Verdict       Checks  Rerouted nets (``nets_rerouted``)
   ==============  ============  ======  ===============================================
   cie_partition   SIGNOFF PASS  30      19 edited (8 added, 11 rewired)
   tacna_cie       SIGNOFF PASS  31      8 edited (2 added, 6 rewired), 5 moved by the
                                         router
   ==============  ============  ======  ===============================================

Each level's sign-off configuration includes the level's own, with the
same locked limits. Its ``[frozen]`` table names release 1.3's final DEF
of that level and holds the base layers, ports, pins, outline and the
supply layers above the signal layers that table 19 gives. Its own targets bound the cells
added, removed and moved to 0 and count the rerouted nets. The function
changes at both levels, so neither table holds the logic. Each level is
synthesized again from the patched RTL, which its equivalence check
takes as the reference. The check pairs the registers itself, renamed
ones included, so no map is written. On both levels of the trial it
passed with ``spare_band_c0_r01_sdfrbp_0`` paired with ``overflow`` of
``u_slot``. It holds ``scan_en`` at 0, and at the top ``scan_mode`` at 0
as well, as the ``[[inserted]]`` entries of the levels' sign-off
configurations give. The unused spares have their inputs tied and their
outputs open, and sign-off's structure check takes them as each level's
configuration allows.

Should a fix not close in metal, it becomes an ECO on all layers of the
same database (section 12.3), and REVISION still moves to 0x0001_0301,
since the metal revision counts the ECOs of either class (section 12.1).

12.5 Release 1.4
----------------

Release 1.4 is the next base, built on all layers, and recovers power
(section 8). It is the 117.5 MHz grade, with ``clk_core`` at 8.51 ns. It
starts from release 1.3's RTL with metal revision 1 folded in, so DROPS and
the missed-step flag behave as in release 1.3.1, and the slot's ``overflow``
register is an ordinary register of the RTL, scanned and stitched as every
other. REVISION reads 0x0001_0400, from ``REVISION`` 24'h01_04_00 in
``cie_pkg`` and the tie pairs of section 12.1.

Release 1.4 fixes in hardware the parameter write in LOAD that release
1.3.1 left to a host rule (section 12.4). A write to EPOCHS, SPE,
SPACING, DRIFT or a channel's DOPPLER, RATE or BITPTR that the core side
takes while the state is LOAD is not stored. The register port completes
it in its usual transfer time, and STATUS bit 12, the refused-write flag,
is set at the edge that takes it. The flag is sticky and is cleared at
the edge that takes a START in IDLE, and by ``rst_core_n``. A START taken
outside IDLE is ignored and leaves the flag as it is. The integration
being loaded therefore takes every parameter as it stood when START was
taken, and the host checks the flag in the first STATUS word after START
that shows a state other than LOAD (Tacna-CIE interface, section 10, and
Tacna-CIE integration notes, section 2.1). The write's transfer time is
unchanged, so the bench's limit of 8 ``clk_reg`` cycles still holds.

The reference model of release 1.4 follows the same rule. It refuses a
write to any of the seven parameter registers that the core side takes
in LOAD, keeps the register's value and sets STATUS bit 12, and it
clears the flag at a START in IDLE and at the core reset. Its cases
therefore expect a refused write's old value in the readout, in the
register's read-back and in bit 12 (Tacna-CIE verification, section
8.1).

Outlines, pins, grids, budgets, the spare grid and the ECO stage stay as
in release 1.3. The ECO stage's two dry runs are written again for the
release 1.4 layouts and pass sign-off on them. The revision dry run
moves REVISION from 0x0001_0400 to 0x0001_0401, and ``make
check-revision-value`` holds the final top's ties to that value. The
spare buffer dry run changes the partition alone and leaves REVISION at
0x0001_0400, since it is never shipped and section 12.3's rule for a
shipped ECO does not apply. Both run ``make check-base-layers``, an XOR
of the base layers of each edited level's GDS against the base GDS. The
patch of metal revision 1 is now part of ``rtl/``, so its ECO leaves
``make ci`` and ``make signoff``, and release 1.3.1 is built from its
own commit, which the README gives. The release 1.4 RTL freeze is commit
447c9b1 (``FROZEN_COMMIT`` in the Makefile). It writes the readout word
buffer and the track stages from one clock, and clocks the readout's
output register and the load addresses from the free-running tree, as
release 1.3.1 does (section 8.4). Its
RTL holds REVISION at 0x0001_0400, so in release 1.4 ``make
equiv-frozen`` proved the top's netlist against it as it was (Tacna-CIE
verification, section 5).

12.6 Release 1.5
----------------

Release 1.5 is the next base on all layers and closes the function of
release 1.4 at 130 MHz, with ``clk_core`` at 7.69 ns in mode ``func``.
Shift stays at 40 ns and ``clk_reg`` at 25 ns. Outlines, pins, grids, the
spare grid, the latency and the cycle behaviour of every port stay as in
release 1.4. REVISION reads 0x0001_0500, from ``REVISION`` 24'h01_05_00
in ``cie_pkg`` and the tie pairs of section 12.1. The clocks, read
margins and budgets at 7.69 ns are those of sections 3, 6.1, 9 and 11,
and the energy goals those of section 8.7. Release 1.4 stays the
117.5 MHz grade and is rebuilt from its own commit, ``c54af4e``.

The only RTL change of release 1.5 is the value of ``REVISION``, with the
cases that the reference model writes for it. The RTL freeze of release
1.5 is commit 8ffb391, which sets REVISION 0x0001_0500. ``make equiv-frozen``
keeps release 1.4's freeze, commit 447c9b1, as its golden. It writes the
current ``REVISION`` into the package of a copy of that RTL, synthesizes
the copy and proves the top's netlist equal to it with every register
paired, so the proof shows that nothing but REVISION has changed. The
testbench and the workload run for power take ``clk_core`` at 7.69 ns.

The locked limits keep ``period_ns`` at 8.51 ns, which is the longest
period that they allow. Each level's own sign-off configuration adds a
goal of ``period_ns`` at most 7.69 ns, and both levels' constraints set
``clk_core`` to 7.69 ns in mode ``func``. Sign-off's timing takes the
period from the constraints, so it times every path at 7.69 ns, and the
crossing bounds of section 3 follow the same period. Table 20 gives what
the release run must show at each level.

.. table:: Table 20. Release run of release 1.5

   ==================================  ===============================================  ===============================
   Item                                Requirement                                      Shown by
   ==================================  ===============================================  ===============================
   period                              ``clk_core`` 7.69 ns in ``func``, 40 ns in       goals and locked limits, both
                                       ``shift``                                        levels
   setup and hold                      positive in ``func`` and ``shift`` at the slow,  sign-off timing of each level;
                                       typical and fast corners                         ``make flat-timing``
   register port crossings             within one core period, 7.69 ns                  sign-off timing of the top
   long paths of the west column       positive, the read-back within one core period   sign-off timing of the top;
                                                                                        ``make report-long-paths``
   strip read and capture paths        lead and buffers as table 12; read and capture   ``make flat-timing``; sign-off
                                       paths positive                                   timing of the partition
   insertion and skew                  table 11, skew 0.7 ns flat                       ``make flat-timing``
   port budgets                        table 12                                         sign-off timing of the top
   bench and reference model           every case with ``clk_core`` at 7.69 ns and      sign-off bench, both levels
                                       ``clk_reg`` at 25 ns
   function                            equal to the freeze 447c9b1 with REVISION        ``make equiv-frozen``
                                       0x0001_0500
   REVISION                            0x0001_0500 in the final top's ties              ``make check-revision``
   energy and run length               table 10h                                        goals, both levels
   static IR drop                      2.0% partition, 1.0% top, 3.0% together          sign-off; ``make flat-ir``
   ECO dry runs                        pass on the release 1.5 layouts, REVISION        ``make eco-dry-revision``,
                                       0x0001_0500 to 0x0001_0501                       ``make eco-dry-spare-buffer``
   read-back bounds                    derived again on the release 1.5 views, within   ``make derive-read-bounds``,
                                       +0.055 / -0.060 ns                               ``make read-handoff``
   ==================================  ===============================================  ===============================

12.7 Release 1.6
----------------

Release 1.6 is the next base on all layers, at 130 MHz with ``clk_core``
at 7.69 ns in mode ``func``. Outlines, pins, grids, the spare grid, the
clocks, budgets, read margins and energy goals stay as in release 1.5.
REVISION reads 0x0001_0600, from ``REVISION`` 24'h01_06_00 in
``cie_pkg`` and the tie pairs of section 12.1. Two units of the top
change, and table 21 gives them.

.. table:: Table 21. RTL changes of release 1.6

   ====================  ==================================================  ==================================
   Unit                  Change                                              Interface
   ====================  ==================================================  ==================================
   ``cie_regport_reg``   the held fields load on ``start`` only while the    section 3.3: the fields keep their
                         ``clk_reg`` side's synchronized reset is released;  values through ``rst_reg_n`` and
                         ``rst_core_n`` plays no part                        its two release cycles
   ``cie_sequencer``     the abort mark is set by ABORT in LOAD, ARMED,      sections 7.3 and 12: ABORT in
                         RUN, FLUSH and DRAIN only                           CLEAR or IDLE is ignored
   ====================  ==================================================  ==================================

The reset of the ``clk_reg`` side clears the request level, ``reg_ack``
and the acknowledge synchronizer, the three terms that hold ``start`` low.
Without the reset term the held fields would load at every ``clk_reg``
edge of the reset at which ``reg_req`` is 1, while the core may still
perform the access that the reset cut. The term must not include the core
reset, since a request raised while only the core is in reset is
performed with its own fields after the core leaves it. A reading of the
enables of every register without reset in the RTL found no other whose
enable its reset makes true, and of the flags no other that a command
sets in a state that ignores the command. Neither change moves a cycle of
the workload case, so its ``workload_ns`` goal stays (section 8.2).

The RTL freeze of release 1.6 is commit 2ee25a6. ``make equiv-frozen``
proves the top's netlist equal to it, with the current REVISION written
into the golden's package, every register paired. The gate proof's base
takes the freeze's change of both units, so it still compares the clock
gates alone (Tacna-CIE verification, section 5). The release run must
show the items of table 20, with the function equal to the freeze 2ee25a6
with REVISION 0x0001_0600, REVISION 0x0001_0600 in the final top's ties,
the ECO dry runs passing on the release 1.6 layouts from 0x0001_0600 to
0x0001_0601, and the read-back bounds derived again on the release 1.6
views. The core reset bench's trials of both changes run with the
bench's other runs in sign-off, outside a release (Tacna-CIE
verification, section 8.2).
