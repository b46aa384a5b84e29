==============================================================================
Runs grade_trial_2 to grade_trial_4
==============================================================================

.. The first whole make signoff at 7.69 ns, the outline and two layout fixes

1. grade_trial_2
================

grade_trial_2 was a whole ``make signoff`` from a clean clone with an
empty build folder, of the files of commit 9e4a39e (constraints at
7.69 ns, goals, REVISION 0x0001_0500, the frozen proof with the current
REVISION, the ECO dry run patch). The clone was made before that commit's
patch header was written again, which names the commit that it was made
on, and differed from it in that line alone. The partition passed sign-off (29 checks; setup +0.258 ns,
hold +0.095 ns, 14.556 mW). The top failed two checks, and the spare
report of the top failed::

    FAIL  electrical   17 of 19 items passed, 180 s
      fail slew/func/slow_1p08V_125C: 3 pins over; worst
      u_channels_0/g_channel[0].doppler_value[7]$_DFF_PN0_/D 1.031 ns (at most 1)
    FAIL  goals        6 of 7 items passed, 0 s
      fail die_area_um2: 8.6243e+06 (at most 8.6e+06)

    FAIL row site at (433.68, 4447.17) um is 257.83 um from the nearest
    cluster centre, limit 250 um

Every other step that had ended when the run was stopped passed: the
frozen proof and its test, the flat checks (setup +0.255 ns), the
four-state checks, the scan shift, the flat gate simulation, the
revision check and the read-back bounds, which came out at +0.032 /
-0.045 ns against the committed +0.055 / -0.060 ns.

The partition's floorplan sized the core from the synthesized area at 52%
utilization. Synthesis at 7.69 ns gives a slightly larger netlist, so the
core grew by one site column and one row (die 1401.12 x 1081.08 um against
release 1.4's 1400.64 x 1077.30 um). The top's column follows the
partition, so the top's die grew to 1936.80 x 4452.84 um, over its goal,
and its northern rows moved out of reach of a spare cluster.
grade_trial_1 had the same outlines, which its timing-only run did not
judge. The fix fixes the partition's core at release 1.4's 1392.96 x
1069.74 um (commit ce65d59), where the 7.69 ns netlist stands at 52.1%.

2. grade_trial_3
================

grade_trial_3 built both levels again on release 1.4's outline and judged
the partition with sign-off's timing group::

    FAIL  electrical   11 of 19 items passed, 29 s
      fail slew/func/slow_1p08V_125C: 4 pins over; worst
      u_nco/g_parameter[4].u_write_gate/u_cell/GATE 1.147 ns (at most 1)
      fail fanout/func/slow_1p08V_125C: 1 pins over; worst
      clkbuf_leaf_6_clk_core/X 9 (at most 8)

Setup and hold passed (+0.249 / +0.083 ns). The slew is on the enable of a
clock gate that the hook before the tree moves to its registers' centre:
its driver, an ``sg13g2_nor3_1``, stays beside its logic 390 um away, and
no repair ran after the move. The fanout is on a clock net whose leaf
input took the ``A_CLK`` buffers of two strips (``u_bank0_i`` and
``u_bank1_i``), since the tree builder had put each strip clock pin on a
leaf with other sinks. Release 1.4's tree hung them on nets with three or
four loads, so it never showed.

Two fixes followed (commit 93d7b06). ``repair_design`` runs once the clock
gates have moved, before the tree, and a strip's ``A_CLK`` buffer takes its
input from a net of the same depth with room where its leaf's input net
already has eight loads.

3. grade_trial_4
================

grade_trial_4 built both levels with both fixes and judged them with
sign-off's timing group, ``make report-spares`` and ``make flat-timing``.
All passed. Table 1 gives the figures.

.. table:: Table 1. grade_trial_4

   ===============================  =============  =============
   Figure                           cie_partition  tacna_cie
   ===============================  =============  =============
   setup, slow corner, sign-off     +0.216 ns      +0.460 ns
   hold, fast corner, sign-off      +0.088 ns      +0.069 ns
   die                              1400.64 x      1936.32 x
                                    1077.30 um     4437.72 um
   ===============================  =============  =============

Flat timing gave setup +0.214 ns and hold +0.069 ns, an insertion of
3.033 ns with 1.465 ns to a partition pin, skew 0.513 / 0.219 ns (slow /
fast), strip leads of 0.159 to 0.168 ns at slow and 0.063 to 0.069 ns at
fast, and no buffer on an ``A_DOUT`` net.

4. Not run
==========

grade_trial_3 and grade_trial_4 ran no bench, power, routing, deck or
antenna check; the release run does. In grade_trial_2 the stricter
antenna check and the diode check had not ended when its record was
written.
