==============================================================================
Top regions and the register port
==============================================================================

.. Runs floor_top_1 to floor_top_4: region choices at the top

1. Runs
=======

The four runs placed the top's RTL, synthesized with the project's synthesis
script into the layout's own build folder before the flow's top netlist
existed (the flow's netlist that followed has the same 16,718 cells), with
the partition's abstract from floor_partition_2. The die came out at 1996.32 x 4407.48 um:
the 480 um and 120 um columns beside a column of four 1388.64 x 1069.74 um
partitions with 40 um channels. The specification's 2.13 x 4.82 mm rested on
the plan's partition of 1.53 x 1.18 mm. The runs tried regions that hold the
register port at the north end of the west column and the readout in the
east column.

2. Cause
========

Synthesis keeps the module path in register names only, so a region filled by
name holds the registers but not the gates between them (floor_top_1). A
region is also closed to every cell outside its group. Detailed placement
therefore moved port buffers and repair buffers out of the full-height
readout region into the west column:

::

    total displacement    3460583.7 u
    max displacement      1810.5 u
    output3380  sg13g2_buf_1  (1983.1, 2179.3) -> (471.8, 2109.2)

Growing each region over the gates whose loads all lie inside it
(floor_top_2) made it worse, at -21.40 ns, because the readout region still
shut out the buffers of the readout's own ports and partition links.

3. Fix
======

The readout has no region and lands in the east column through its pins and
the partitions' drain pins. Only the clk_reg side of the register port
(``u_regport_reg``, ``u_reg_reset`` and the gates that feed only them) has a
region, 300 um deep at the north end of the west column, under the register
pins. No port buffer of that interface lies far from it.

.. table:: Table 1. Top runs by region choice

   =============  ============================  ==========  ===========  =================
   Run            Regions                       WNS (ns)    TNS (ns)     Max displacement
   =============  ============================  ==========  ===========  =================
   floor_top_1    readout and register port,    -10.38      -6652.41     1810.5 um
                  registers by name
   floor_top_2    both, grown over their cones  -21.40      -14693.08    1578.2 um
   floor_top_3    none                          -4.04       -3516.61     88.5 um
   floor_top_4    register port, clk_reg side   -6.17       -4840.85     297.6 um
   =============  ============================  ==========  ===========  =================

The slack of these four runs is dominated by the register-port crossings,
which had lost their bound (floor_top_5). Between the clk_core
registers alone, floor_top_3 reached -0.12 ns and floor_top_4 -1.03 ns, both
on the sequencer's 128-bit parameter word (``u_sequencer/cfg_data``).

4. Not checked
==============

The region's cost on the clk_core paths was measured only while the
crossings were unbounded, which skews timing-driven placement towards them.
With the bound restored (floor_top_6) the clk_core paths meet with 0.23 ns;
a run without the region and with the bound has not been made.
