==============================================================================
Top crossings after the scan swap
==============================================================================

.. Runs floor_top_5 and floor_top_6: constraints read again after the scan swap

1. Cause
========

Up to floor_top_5, the first run on the flow's own top netlist, the top
missed timing by -4 to -6 ns on nearly 1,900 endpoints, almost all of them on
the register-port crossings. The functional constraints bound
each crossing to one core period (``set_max_delay 8.51
-ignore_clock_latency``), but the placed design's constraints held only the
bound on the reset ports. The crossings were instead timed between the
nearest edges of the two clocks, 0.02 ns apart:

::

    6825.00 6825.00   clock clk_reg (rise edge)
            6830.04   data arrival time
    6825.02 6825.02   clock clk_core (rise edge)
              -5.63   slack (VIOLATED)

The scan swap replaces every flip-flop by a new instance of its scan twin,
and the timer drops each exception that names a removed instance. The
constraints written after the floorplan therefore lacked the six crossing
exceptions that the synthesized design's constraints still had.

2. Fix
======

The swap reads the synthesized design's constraints again once the twins are
in, so the exceptions bind to the new instances by name. The partition has
no exception on instances and is unchanged.

.. table:: Table 1. Top before and after, slow corner setup and fast corner hold

   =============================  ===============  ===============
   Figure                         floor_top_5      floor_top_6
   =============================  ===============  ===============
   clk_core to clk_core (ns)      -0.54            0.23
   clk_reg to clk_core (ns)       -5.63            1.71
   clk_core to clk_reg (ns)       -1.58            6.48
   Failing endpoints              1,921            0
   Worst hold, fast (ns)          not measured     0.145
   Cells after placement          21,715           21,057
   =============================  ===============  ===============

The worst path of floor_top_6 leaves the north partition's second chain
through ``scan_out[7]``, which the functional constraints also time (0.23
ns). The worst register path captures the readout's output word:

::

    scan_out[7] (output)                                      4.00    3.77    0.23 (MET)
    u_readout/rd_data[32]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    7.91    7.13    0.79 (MET)

3. Not checked
==============

The partition enters the top as its placed abstract, with ideal clocks and
placement parasitics inside it, so the top's figures are estimates. Flat
timing across both levels has not been run.
