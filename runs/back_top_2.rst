==============================================================================
Top clock tree against the partitions' latency
==============================================================================

.. Runs back_top_1 to back_top_4: balancing the top's registers to the partitions

1. Cause
========

Run back_top_1 routed the top on the placed partition's abstract, whose
clock path inside the partition is zero, and the tree builder balanced the
partition pins like registers. Timed flat with the routed partition's
netlist and parasitics, the partitions' registers then arrived 1.4 ns after
the top's earliest clock pin. Run back_top_2, on the routed partition's
first views, left the top's own leaves spread over 0.78 ns after routing,
with one group of 44 registers of ``u_regport_core``, ``u_sequencer`` and
``u_registers`` 0.2 ns ahead of the rest:

::

    FAIL skew func/slow: 0.832 ns (at most 0.7) over 10245 clock pins,
         u_sequencer/cfg_data[104]$_DFF_P_/CLK to u_partition_2/u_accumulator/held_q[0][0]$_DFF_P_/CLK
    FAIL hold func/fast: -0.051 ns, TNS -0.326 ns

2. Fix
======

After the tree, the hook reads the partition's latency window from its
slow view and moves each branch of the tree until the centres of the
branches' windows meet. Run back_top_3 first lifted each top leaf more
than 0.06 ns ahead of the branch's 90th percentile as well. Its delay
cells were chosen by the delay measured at one leaf and put in without a
check, so one partition pin overshot to 2.08 ns and the skew stayed at
0.704 ns. Each cell is now measured where it goes in and taken out again
where it does not bring the branch nearer. Run back_top_4, on the
partition's second views, passed every flat check.

.. table:: Table 1. Flat figures at the slow corner, hold at the fast corner

   ==============================  ===========  ===========  ===========  ===========
   Figure                          back_top_1   back_top_2   back_top_3   back_top_4
   ==============================  ===========  ===========  ===========  ===========
   Partition views                 placed       routed, 1st  routed, 1st  routed, 2nd
   Partition clock path (ns)       0            1.53 - 1.77  1.53 - 1.77  0.73 - 1.00
   Skew, both levels (ns)          1.374        0.832        0.704        0.631
   Insertion (ns)                  2.936        3.572        4.067        2.468
   Partition pin (ns)              -            -            2.083        1.248
   Hold, fast (ns)                 -            -0.051       -0.071       +0.067
   Setup, slow (ns)                +0.761       +0.759       +0.402       +0.968
   ==============================  ===========  ===========  ===========  ===========

3. Not checked
==============

The figures of back_top_1 mix the top on the placed abstract with the
routed partition's netlist, and are estimates. Back_top_2 and back_top_3
also failed the strip offset check inside the partition (bank0_q up to
0.221 ns at slow, bank1_i -0.016 ns at fast), which the partition's later
views cleared.
