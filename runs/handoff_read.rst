==============================================================================
Hand-off views read back
==============================================================================

.. make read-handoff on the release 1.0 build, views written again

1. Run
======

Each level's hand-off views were read as chip integration reads them. The
LEF and the Liberty view of one corner went under a one-instance wrapper
with the hand-off constraints of one mode, and each data port's worst setup
and hold slack was compared with the level's netlist, timed in sta on its
parasitics of the same corner under the same boundary constraints. Both
levels were read at the slow, typical and fast corners in the func and
shift modes, twelve comparisons in all. The views were written from the
functional constraints, so both modes read the same view.

On the release 1.0 build, the top's slow view gave ``corr_valid`` a hold
slack of -2.115 ns against the netlist's -2.054 ns, 0.061 ns pessimistic
and beyond the former tolerance of 0.05 ns. The cause (section 2) was
mended in the view writer's settings, and the top's three Liberty views
were written again. ``make views-cie_partition``, ``make read-handoff`` and
``make test-read-handoff`` then ran on the same build. The top's boundary
constraints leave out four commands that name its own cells (two
``set_max_delay`` and two ``set_false_path`` on the register port's
crossing), and the partition's none. The port budgets are taken against the
clock at the block's pin in both sessions.

Both layouts ran again through make on the way. The partition's flow
scripts in the working tree were newer than its results, and the top's
layout stamp changed, since ``flow/tacna_cie/abstract.tcl`` became a late
file and the partition's GDS was merged again with a new date. Both gave
the same final netlist and DEF as the release build, and the top the same
database (equal SHA-256 sums), so every release figure stands. The
partition's Liberty views, LEF, netlist and constraints came out byte for
byte as before. The first ``make read-handoff``, with the top's layout,
took 7 min 22 s. The read back alone takes about 1 min 30 s, and so does
its test.

2. Cause
========

The view's hold arc at ``corr_valid`` was built with an early-delay credit
that sign-off's timer does not give. The place-and-route program that
writes the views times the inputs of a gate that carry one signal as
switching together, and shortens the early delay of such an arc.
``corr_valid`` goes through ``input3840`` (``sg13g2_buf_2``, fan-out 5) to
the enable multiplexer of each input register, an ``sg13g2_a22oi_1`` whose
``B2`` takes the enable and whose ``A1`` takes it inverted (through
``rebuffer9051``). At ``_18175_``, the multiplexer of
``u_ingress/input_channel[0]``, the credit took 0.035 ns off the falling
arc from ``B2`` (0.033 ns after the 0.95 early derate), and the faster edge
took 0.008 ns more from the two cells behind it. The program's own lines
for this arc stand in the tool notes (Tools, section 7).

The wrapper drives each input with ``sg13g2_buf_4`` into the pin's
capacitance from the view. The falling edge reaches ``corr_valid``
(0.0528 pF) after 0.056 ns with a slew of 0.087 ns, and the clock reaches
``clk_core`` (0.1151 pF) after 0.150 ns late with a slew of 0.198 ns. The
view's hold table at those slews gives 1.971 ns:

::

    1     0.0528    0.0873    0.0560    0.0560 v corr_valid (in)
    1     0.1151    0.1983    0.1496    0.1496 ^ clk_core (in)
                              0.0500    0.1996   clock uncertainty
                              1.9711    2.1706   library hold time
                                       -2.1146   slack (VIOLATED)

In the netlist, the clock reaches ``u_ingress/input_channel[0]/CLK`` 2.753
ns after the edge, 2.590 ns after the pin, and the register's library hold
time is -0.223 ns. The data reaches ``D`` 0.466 ns after the pin. Counted
from the block's pins, the netlist asks for 1.901 ns of hold and the view
for 1.971 ns. Timing the same netlist in the view writer's session at the
wrapper's slews gave 1.971 ns, so the table holds its session's figure.

Table 1 splits the difference at the slow corner. The port drive terms
are those of section 4, which every port shares in kind.

.. table:: Table 1. corr_valid hold at the slow corner, view against netlist

   =============================================  ============  ===========
   Term                                           Release view  Fixed view
   =============================================  ============  ===========
   Early-delay credit at the enable multiplexer   -0.041 ns     0
   Clock pin: clock 0.025 ns later in the view    -0.025 ns     -0.025 ns
   Data pin: data 0.007 ns later in the view      +0.007 ns     +0.007 ns
   Table and timer                                -0.002 ns     -0.002 ns
   View slack less netlist slack                  -0.061 ns     -0.020 ns
   =============================================  ============  ===========

The credit is what set ``corr_valid`` apart. It also took 0.001 to 0.009
ns from the hold arcs of 74 other inputs (correlator and register port
inputs), and the clock pin term leaves every input's hold about 0.02 ns
pessimistic at the slow corner. Before the fix the next input read 0.033
ns pessimistic (``corr_channel[1]``), and after it the worst reads 0.026
ns (``corr_channel[2]``). No setup arc changed.

3. Fix
======

Both levels' ``abstract.tcl`` now source the view writer's settings,
which ``tools/layout.mk`` names in ``VIEW_SETTINGS``, and these turn the
credit off. The partition's views do not change, since no boundary arc
of the partition takes its figure from such a gate. The top's hold arc at
``corr_valid`` falls from 1.971 to 1.930 ns at the slow corner, and the
view's hold slack there rises from -2.115 to -2.074 ns against the
netlist's -2.054 ns. The view's lines after the fix:

::

    1     0.1151    0.1983    0.1496    0.1496 ^ clk_core (in)
                              1.9303    2.1299   library hold time
                                       -2.0739   slack (VIOLATED)

``flow/tacna_cie/abstract.tcl`` is now a late file of the top
(``READ_FILES_tacna_cie``), like the partition's, so a change of it
rewrites the views without restarting the top's layout.

4. Bounds
=========

The single tolerance gave way to two bounds. A view may read at most
0.039 ns above the netlist (optimistic) and at most 0.048 ns below it
(pessimistic), in setup and in hold at every data port. Each bound is the
sum of the largest figures of three terms on its side. The terms were
measured at every port of all twelve cases, on the same netlist, parasitics
and boundary constraints as the comparison, with two sessions of the view
writer's timer between the view and sta:

- The timer term is the view writer's timer, with the wrapper's driving
  cells on the ports, less sta.
- The port drive term is the same timer with each port driven by an ideal
  ramp of the slew that the wrapper computes, and the wrapper's driver
  delays given as input delays and clock source latency, less the timer
  with the driving cells. The wrapper's driver sees each pin as one lumped
  capacitance, and the view's arcs carry the port net timed from an ideal
  ramp, while the netlist's driver sees the net's resistance and
  capacitance.
- The table term is the view in the wrapper less the ideal-ramp session,
  that is the error of the view's tables at the boundary's slews and loads.

The three terms add up to each comparison's difference. Table 2 gives the
largest of each term on either side, over both levels, all corners and
both modes, with the fixed views.

.. table:: Table 2. Terms of the bounds

   ==============  ==========  ============================  ===========  ============================
   Term            Optimistic  Where                         Pessimistic  Where
   ==============  ==========  ============================  ===========  ============================
   Timer           0.004 ns    top, slow, scan_out[4] hold   0.005 ns     top, slow, scan_out[5] setup
   Port drive      0.024 ns    top, slow, rd_data[0] hold    0.030 ns     partition, slow,
                                                                          drain_credit setup
   Table           0.011 ns    top, slow, corr_q[3] setup    0.013 ns     top, slow, scan_out[6] setup
   Bound           0.039 ns                                  0.048 ns
   ==============  ==========  ============================  ===========  ============================

The port drive term is largest at the pins with the longest port nets. The
top's ``clk_core`` pin (0.1151 pF) is reached by the wrapper's driver in
0.150 ns, and the view's arcs add 0.024 ns of port wire and 0.014 ns at the
first buffer, whose input slew rises from 0.198 to 0.244 ns. In the netlist
the driver takes 0.163 ns and the buffer sees 0.203 ns. The view's clock is
therefore 0.025 ns late (about 0.02 ns for the early clock), which leaves
inputs' hold and outputs' setup pessimistic and inputs' setup and outputs'
hold optimistic. The partition's ``drain_credit`` (0.1127 pF) is the same
case at a data pin. The pessimistic table term is largest at outputs, whose
delay tables have load points at 0.0019 and 0.039 pF around the 0.010 pF
load.

In the release view, the table term at ``corr_valid`` hold was 0.042 ns
pessimistic, the credit included, against at most 0.013 ns at any other
port. The bounds hold for this build's port nets and the view writer's
table grids. A new pin plan or view writer needs the terms measured again.

5. Results
==========

Every comparison passes. Table 3 gives the most optimistic and the most
pessimistic difference of each case (view slack less netlist slack) and
the port and check where it lies. The modes give the same differences,
since they differ only in clock periods and case values.

.. table:: Table 3. Read back with the fixed views

   =========  =====  ======  =====  ===========  ===================  ===========  ===================  ======
   Level      Mode   Corner  Ports  Optimistic   At                   Pessimistic  At                   Result
   =========  =====  ======  =====  ===========  ===================  ===========  ===================  ======
   top        func   slow    207    +0.032 ns    scan_out[2] hold     -0.042 ns    scan_out[5] setup    PASS
   top        func   typ     207    +0.024 ns    scan_out[4] hold     -0.030 ns    scan_out[5] setup    PASS
   top        func   fast    207    +0.018 ns    scan_out[2] hold     -0.022 ns    scan_out[1] setup    PASS
   top        shift  slow    207    +0.032 ns    scan_out[2] hold     -0.042 ns    scan_out[5] setup    PASS
   top        shift  typ     207    +0.024 ns    scan_out[4] hold     -0.030 ns    scan_out[7] setup    PASS
   top        shift  fast    207    +0.018 ns    scan_out[2] hold     -0.022 ns    scan_out[4] setup    PASS
   partition  func   slow    153    +0.016 ns    cfg_data[25] hold    -0.019 ns    drain_credit setup   PASS
   partition  func   typ     153    +0.013 ns    drain_credit hold    -0.016 ns    drain_credit setup   PASS
   partition  func   fast    153    +0.009 ns    drain_credit hold    -0.010 ns    drain_credit setup   PASS
   partition  shift  slow    153    +0.016 ns    cfg_data[25] hold    -0.019 ns    drain_credit setup   PASS
   partition  shift  typ     153    +0.013 ns    drain_credit hold    -0.016 ns    drain_credit setup   PASS
   partition  shift  fast    153    +0.009 ns    drain_credit hold    -0.010 ns    drain_credit setup   PASS
   =========  =====  ======  =====  ===========  ===================  ===========  ===================  ======

The lines of the slowest case:

::

    tacna_cie.func.slow setup: most optimistic +0.023 ns at corr_channel[1], most pessimistic -0.042 ns at scan_out[5]
    tacna_cie.func.slow hold: most optimistic +0.032 ns at scan_out[2], most pessimistic -0.026 ns at corr_channel[2]
    compare_slacks: PASS tacna_cie.func.slow, 207 data ports within +0.039 and -0.048 ns

Table 4 compares the top's functional reads before and after the fix. The
release views fail the new bounds at ``corr_valid`` at the slow corner
only, 0.013 ns beyond the pessimistic bound.

.. table:: Table 4. Top, func mode, release views against fixed views

   ======  ===================  ===================  ====================  ===================
   Corner  corr_valid hold,     corr_valid hold,     Most pessimistic,     Most pessimistic,
           release              fixed                release               fixed
   ======  ===================  ===================  ====================  ===================
   slow    -0.061 ns            -0.020 ns            -0.061 ns, FAIL       -0.042 ns
                                                     (corr_valid hold)     (scan_out[5] setup)
   typ     -0.041 ns            -0.015 ns            -0.041 ns             -0.030 ns
                                                     (corr_valid hold)     (scan_out[5] setup)
   fast    -0.029 ns            -0.013 ns            -0.029 ns             -0.022 ns
                                                     (corr_valid hold)     (scan_out[1] setup)
   ======  ===================  ===================  ====================  ===================

The most optimistic figures did not change (+0.032, +0.024 and +0.018 ns
at the top's scan outputs in hold). The LEF and Liberty view of each level
hold the same signal pins (211 at the top, 155 at the partition), and both
GDS files match their LEF:

::

    check_gds_lef: PASS, 157 pins, 323 rectangles
    check_gds_lef: PASS, 213 pins, 655 rectangles

The clock and reset ports are listed but not judged, as before. A clock
port carries no data budget, and the resets' release is timed inside the
block, where their exceptions name the block's registers. The resets'
setup slack from the view lies 0.30 to 0.31 ns above the netlist's at the
top's slow corner.

6. Planted faults
=================

``make test-read-handoff`` plants one fault in a copy of each case's
view, reads it in the wrapper and compares it with the case's netlist
slacks. The fault moves every value of one input's check table by 0.1 ns:
hold up in func mode, which leaves the view pessimistic, and setup down in
shift mode, which leaves it optimistic. The input is ``corr_valid`` at the
top and ``in_valid`` at the partition. Each comparison must fail at that
port and check alone, and all twelve did (Table 5).

.. table:: Table 5. Planted view faults

   =========  =====  =============================  =============================  =============================
   Level      Mode   slow                           typ                            fast
   =========  =====  =============================  =============================  =============================
   top        func   hold 0.120 ns pessimistic      hold 0.115 ns pessimistic      hold 0.113 ns pessimistic
   top        shift  setup 0.116 ns optimistic      setup 0.113 ns optimistic      setup 0.111 ns optimistic
   partition  func   hold 0.104 ns pessimistic      hold 0.103 ns pessimistic      hold 0.102 ns pessimistic
   partition  shift  setup 0.103 ns optimistic      setup 0.102 ns optimistic      setup 0.101 ns optimistic
   =========  =====  =============================  =============================  =============================

The comparison's own test caught seven faults in written slack files: a
setup slack 0.005 ns beyond the optimistic bound, a hold slack 0.005 ns
beyond the pessimistic bound, a missing port, a data port without a timed
path, a short line, a slack that is no number and an empty file. A slack
0.005 ns inside either bound passed. The GDS check caught its three LEF
faults.

7. Bounds on the release 1.2 and 1.3 views
==========================================

``make derive-read-bounds`` derives the bounds of section 4 again from
sessions that make runs. For every case it reads the comparison's two
slack files and runs three sessions more: the wrapper, which writes each
driven input's driver delays and slews at the view's pin, and two of the
view writer's timer on the comparison's netlist and parasitics, first
with the wrapper's driving cells and then with ideal ramps of those slews
and the driver delays in the input delays and the clock's source latency.
The terms of every data port and check must add up to the comparison's
difference within 0.001 ns, or the target fails. It also fails on a
missing session, a line that cannot be read and a port without terms.
The result goes to ``build/handoff/read/read_bounds.txt``. It does not
change the comparison's bounds.

The target ran from commit ``eea5663`` on a copy of the build of the
release 1.2 run repeated on the release commit (Release 1.2 run, section
1). The checkout's flow files were newer than that build's results, so
make laid out the top again on the way, and ``make test-read-handoff``,
which asks for the partition's views, the partition and then the top
once more. Every pass gave the same final DEF and database as the release
build, and the Liberty views came out equal to the release's hand-off
views (equal SHA-256 sums). The run that included a top layout took 9 min
31 s. With both layouts current the target takes 2 min 2 s, most of it
in the comparison's own sessions, and repeated runs gave the same result.
All twelve comparisons of ``make read-handoff`` passed in this build,
with the release figures of +0.020 and -0.032 ns at the top.

Two details of the sessions decide their figures. The timer adds a
clock's source latency to every input and output delay of that clock, so
the ideal-ramp session marks both kinds of delay as already including it.
Without the mark, the partition's inputs lost about 0.035 ns of setup
slack to the clock's driver delay of 0.040 ns, which the driving cells do
not add to them. The timer sessions also read the netlist that the
comparison reads, not the final database. The hand-off netlist leaves out
the 616 antenna diodes beside the top's partition pins and the
partition's 10 antenna cells, which the database and the view hold. sta
reports each of them as it reads the parasitics:

::

    Warning 1648: build/handoff/tacna_cie/tacna_cie_slow.spef line 196016, instance partition_diode_468:A not found.

A first run that read the database put the diodes into the timer term.
At ``scan_out[2]`` of the top, where ``u_partition_1/scan_out[0]`` drives
a diode and a buffer, the view writer's timer then saw 8.7 fF on that pin
against sta's 7.1 fF, and the timer term read 0.012 ns optimistic and
0.014 ns pessimistic, for bounds of +0.045 and -0.053 ns. On the
netlist, as section 4 has it, their load falls into the table term.

Table 6 sets the terms derived on the release 1.2 views against those of
section 4. Every figure lies at the slow corner, and the func and shift
modes give the same terms.

.. table:: Table 6. Terms of the bounds, release 1.1 and release 1.2 views

   ==========  ===========  ================================  ============  ================================
   Term        Optimistic,  Release 1.2: optimistic,          Pessimistic,  Release 1.2: pessimistic,
               release 1.1  where                             release 1.1   where
   ==========  ===========  ================================  ============  ================================
   Timer       0.004 ns     0.004 ns, top,                    0.005 ns      0.005 ns, top,
                            ``scan_out[2]`` hold                            ``scan_out[2]`` setup
   Port drive  0.024 ns     0.017 ns, partition,              0.030 ns      0.033 ns, top,
                            ``cfg_data[25]`` hold                           ``scan_in[7]`` setup
   Table       0.011 ns     0.016 ns, top,                    0.013 ns      0.012 ns, top,
                            ``scan_in[3]`` setup                            ``scan_out[0]`` setup
   Bound       0.039 ns     0.037 ns                          0.048 ns      0.050 ns
   ==========  ===========  ================================  ============  ================================

The lines of the result:

::

    timer          0.004 ns  tacna_cie func slow scan_out[2] hold            0.005 ns  tacna_cie func slow scan_out[2] setup
    port drive     0.017 ns  cie_partition func slow cfg_data[25] hold       0.033 ns  tacna_cie func slow scan_in[7] setup
    table          0.016 ns  tacna_cie func slow scan_in[3] setup            0.012 ns  tacna_cie func slow scan_out[0] setup
    bound          0.037 ns                                                  0.050 ns
    comparison     0.020 ns  tacna_cie func slow scan_out[5] hold            0.032 ns  tacna_cie func slow scan_out[2] setup
    read_bounds: PASS, 4272 port checks add up within 0.001 ns, bounds +0.037 and -0.050 ns

The partition's views are those of release 1.1, and its terms repeat the
measurement of section 4 (port drive 0.030 ns pessimistic at
``drain_credit`` setup). The top's pessimistic port drive term grew at the
moved scan inputs. ``scan_in[7]`` (0.1126 pF in the view) is reached by
the wrapper's driver in 0.147 ns with a slew of 0.194 ns. From that ramp
the data reaches its first buffer 0.017 ns later than from the driving
cell in the netlist, with a slew of 0.241 ns against 0.201 ns. The top's
largest optimistic port drive term fell from 0.024 to 0.014 ns
(``scan_out[6]`` hold), so the partition's 0.017 ns now sets it.

The derived pessimistic bound is 0.002 ns above the comparison's 0.048
ns, and the optimistic bound 0.002 ns below its 0.039 ns. The largest
differences that the comparison finds, +0.020 and -0.032 ns, lie inside
both. Each bound adds the largest terms at three different ports, a sum
that no single port reaches.

On the release 1.3 views (release run of 0c03ffb) the same target gives
a timer term of 0.003 / 0.004 ns, a port drive term of 0.020 / 0.044 ns
(``rd_data[0]`` hold and ``scan_in[7]`` setup, slow corner) and a table
term of 0.019 / 0.014 ns, so bounds of +0.042 and -0.062 ns. The
comparison's bounds were set to those figures, and the derivation now
fails where a derived bound exceeds the comparison's. The largest
differences of the release 1.3 comparison are +0.025 ns (``scan_out[3]``
hold) and -0.038 ns (``scan_out[7]`` setup, shift mode), inside the old
bounds and the new.

``make test-derive-read-bounds`` copies the files of the partition's func
mode at the slow corner and plants twelve faults in the copies, the
last comparison bounds tighter than the derived ones. The
untouched copies pass, and each fault fails with its own line: a data
port without terms, terms 0.002 ns off the difference, a short line, a
term that is no number, a missing terms file, a missing netlist slack
file, a session without a port, a session with an untimed check, a
missing session, and a driver file without the clock port or with a short
line.

::

    test_read_bounds: not_adding fails, as it should: read_bounds: FAIL cie_partition.func.slow: busy hold terms add up to +0.006 ns, the comparison differs by +0.004 ns
    test_read_bounds: PASS, 11 faults caught

``scan_en`` and ``scan_mode`` are held by case analysis in every case. sta
and the wrapper read their slack as 0 and the view writer's timer leaves
them untimed, so they have no terms, and the result lists them.

8. Not checked
==============

The sessions that measured the terms of section 4 were run by hand on the
release 1.1 build. ``make derive-read-bounds`` now runs them (section 7)
and must run again when the port nets, the view writer or its tables
change. It is not a step of ``make signoff``. Sign-off and the flat
checks were not run again, because the partition's views, which the top's
sign-off reads, and both levels' databases are unchanged. The top's own
Liberty views changed, and only this read back reads them here.

The derivation has not run on release 1.3's views. The hand-off netlist
still leaves out the antenna diodes (section 7), so the comparison's
reference, and a chip timed from that netlist and its parasitics, miss
their load on the nets at the top's partition pins.
