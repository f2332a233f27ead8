r21: the commit and register read repair, new layout and sign-off
=================================================================

This run is the working build of revision 1.3 at commit 11b27a8, whose RTL
(commit 5637a8d) repairs two faults of the commit and register read paths,
rows C1 and C2 of the design review. ``make route`` built the layout from
synthesis in an empty build folder with the flow and settings of r20, and
``make signoff SIGNOFF_FLAGS=--record`` wrote the views, ran the whole
sign-off of ``isu_1ghz`` and the project's checks, and renewed
``runs/signoff.csv``. The commits after 11b27a8 change the proofs, a time-out
of CI, documents and run records only.

Cause and fix
-------------

A bank read that waited in R, behind a write of its bank or an earlier read
of another register there, was made in a later cycle and returned the bank
as it then stood, while its tag was the one of the select. A uniform or
affine write of the same register in between gave a dispatch with the tag
of one write and the value of another. The operand unit now compares each
waiting read with the W2 and T1 writes of the cycle and records the tag of
a write of the same warp and register, and the payload takes that tag. In
the tag table and in the four bypasses into S (steering, window fill,
window entries and the operand unit's head tags) a scalar result of a
register now comes ahead of a vector writeback of the same register in one
cycle, so the scalar result stands. Cycle counts at the ports do not change.

The new bench ``isu_commit_tb`` failed on the RTL before the fix in all
four runs (9, 10, 20 and 12 errors, for example ``vector port: instruction
12 tags 00001010, expected 00001001`` in ``test=held_write``) and passes
after it. The locked benches pass unchanged. The grade proofs compare the
units with revision 1.2's, which now take the same repair before each
proof, and all eight pass.

Result
------

::

  PASS  slack        69 of 69 items passed, 469 s
  PASS  mutants      2 of 2 items passed, 904 s
  PASS  clocks       42 of 42 items passed, 4870 s
  PASS  sdc          31 of 31 items passed, 4872 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       5 of 5 items passed, 75 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS isu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both goals were met: ``power_mw`` 57.53 against at most 59.0, and
``setup_slack_ns`` +44.0 ps against at least +10 ps. Mutants caught 28 of
30 and 20 of 20, with the same two survivors as in r20: the unreachable
bit 3 of ``written_count`` and the reset value of ``read_last``, which
``make mutant-proofs`` proves equal to the sources. Coverage stays at 100%
of lines and branches with the extra benches.

The make target then ran the project's checks. Both IR analyses passed the
2.4% bar at all eight placements, the clock report and the floorplan and
scan targets passed on the final layout (group means within 12.4 ps in func
and 17.3 ps in capture at SS, against 50 and 125 ps; 16 chains of 666
cells), and the measured timing models matched the written ones. As in
r20, the IR report step stopped on the shift workload's power, 10.51 mW
against the bound of 10.3 mW, so the IR reports of the views were not
written and make skipped the view checks that wait for them. Those checks
were run by hand after the target, and all passed: the abstract, the
netlist, the six hand-off constraint files, both timing models (largest
gap 3.9 ps at SS and 3.3 ps at FF, against 14.3 and 7.3 ps) and the scan
shift simulation of all 16 chains from the views.

The memory in use peaked at 27.2 GB, sampled every 10 seconds.

Slack by class
--------------

Worst setup slack at SS in func, from ``flow/slack_classes.py`` on the
sign-off's endpoint list (ps)::

  Class              r20       r21
  Dispatch ready     +41.0     +44.0
  Counters          +815.2    +824.5
  Memory addresses  +161.4    +126.8
  Detector           +28.6     +50.8
  Refill tag lookup +105.5     +68.7
  Select loop        +71.6     +67.1
  Other              +47.5    +103.6

The worst path runs from ``vec_ready`` into the vector queue's waiting
count (+44.0 ps), followed by the detector's registered borrow and equal
flags on ``wb_data`` (+50.8 ps). The repair's compare of the waiting reads
with the writes starts and ends at registers and is not among the 1,245
endpoints under +117.6 ps. Layouts of one netlist have differed by 25 to
50 ps in earlier runs, so the classes' moves against r20 are of that size.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r20
     - r21
   * - setup at SS, func / capture and shift
     - +28.6 / +151.9 ps
     - +44.0 / +141.1 ps
   * - setup at FF, func / capture and shift
     - +188.2 / +279.2 ps
     - +198.4 / +261.0 ps
   * - hold at SS, func / capture / shift
     - +19.5 / +17.8 / +19.5 ps
     - +15.9 / +15.9 / +15.9 ps
   * - hold at FF, func / capture / shift
     - +6.1 / +3.9 / +3.9 ps
     - +6.0 / +5.8 / +6.0 ps
   * - synthesized cells
     - 52,019
     - 52,664
   * - placed cells, cell area
     - 68,326, 9,511.6 um2
     - 67,414, 9,513.8 um2
   * - SLVT
     - 9.3% (6,332 cells)
     - 9.8% (6,579 cells)
   * - hold buffers, of cell area
     - 6.52% (8,645 cells)
     - 6.40% (8,333 cells)
   * - functional power
     - 57.90 mW
     - 57.53 mW
   * - shift power
     - 10.58 mW
     - 10.51 mW
   * - wire length
     - 501,907 um
     - 516,503 um

The worst hold at FF, +5.8 ps in capture, is the register file write data
of bank 3 from the detector's base register.

Power by part, ``make power-report`` on r21 (mW)::

  Part                                 r20      r21
  registers                           5.542    5.553
  clock tree                          3.575    3.236
  clock gates                         0.156    0.154
  repair and synthesis buffers        1.925    1.956
  hold buffers                        0.631    0.582
  other logic                         1.829    1.798
  memories                           44.245   44.251
  total                              57.904   57.529

The operand unit takes 1.362 mW against 1.375 mW in r20. Most of the
difference lies in the clock tree of the new layout.

IR drop by rail
---------------

Static drop of each rail at the eight bump placements, in % of the supply,
at the workloads' power (r20: 57.90 and 10.58 mW; r21: 57.53 and 10.51
mW)::

  Placement    functional VDD / VSS                shift VDD / VSS
               r20            r21                  r20            r21
  1          2.156 / 1.597  2.134 / 1.571        0.407 / 0.325  0.417 / 0.318
  2          1.468 / 2.136  1.433 / 2.114        0.332 / 0.402  0.319 / 0.412
  3          1.498 / 2.180  1.455 / 2.152        0.340 / 0.405  0.325 / 0.412
  4          2.164 / 1.499  2.129 / 1.499        0.413 / 0.325  0.408 / 0.316
  5          2.386 / 1.543  2.375 / 1.518        0.416 / 0.319  0.426 / 0.313
  6          1.688 / 2.331  1.683 / 2.298        0.352 / 0.420  0.340 / 0.416
  7          1.744 / 1.905  1.741 / 1.960        0.366 / 0.351  0.353 / 0.350
  8          1.988 / 1.575  2.056 / 1.551        0.355 / 0.325  0.359 / 0.318

The worst functional drop is 2.375% (VDD, placement 5), 0.025 points under
the bar.

Not run or not met
------------------

The shift workload takes 10.51 mW against its bound of 10.3 mW and stays
in ``signoff/pending``, with no attempt yet. The release run, a clean clone
with an empty build folder and the release bars, has not been run on
revision 1.3. The repair itself is checked by the benches and not by a
proof: the grade proofs give both sides the same repair. As in every
release, the power and IR figures are estimates resting on the memories'
placeholder views.
