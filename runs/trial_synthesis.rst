==============================================================================
Trial synthesis and the channel count
==============================================================================

.. First synthesis of both levels at C = 3, 4 and 5

1. Runs
=======

Both levels were synthesized at the slow corner with the project's synthesis
script, the functional constraints and the register policy that keeps every
RTL register, once for each channel count C. Only the sizing package differed
between the runs. C = 4 is the flow's own run (``make synth``); C = 3 and 5
are copies of the RTL with ``CHANNELS`` changed, run by hand into
``build/trial/``. Cells are all cells of the netlist, and logic cells leave
out buffers and ties.

.. table:: Table 1. Cells at the first synthesis

   ===  ==================  ==================  =================  =================
   C    Partition, all      Partition, logic    Top, all           Top, logic
   ===  ==================  ==================  =================  =================
   3    7,751               7,521               14,980             13,998
   4    8,242               7,979               16,718             15,460
   5    8,831               8,569               19,047             17,659
   ===  ==================  ==================  =================  =================

The partition's count moves by about 550 cells a channel, for the NCO state
and its multiplexers. The top moves by about 2,000 cells a step, because
every step adds four channels of parameters, bit words and bit counters. The
synthesis estimate met 8.51 ns at every C, with 0.03 to 0.19 ns to spare.

2. Choice
=========

The plan sizes the partition at 15,000 cells and the top at 13,000. The
partition comes nearest at C = 5 and the top at C = 3. Summed over the five
placed instances (four partitions and the top), the distance from the plan
is 30,976 cells at C = 3, 30,750 at C = 4 and 30,723 at C = 5 (all cells),
or 30,914, 30,544 and 30,383 (logic cells). The three choices lie within 2%
of each other, which is far less than the change that synthesis settings and
scan alone make. C therefore stays at the planned value of 4, and the design
keeps 16 channels of 64 taps.

The partition's logic is about half of the plan's estimate. Its outline is
set by the four strips rather than by the logic: at 52% utilization the
strips and the synthesized cells need 1.43 mm2 of core, whose 1.3:1 width
(1,362 um) is less than the 1,371 um of two strips side by side. The
floorplan derives the outline from the placed cell area after scan, which
adds about 12%, and widens it to the strips where needed.

3. Open
=======

The counts will change with scan insertion, the clock tree and repair. The
top's 16,718 cells exceed its plan by 29%, mostly in registers (4,389
flip-flops: per-channel parameters, bit words and the readout buffer).
