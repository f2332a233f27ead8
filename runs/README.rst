Runs
====

One row for each run that decided something. Slack is setup at SS in
functional mode, in ps, from the flow's own timer at the stage reached.
Hold, overflow and DRC are empty until the stage that measures them exists.
Area is the placed standard-cell area without macros.

The RTL was frozen at commit 215c6a4, after run r04 called for no RTL
change, revision 1.2 changes it again for power (r16), and revision 1.3
for a core clock of 1.000 ns (r19), to repair the commit and register
read paths (r21), to steer again after such a write (r23) and to wait for the credit of the port
that such a turn gives (r24). The outline at freeze is a die of
171.72 by 114.48 um, and every revision keeps it. From r04 on, slack and
hold are the sign-off's own figures, except where a row names the flow's
timer. The sign-off's figures of
the last recorded run stand in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 332eb3b
     - synthesis at depths 1, 2 and 3
     - +6, +14, +8 (estimate)
     - 0
     -
     -
     -
     - 6,244, 7,177, 8,126
     - `r01_depth`_
   * - r02
     - 332eb3b
     - detailed placement, ideal clocks
     - +103.8
     - 0
     -
     -
     -
     - 8,454
     - `r02_first_placement`_
   * - r03
     - 52d9608
     - mutants and coverage
     -
     -
     -
     -
     -
     -
     - `r03_mutants`_
   * - r04
     - 01a9b26
     - whole sign-off of the routed design
     - -1047 (scan input paths), +118 otherwise
     - 15.56 ns over 15 paths
     - -31.8
     - not recorded
     - 0 (router check and kit deck)
     -
     - `r04_first_signoff`_
   * - r05
     - da5e0f1
     - whole sign-off of the routed design, PASS
     - +78.7
     - 0
     - +2.6
     - 0 after detailed routing (6 congested tiles, at most 1 over, at global route)
     - 0 (router check and kit deck)
     - 9,145 (routed)
     - `r05_second_signoff`_
   * - r06
     - 38eba68
     - whole sign-off with ``scan_en`` timed in capture, FAIL on faults (one
       open item), hand-off views checked
     - +27.2
     - 0
     - +1.8
     - 0 after detailed routing (4 congested tiles, at most 1 over, at global route)
     - 0 (router check and kit deck)
     - 9,115 (routed)
     - `r06_scan_enable`_
   * - r07
     - b12a992
     - ``make signoff`` from a clean checkout, release 1.0: OPEN (the timing
       model check and its fault), the layout equal to r06's
     - +27.2
     - 0
     - +1.8
     - as r06
     - 0 (router check and kit deck)
     - 9,115 (routed)
     - `r07_release_build`_
   * - r08
     - 7af213a
     - whole sign-off with 6 ps of hold margin in the flow's repairs,
       recorded: OPEN (the timing model check and its fault)
     - +26.8
     - 0
     - +4.7
     - 0 after detailed routing (6 congested tiles, at most 1 over, at global route)
     - 0 (router check and kit deck)
     - 9,196 (routed)
     - `r08_hold_margin`_
   * - r09
     - 7af213a
     - probe of the timing model writer on r08's layout: no setting explains
       the hold arcs at three AHB inputs
     -
     -
     -
     -
     -
     -
     - `r09_model_probe`_
   * - r10
     - 3b82c3c
     - release run: whole sign-off of a clean rebuild with the release bars,
       both IR analyses, views and their checks: FAIL (the timing model check and its fault)
     - +26.8
     - 0
     - +4.7
     - 0 after detailed routing (6 congested tiles, at most 1 over, at global route)
     - 0 (router check and kit deck)
     - 9,196 (routed)
     - `r10_release`_
   * - r11
     - b095c95
     - probe of the model writer on r10's layout: the hold arcs at three AHB
       inputs follow the error response register's path
     -
     -
     -
     -
     -
     -
     - `r11_model_writer`_
   * - r12
     - 550f351
     - views of r10's layout with measured timing models and a closed
       abstract: the model check passes at both corners
     -
     -
     -
     -
     -
     -
     - `r12_measured_models`_
   * - r13
     - e30eec7
     - release run of release 1.0.1: whole sign-off of a clean rebuild with
       the release bars, both IR analyses, views and their checks: PASS
     - +26.8
     - 0
     - +4.7
     - 0 after detailed routing (6 congested tiles, at most 1 over, at global route)
     - 0 (router check and kit deck)
     - 9,196 (routed)
     - `r13_release`_
   * - r14
     - bc6dfd5
     - revision 1.1: ECO on r13's layout, whole sign-off of ``isu_freeze``
       with every project check: PASS; 39 cells added, 7 removed, 113 nets
       rerouted
     - +25.1
     - 0
     - +5.4
     -
     - 0 (router check and kit deck)
     - 9,199 (routed)
     - `r14_freeze_eco`_
   * - r15
     - 5fbd9eb
     - release run of revision 1.1: clean rebuild of the release layout and
       the ECO, whole sign-off of ``isu_freeze`` with the release bars, both
       IR analyses, views and their checks: PASS
     - +25.1
     - 0
     - +5.4
     -
     - 0 (router check and kit deck)
     - 9,199 (routed)
     - `r15_freeze_release`_
   * - r16
     - ea8f9f2
     - revision 1.2: exact scoreboard and counter gates, sized clock tree
       leaves, recovery after routing; whole sign-off of ``isu``: PASS,
       51.62 mW against 53.21
     - +26.6
     - 0
     - +6.5
     -
     - 0 (router check and kit deck)
     - 9,103 (routed)
     - `r16_power_recovery`_
   * - r17
     - 1c2dce3
     - release run of revision 1.2: clean build, whole sign-off of ``isu``
       with the release bars, both IR analyses, views and their checks:
       PASS; peak memory 31.9 GB
     - +26.6
     - 0
     - +6.5
     -
     - 0 (router check and kit deck)
     - 9,103 (routed)
     - `r17_release`_
   * - r18
     - a60ef00
     - revision 1.2's RTL at 1.000 ns through fill, layout settings for
       the new period; IR of r17's layout at the 1 GHz power and a routed
       trial of the bank column grid
     - +28.0 (flow's timer)
     - 0
     - +6.2
     - 2 gcell edges, free tracks left
     - 382 (router, the outline sized from the netlist)
     - 9,198 (routed)
     - `r18_trial_1ghz`_
   * - r19
     - 1f6657e to e12202d
     - revision 1.3's RTL changes in three layouts, each timed by the
       sign-off's slack check
     - +45.6, +30.6, +23.9
     - 0
     - +4.9, +5.1, +4.6
     -
     - 0 (router check)
     -
     - `r19_rtl_trials`_
   * - r20
     - 82f6698
     - revision 1.3: whole sign-off of ``isu_1ghz`` with ``--record``: PASS,
       57.90 mW; the shift power bound missed (10.58 mW), the clock report
       fixed and rerun
     - +28.6
     - 0
     - +3.9
     -
     - 0 (router check and kit deck)
     - 9,512 (routed)
     - `r20_signoff_1ghz`_
   * - r21
     - 11b27a8
     - revision 1.3 with the commit and register read repair: new layout and
       whole sign-off of ``isu_1ghz`` with ``--record``: PASS, 57.53 mW; the
       shift power bound missed (10.51 mW)
     - +44.0
     - 0
     - +5.8
     -
     - 0 (router check and kit deck)
     - 9,514 (routed)
     - `r21_commit_repair`_
   * - r22
     - 473dbed
     - revision 1.3 with the second steering: new layout, sign-off with
       ``--record`` stopped after 23 checks passed, superseded by r23
     - +28.3
     - 0
     -
     -
     - 0 (router check)
     - 9,653 (routed)
     - `r22_steering_first`_
   * - r23
     - 06401ee
     - revision 1.3 with the second steering and the old destination
       followed: new layout and whole sign-off of ``isu_1ghz`` with
       ``--record``: PASS, 57.88 mW; the shift power bound missed (10.49 mW)
     - +19.8
     - 0
     - +4.0
     -
     - 0 (router check and kit deck)
     - 9,575 (routed)
     - `r23_steering`_
   * - r24
     - edf5015
     - revision 1.3 with the credit wait of a turned instruction: new
       layout and whole sign-off of ``isu_1ghz`` with ``--record``: PASS,
       57.22 mW; the shift power bound missed (10.38 mW)
     - +27.1
     - 0
     - +4.9
     -
     - 0 (router check and kit deck)
     - 9,391 (routed)
     - `r24_credit_wait`_

.. _r01_depth: r01_depth.rst
.. _r02_first_placement: r02_first_placement.rst
.. _r03_mutants: r03_mutants.rst
.. _r04_first_signoff: r04_first_signoff.rst
.. _r05_second_signoff: r05_second_signoff.rst
.. _r06_scan_enable: r06_scan_enable.rst
.. _r07_release_build: r07_release_build.rst
.. _r08_hold_margin: r08_hold_margin.rst
.. _r09_model_probe: r09_model_probe.rst
.. _r10_release: r10_release.rst
.. _r11_model_writer: r11_model_writer.rst
.. _r12_measured_models: r12_measured_models.rst
.. _r13_release: r13_release.rst
.. _r14_freeze_eco: r14_freeze_eco.rst
.. _r15_freeze_release: r15_freeze_release.rst
.. _r16_power_recovery: r16_power_recovery.rst
.. _r17_release: r17_release.rst
.. _r18_trial_1ghz: r18_trial_1ghz.rst
.. _r19_rtl_trials: r19_rtl_trials.rst
.. _r20_signoff_1ghz: r20_signoff_1ghz.rst
.. _r21_commit_repair: r21_commit_repair.rst
.. _r22_steering_first: r22_steering_first.rst
.. _r23_steering: r23_steering.rst
.. _r24_credit_wait: r24_credit_wait.rst
