==============================================================================
Top sign-off
==============================================================================

.. Sign-off of runs back_top_6 and back_top_7, and the scan enable slew

1. Runs
=======

Both runs are sign-off runs of the routed top with the routed partition's
views of back_top_5 (clock path 0.955 to 1.201 ns at the slow corner). The
first left out drc. The second ran every check, but its drc had passed only
30 rules of the kit's front-end deck after 58 minutes on the merged GDS of
9 mm2, which holds the four partitions' cells, and it was stopped there,
before levels, goals and record and before the report was written. A
partial run on back_top_8 followed.

2. Cause
========

The first run failed on four counts. The scan inputs of the partitions
differ from the RTL because the top's segments drive them, which
``[[inserted]]`` can only name as ports. One scan enable leaf drove its
flops too slowly:

::

    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_ingress/dist_q[23]$_DFFE_PP0P_/SCE
         1.142 ns (at most 1), rebuffer5960/A 1.066 ns (at most 1)

Repair leaves the nets of a port under case analysis alone but had hung an
inverter pair on one leaf, and the leaves were 2x buffers. With 4x leaves,
8x trunks and the tree's nets kept from repair, the second run still failed
on the partitions' own scan enable pins:

::

    fail slew/func/slow_1p08V_125C: 14 pins over; worst u_partition_0/scan_en 1.518 ns
         (at most 0.945), u_partition_1/scan_en 1.475 ns (at most 0.945)

Halving by count had put a partition's pin, at the west edge of the
partition column, in one leaf with flops of the east column, 1.4 mm away.
Both runs also failed levels and the partition's inside in lvs, because no
sign-off of the partition's own has judged the GDS that the top merges.

3. Fix
======

The partitions' scan inputs are held at 0 in the comparison beside
``scan_en`` and ``scan_mode``, since a partition reads them only while its
``scan_en`` is 1. Leaf groups of the scan enable tree now stay within
200 um (587 leaves in place of 560). Run back_top_8 has that tree, and its
partial sign-off (structure, equiv, placement, antenna, routing,
electrical, slack and clocks) passed every item:

::

    PASS  electrical   19 of 19 items passed, 736 s
    PASS  slack        42 of 42 items passed, 737 s
    pass setup/func/slow_1p08V_125C: 0.8088 ns (at least 0), rd_ready to u_readout/rd_data[4]$_DFFE_PP0P_/D
    pass hold/func/fast_1p32V_m40C: 0.08745 ns (at least 0), corr_q[5] to u_ingress/input_q[5]$_DFFE_PP_/D

.. table:: Table 1. Sign-off of the three runs

   ==============================  ===============  ===============  ===============
   Check or figure                 back_top_6       back_top_7       back_top_8
   ==============================  ===============  ===============  ===============
   setup slack, slow               +1.006 ns        +0.587 ns        +0.809 ns
   hold slack, fast                +0.066 ns        +0.067 ns        +0.087 ns
   clock skew, top registers       0.587 ns         -                0.311 ns
   static drop VDD / VSS           0.11 / 0.05%     0.06 / 0.05%     -
   power, workload, typical        18.5 mW          19.0 mW          -
   equiv, rtl                      config error     pass             pass, -
   electrical                      11 pins over     14 pins over     pass
   routing, antenna                pass             pass             pass
   drc                             not run          stopped          not run
   lvs                             partition        partition        not run
                                   inside           inside
   levels                          fail             not reached      not run
   bench, coverage, mutants,       pass             pass             not run
   gatesim, crossings
   verdict                         FAIL             stopped          PARTIAL
   ==============================  ===============  ===============  ===============

4. Not checked
==============

The partition's views of these runs are a copy taken while its layout was
still changing; its passing sign-off ran on a later GDS. The top has to be
run again on the partition's final views, and then levels and lvs can
pass. DRC of the top has not finished in any run, and no run has written
the top's row of ``runs/signoff.csv``.
