r16: revision 1.2, power recovery
=================================

Revision 1.2 lowers the power of the functional workload (specification,
Revision 1.2). This run is the working build of commit ea8f9f2, with the
exact scoreboard and counter gates in the RTL, the sized clock tree leaves
and the recovery stage after routing. ``make signoff
SIGNOFF_FLAGS=--record`` built the layout and ran the whole sign-off of
``isu`` with every project check, and ``runs/signoff.csv`` took its figures.
Two tries came first, each judged by the power check's per-instance report
(``make power-report``) against revision 1.1's release run r15.

Tries
-----

The gates alone, in a first draft that set the pending bit from the
register read stage's select register, were built with revision 1.1's
layout scripts in a tree of their own. The functional workload read
52.41 mW against 53.21. The scoreboard fell by 1.24 mW and the control unit
by 0.19 mW, as planned, but a layout that starts again from synthesis took
back part of it: hold buffers rose from 7,198 to 9,368 cells (+0.19 mW),
the detector's unit by 0.24 mW and the shared clock tree by 0.14 mW. The
draft also doubled the load of the select register (35 to 66 pins) on the
register read stage's latest path, so the scoreboard now keeps its own copy
of the grant.

The leaf sizing and the recovery stage were tried on release 1.0.1's
layout, whose flow was seen to repeat the release's layout exactly, so each
difference came from the change.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Layout
     - Power (mW)
     - Setup SS (ps)
     - Hold FF (ps)
   * - release 1.0.1
     - 53.205
     - +26.8
     - +4.7
   * - leaf buffers sized
     - 52.875
     - +81.7
     - +6.0
   * - and recovery, default activity
     - 52.798
     -
     -
   * - and recovery, random inputs
     - 52.765
     - +27.3
     - +6.6

The leaves gave 0.33 mW and the recovery only 0.11 mW. The recovery's
downsizing saved 0.17 mW, but the rerouting of about 10,000 nets added
about 0.1 mW of switching on unchanged cells. Pricing the recovery by random
inputs, like the workload's data, rerouted 7,083 nets and saved another
0.03 mW. The flow bars every cell below x1, so most functions cannot be
made smaller than x1, which limits the recovery.

A first buffer removal that also took buffers with several loads removed
1,755 and broke the layout: -663 ps of setup after routing and 236 slew
violations, because each driver took all the loads of its buffer. Only
buffers with one load are removed now. A hold repair over every end after
the recovery padded ends that met the margin narrowly and added 1,270
buffers, so the stage repairs only ends under the margin.

Result
------

::

  PASS  power        5 of 5 items passed, 578 s
  PASS  ir           2 of 2 items passed, 653 s
  PASS  mutants      2 of 2 items passed, 674 s
  PASS  clocks       42 of 42 items passed, 2630 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       5 of 5 items passed, 64 s
  figures: ... power_mw=51.619 period_ns=1.111 setup_slack_ns=0.02658 hold_slack_ns=0.006483 ...
  SIGNOFF PASS isu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The sign-off took 51 minutes. Its goals include the new ones, functional
power at most 51.8 mW and setup at least +10 ps at SS. Coverage is 100% of
lines and branches, and 29 of 30 and 20 of 20 mutants in control are
caught, with the second bench counted. The shift workload reads 10.13 mW
(power check with the shift variant on this layout), against revision
1.1's 10.3 mW. ``make gate-slack`` gives the row gate enables +124.1 ps and
the counter gate enables +136.5 ps of setup at SS in func, and more in
capture and shift.

The IR analyses at every bump placement, the clock report, the targets on
the final layout and the checks of the views were stopped after three
functional placements (drops up to 1.97%), when the release run r17 began
on the same scripts, to keep the two runs within the machine's memory. r17
runs all of them.

Figures
-------

Sign-off slack in ps, revision 1.1 (run r15) against revision 1.2.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Setup r15
     - Setup r16
     - Hold r15
     - Hold r16
   * - func SS
     - +25.1
     - +26.6
     - +17.6
     - +21.9
   * - func FF
     - +263.5
     - +249.3
     - +5.4
     - +6.6
   * - capture and shift SS
     - +81.8
     - +110.3
     - +17.6
     - +21.9
   * - capture and shift FF
     - +212.6
     - +242.8
     - +5.4
     - +6.5

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r15
     - r16
   * - functional power
     - 53.21 mW
     - 51.62 mW
   * - shift power
     - 10.30 mW
     - 10.13 mW
   * - cells (flow count, routed)
     - 63,812
     - 62,998
   * - cell area
     - 9,198.6 um2
     - 9,103.2 um2
   * - hold buffers
     - 525.0 um2, 5.71%
     - 592.6 um2, 6.51%
   * - SLVT cells
     - 1.8%
     - 1.1%
   * - functional IR drop, placement 5
     - 2.31%
     - 2.23%
   * - clock skew, register clock pin slew (sign-off)
     - 49.7 ps, 28.8 ps
     - 44.9 ps, 30.2 ps

Power by part of the functional workload, from ``make power-report``.

=============================================  ============  ===========  =========  ========  ==========
Part                                           Cells before  Cells after  mW before  mW after  Difference
=============================================  ============  ===========  =========  ========  ==========
registers                                      10,643        10,654       5.685      4.911     -0.775
clock tree                                     917           957          3.704      2.913     -0.792
of which leaf buffers                          617           621          2.161      1.488     -0.673
clock gates                                    209           195          0.195      0.142     -0.053
buffers and inverters of repair and synthesis  15,893        13,776       1.735      1.667     -0.068
of which timing repair buffers                 4,146         3,080        0.908      0.806     -0.102
of which port buffers                          1,947         1,861        0.287      0.295     +0.008
hold buffers                                   7,198         8,149        0.463      0.545     +0.082
other logic                                    28,952        29,267       1.531      1.538     +0.007
memories                                       9             9            39.896     39.904    +0.008
of which by the specification's rule                                      14.400     14.400    +0.000
total                                          63,821        63,007       53.209     51.619    -1.590
=============================================  ============  ===========  =========  ========  ==========

Power by unit.

=================  ============  ===========  =========  ========  ==========
Unit               Cells before  Cells after  mW before  mW after  Difference
=================  ============  ===========  =========  ========  ==========
u_detect           7,700         8,238        4.007      4.128     +0.121
u_window           15,875        16,280       1.980      1.872     -0.108
u_scoreboard       6,622         6,212        1.664      0.353     -1.311
u_dispatch         9,254         9,398        1.522      1.511     -0.012
u_operand          4,349         4,035        0.968      0.964     -0.004
u_ibuf             2,775         2,751        0.826      0.832     +0.005
u_control          2,323         2,291        0.563      0.320     -0.243
u_tag_table        12,752        12,004       0.557      0.431     -0.126
u_select           1,348         1,057        0.274      0.289     +0.015
u_scalar_result    625           524          0.142      0.130     -0.012
u_clock_test       74            75           0.040      0.035     -0.005
clock tree shared  115           133          0.769      0.851     +0.082
memories           9             9            39.896     39.904    +0.008
unattributed       0             0            0.000      0.000     +0.000
total              63,821        63,007       53.209     51.619    -1.590
=================  ============  ===========  =========  ========  ==========

The scoreboard gives 1.31 mW and the counters 0.24 mW. The clock tree falls
by 0.79 mW, 0.67 mW of it in the leaves. Hold buffers rose by 951 cells
(+0.08 mW) and the detector's unit by 0.12 mW, the cost of a layout that
starts again from synthesis.

``make power-report`` was seen to fail on twelve bad inputs, among them a
report line cut short, a missing column, a total that does not match
``power_mw``, an instance missing from the netlist and a cell it cannot
place. The recovery stage was seen to fail with its setup floor raised to
30 ps and its last repair left out (``margin func slow setup: FAIL, 20.6 ps
under 30 ps``). The shift power bound of the IR report was seen to fail on a
report of 10.45 mW.

Not checked in this run: gate-level simulation of the second bench (the
sign-off runs an extra bench in coverage and mutants only), and the unit
attribution of ``make power-report``, which places 4,331 cells (0.25 mW)
whose nearest registers lie in more than one unit by majority.
