r20: revision 1.3, sign-off at 1.000 ns
=======================================

This run is the working build of revision 1.3 at commit 82f6698, with every
RTL change of r19, the layout settings and frozen outline of r18 and the
bank column grid. ``make route`` built the layout from synthesis in the
project's own build folder, and ``make signoff SIGNOFF_FLAGS=--record``
wrote the views, ran the whole sign-off of ``isu_1ghz`` and every project
check, and ``runs/signoff.csv`` took its figures. The commits after
82f6698 that the run did not use change the floorplan target's check, the
mutant proof list, the power report's options and documents only.

Result
------

::

  PASS  clocks       42 of 42 items passed, 4631 s
  PASS  sdc          31 of 31 items passed, 4633 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       5 of 5 items passed, 82 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS isu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check passed, both goals among them: ``power_mw`` 57.90 against at
most 59.0, and ``setup_slack_ns`` +28.6 ps against at least +10 ps. The
timing audits of capture and shift took 77 minutes, against 43 in r17.

The make target then ran the project's checks. Both IR analyses passed the
2.4% bar at all eight placements, the targets passed on the final layout,
and the measured timing models matched the written ones. Two steps
failed:

- The IR report step stopped on the shift workload's power, 10.58 mW
  against the bound of 10.3 mW (below), so the IR reports of the views were
  not written, and make skipped the view checks that wait for them.
- The clock report failed every group line with "a group has no registers".
  It compared the database's register names, whose bus brackets carry
  escapes, with the timer's, which have none, so each group mean had rested
  on the few registers without brackets (14, 5, 0 and 3 of r20's), and
  group 2 had none. With the names compared without escapes and a line that
  fails unless every timed register of the groups counts (seen to fail at
  10,579 against 10,578 before the instruction buffer's write clock, which
  the timer does not list as a register, was left out), the report passed
  on r20's layout: group means within 1.9 ps in func and 6.1 ps in capture
  at SS, against windows of 50 and 125 ps.

The view checks, run after the target, all passed: the abstract, the netlist, the six hand-off constraint files, both timing
models (largest gap 11.8 ps at SS, 7.3 ps at FF, against 28.2 and 14.0
ps) and the scan shift simulation of all 16 chains from the views.

The memory in use peaked at 34.1 GB, sampled every 10 seconds.

Slack by class
--------------

Worst setup slack at SS in func, from ``make slack-classes`` on the
sign-off's endpoint list (ps)::

  Class              r17 (1.111 ns)   r20 (1.000 ns)
  Dispatch ready          +26.6            +41.0
  Counters                +28.7           +815.2
  Memory addresses        +66.2           +161.4
  Detector                +65.4            +28.6
  Refill tag lookup       +49.2           +105.5
  Select loop             +28.9            +71.6
  Other                  +111.3            +47.5

The worst paths run from ``wb_data`` into the detector's registered borrow
and equal flags of the low stride blocks (+28.6 to +39.1 ps), the part of
the detector change that sits on the writeback input's 580 ps, then from
``vec_ready`` into the vector output register's payload flops (+41.0 ps).
The window, select and operand units keep +71.6 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1.2 (r17, 1.111 ns)
     - Revision 1.3 (r20, 1.000 ns)
   * - setup at SS, func / capture and shift
     - +26.6 / +110.3 ps
     - +28.6 / +151.9 ps
   * - setup at FF, func / capture and shift
     -
     - +188.2 / +279.2 ps
   * - hold at SS, func / capture / shift
     - +21.9 ps (worst)
     - +19.5 / +17.8 / +19.5 ps
   * - hold at FF, func / capture / shift
     - +6.5 ps (worst)
     - +6.1 / +3.9 / +3.9 ps
   * - placed cells, cell area
     - 62,998, 9,103.2 um2
     - 68,326, 9,511.6 um2
   * - SLVT
     - 1.1%
     - 9.3% (6,332 cells)
   * - hold buffers, of cell area
     - 6.51%
     - 6.52% (8,645 cells)
   * - leakage, whole design at TT
     - 1.25 mW
     - 1.31 mW
   * - functional power
     - 51.62 mW (57.4 pJ a cycle)
     - 57.90 mW (57.9 pJ a cycle)
   * - utilization, floorplan / routed
     - 56.0% / 66.5%
     - 57.2% / 69.2%

The worst hold at FF, +3.9 ps in capture and shift, is the path from the
``sp_result_reg`` input into the scalar result register, with the input's
minimum delay of 0 ps.

Power by part and by unit, ``make power-report`` against r17 (mW)::

  Part                                 r17      r20    Difference
  registers                           4.911    5.542    +0.631
  clock tree                          2.913    3.575    +0.663
  clock gates                         0.142    0.156    +0.014
  repair and synthesis buffers        1.667    1.925    +0.258
  hold buffers                        0.545    0.631    +0.086
  other logic                         1.538    1.829    +0.291
  memories                           39.904   44.245    +4.341
  total                              51.619   57.904    +6.284

  Unit                                 r17      r20    Difference
  u_detect                            4.128    4.636    +0.508
  u_window                            1.872    1.876    +0.003
  u_dispatch                          1.511    1.863    +0.353
  u_operand                           0.964    1.375    +0.411
  u_ibuf                              0.832    1.129    +0.298
  u_tag_table                         0.431    0.557    +0.126
  u_scoreboard                        0.353    0.407    +0.054
  u_control                           0.320    0.320    -0.000
  u_select                            0.289    0.338    +0.049
  u_scalar_result                     0.130    0.172    +0.042
  clock tree shared                   0.851    0.947    +0.096

At the same energy a cycle the 1 GHz clock adds 11% to every figure. The
logic grew from 11.72 to 13.66 mW, by 1.94 mW, of which about 1.3 mW is the
clock rate and about 0.65 mW the changes and the new layout: the dispatch
entries clocked on every push, the operand unit's registers loaded with the
grant, the refill copies, the SLVT cells and the larger clock tree that
serves them. The memories' rule share rose from
14.40 to 16.02 mW with the energy per access unchanged.

IR drop by rail
---------------

Static drop of each rail at the eight bump placements, in % of the supply, at the
workloads' power (r17: 51.62 and 10.13 mW on the old grid; r20: 57.90 and 10.58 mW on
the bank column grid)::

  Placement    functional VDD / VSS                shift VDD / VSS
               r17            r20                  r17            r20
  1          2.122 / 1.519  2.156 / 1.597        0.393 / 0.292  0.407 / 0.325
  2          1.361 / 2.134  1.468 / 2.136        0.281 / 0.404  0.332 / 0.402
  3          1.417 / 1.968  1.498 / 2.180        0.285 / 0.409  0.340 / 0.405
  4          1.944 / 1.483  2.164 / 1.499        0.422 / 0.289  0.413 / 0.325
  5          2.231 / 1.384  2.386 / 1.543        0.419 / 0.272  0.416 / 0.319
  6          1.544 / 2.202  1.688 / 2.331        0.297 / 0.411  0.352 / 0.420
  7          1.569 / 1.845  1.744 / 1.905        0.306 / 0.357  0.366 / 0.351
  8          1.888 / 1.408  1.988 / 1.575        0.369 / 0.276  0.355 / 0.325

The worst functional drop is 2.386% (VDD, placement 5), 0.014 points under
the bar, at the bank column grid's design point. At the same power the old
grid would have reached about 2.5% there (r18, r19). Shift drops stay
under 0.43%.

Not run or not met
------------------

The shift workload takes 10.58 mW against its bound of 10.3 mW, 0.45 mW
over revision 1.2: the operand unit's bank reads of all 16 heads, computed
in S for the hold, toggle under random scan data (+0.32 mW), and timing
repair at 1 GHz added 1,708 buffers (+0.15 mW). It stands in
``signoff/pending``, with no attempt yet. The release run, a clean clone
with an empty build folder and the release bars, has not been run on
revision 1.3. As in every release, the power and
IR figures are estimates resting on the memories' placeholder views.
