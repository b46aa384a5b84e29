==============================================================================
Trial synthesis and the channel count
==============================================================================

.. First synthesis of both levels at C = 3, 4 and 5

1. Runs
=======

Both levels were synthesized at the slow corner with the project's synthesis
script, the functional constraints and the register policy that keeps every
RTL register, once for each channel count C. Only the sizing package differed
between the runs. C = 4 was the flow's own run (``make synth``) at the
time; C = 3 and 5 were copies of the RTL with ``CHANNELS`` changed, run by
hand into ``build/trial/``. With C = 5 in the RTL, ``make synth`` gives the
same counts as the trial at C = 5. Cells are all cells of the netlist, and logic cells leave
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

2. Choice on synthesized cells
==============================

The plan sizes the partition at 15,000 cells and the top at 13,000. The
partition comes nearest at C = 5 and the top at C = 3. Summed over the five
placed instances (four partitions and the top), the distance from the plan
is 30,976 cells at C = 3, 30,750 at C = 4 and 30,723 at C = 5 (all cells),
or 30,914, 30,544 and 30,383 (logic cells). The three choices lie within 2%
of each other, so the first layout kept the planned C = 4.

3. Choice on placed cells
=========================

The specification sizes the block at about 73,000 placed cells. Counted by
sign-off on the routed layouts, fill and tap cells left out, C = 4 placed
4 x 10,907 + 24,173 = 67,801 cells (back_partition_12 and back_top_10), 7%
under that size. Scaled by each level's growth from synthesis to
placement at C = 4 (1.32 for the partition and 1.45 for the top), C = 5
gave an estimate of about 4 x 11,690 + 27,540 = 74,300 cells, 2% over, so
C was set to 5. The layouts at C = 5 placed:

.. table:: Table 2. Cells at C = 4 and C = 5

   =======================  =============  =============  =================
   Figure                   C = 4          C = 5          Run at C = 5
   =======================  =============  =============  =================
   Partition, synthesized   8,242          8,831          make synth
   Partition, placed        10,907         11,809         back_partition_15
   Top, synthesized         16,718         19,047         make synth
   Top, placed              24,173         27,891         back_top_25
   Block, placed            67,801         75,127         -
   =======================  =============  =============  =================

The placed block at C = 5 is 2.9% over the specification's size.

The partition's outline is set by the netlist at 1.3:1 and 52%. At C = 5
the floorplan step gives a core of 1,392.96 x 1,069.74 um and a die of
1,400.64 x 1,077.30 um (1.5089 mm2), wider than the 1,371 um of two strips
side by side.
