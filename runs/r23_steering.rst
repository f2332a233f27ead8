r23: the second steering, new layout and sign-off
=================================================

This run is the working build of revision 1.3 at commit 06401ee, whose
RTL (commits 96ac4c3 and 1689a0f) repairs the fault of row C3 of the
design review. ``make route`` built the layout from synthesis in the build
folder of r22 at commit 1689a0f, whose RTL, constraints and flow are those
of 06401ee, and ``make signoff SIGNOFF_FLAGS=--record`` wrote the views,
ran the whole sign-off of ``isu_1ghz`` and the project's checks, and
renewed ``runs/signoff.csv``. The commits after it change documents and run
records only.

Cause and fix
-------------

Since r21 a source whose register got a uniform or affine write while its
bank read waited in R showed that write's tag and value, but the port
stayed the one chosen in S from the select's tags. A class 1 reader of a
uniform register, steered to the scalar pipe, reached it with an affine
source after an affine writeback of that register, and a class 2 reader
with two affine sources. The scalar result is then not exact. In every held
cycle with such a write the operand unit now steers the instruction again
from the tags that the dispatch will carry, with the steering enable and
the instruction fields of the select. A turn to the vector port asks for
the old destination's read, and a turn to the scalar port drops it. The
credit and the three issue events are taken as the instruction leaves R,
on its final port, and the select checks the credits of the port of the
held instruction as before, so grants and port cycles do not change where
no register is both read and written.

The first layout of that change (r22) was stopped when the grade proof
work showed one more mix: a write of the instruction's own destination in
R, on the scalar port, was not followed, so a later turn to the vector port
read the new value under the select's tag. The old destination now follows
such writes until its read is made. Only a fault of the shader core reaches
that case.

The new run ``test=steer`` of ``isu_commit_tb`` (172 cases) failed on the
RTL before the first change with 20 errors (the first: ``scalar port:
instruction 21 (class 1) shows source tags 000110, which steer it to the
vector port``), and its 20 cases of the old destination failed on the first
change with 7 errors (``vector port: instruction 471 tags 01000110,
expected 10000110``). All pass now. Every other bench run gives the same log
as on the RTL of r21, except the two cases of ``test=held_write`` and
``test=scalar_compressed`` that had a class 1 reader on the scalar port
with an affine source. The grade proofs compare with revision 1.2's units
carrying the same change, and all eight pass.

Result
------

::

  PASS  slack        69 of 69 items passed, 400 s
  PASS  mutants      2 of 2 items passed, 833 s
  PASS  exceptions   3 of 3 items passed, 5005 s
  PASS  clocks       42 of 42 items passed, 5005 s
  PASS  sdc          31 of 31 items passed, 5008 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       5 of 5 items passed, 84 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS isu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both goals were met: ``power_mw`` 57.88 against at most 59.0, and
``setup_slack_ns`` +19.8 ps against at least +10 ps. Mutants caught 28 of
30 and 20 of 20, with the same two survivors as before: the unreachable bit
3 of ``written_count`` and the reset value of ``read_last``, which ``make
mutant-proofs`` proves equal to the sources. Coverage stays at 100% of
lines and branches with the extra benches. The design's own bench alone
covers 99.1% of lines and 96.6% of branches (99.5% and 98.3% in r21), since
only the extra bench reaches the second steering.

The make target then ran the project's checks. Both IR analyses passed the
2.4% bar at all eight placements, the clock report and the floorplan and
scan targets passed on the final layout (group means within 7.5 ps in func
and 14.9 ps in capture at SS, against 50 and 125 ps; 16 chains of 666
cells), and the measured timing models matched the written ones. As in r20
and r21, the IR report step stopped on the shift workload's power, 10.49 mW
against the bound of 10.3 mW, so the IR reports of the views were not
written and make skipped the view checks that wait for them. Those checks
were run by hand after the target, and all passed: the abstract, the
netlist, the six hand-off constraint files, both timing models (largest
gap 5.2 ps at SS and 4.6 ps at FF, against 18.7 and 9.5 ps) and the scan
shift simulation of all 16 chains from the views.

The memory in use peaked at 28.7 GB, sampled every 10 seconds.

Slack by class
--------------

Worst setup slack at SS in func, from ``flow/slack_classes.py`` on the
sign-off's endpoint list (ps)::

  Class              r21       r23
  Dispatch ready     +44.0     +19.8
  Counters          +824.5     +822.6
  Memory addresses  +126.8     +129.2
  Detector           +50.8     +21.1
  Refill tag lookup  +68.7     +85.7
  Select loop        +67.1     +54.6
  Other             +103.6     +43.7

The worst path runs from ``vec_ready`` into the vector queue's output
register (+19.8 ps), followed by the detector's borrow and equal flags on
``wb_data`` (+21.1 ps). Both are port paths that the change does not touch,
and layouts of one netlist have differed by 25 to 50 ps on them: r22, of
nearly the same netlist, read +28.3 ps at the detector. The flow's own
timer read +10.6 ps after the recovery stage, so the sign-off's slack was
read first on its own (``--only parasitics,corners,slack``, +19.8 ps) before
the whole run was started. The second steering ends at ``r_scalar`` with
+69.3 ps and at ``r_need[3]`` with +65.6 ps, and the recorded writes at
+135.0 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r21
     - r23
   * - setup at SS, func / capture and shift
     - +44.0 / +141.1 ps
     - +19.8 / +97.5 ps
   * - setup at FF, func / capture and shift
     - +198.4 / +261.0 ps
     - +179.9 / +232.1 ps
   * - hold at SS, func / capture / shift
     - +15.9 / +15.9 / +15.9 ps
     - +21.4 / +21.4 / +21.4 ps
   * - hold at FF, func / capture / shift
     - +6.0 / +5.8 / +6.0 ps
     - +5.1 / +4.0 / +4.1 ps
   * - synthesized cells
     - 52,664
     - 51,776
   * - placed cells, cell area
     - 67,414, 9,513.8 um2
     - 68,087, 9,574.8 um2
   * - SLVT
     - 9.8% (6,579 cells)
     - 9.2% (6,271 cells)
   * - hold buffers, of cell area
     - 6.40% (8,333 cells)
     - 6.65% (8,436 cells)
   * - functional power
     - 57.53 mW
     - 57.88 mW
   * - shift power
     - 10.51 mW
     - 10.49 mW
   * - wire length
     - 516,503 um
     - 536,081 um

The worst hold at FF, +4.0 ps in capture, is a counter's load from the AHB
crossing's write data, and +5.1 ps in func a scan hop in the tag table.
Both meet the limit of no negative slack; the flow's hold margin of 6 ps
at its own timer became 4.0 ps at the sign-off's.

Power by part, ``make power-report`` on r23 (mW)::

  Part                                 r21      r23
  registers                           5.553    5.571
  clock tree                          3.236    3.350
  clock gates                         0.154    0.173
  repair and synthesis buffers        1.956    2.032
  hold buffers                        0.582    0.685
  other logic                         1.798    1.829
  memories                           44.251   44.243
  total                              57.529   57.883

The operand unit takes 1.320 mW against 1.362 mW in r21. The rise of
0.35 mW lies in the new layout's clock tree, repair buffers and hold
buffers, not in the units whose logic changed.

IR drop by rail
---------------

Static drop of each rail at the eight bump placements, in % of the supply,
at the workloads' power (r21: 57.53 and 10.51 mW; r23: 57.88 and 10.49
mW)::

  Placement    functional VDD / VSS                shift VDD / VSS
               r21            r23                  r21            r23
  1          2.134 / 1.571  2.201 / 1.788        0.417 / 0.318  0.388 / 0.324
  2          1.433 / 2.114  1.601 / 2.259        0.319 / 0.412  0.284 / 0.396
  3          1.455 / 2.152  1.612 / 2.374        0.325 / 0.412  0.295 / 0.433
  4          2.129 / 1.499  2.301 / 1.699        0.408 / 0.316  0.411 / 0.310
  5          2.375 / 1.518  2.228 / 1.598        0.426 / 0.313  0.404 / 0.283
  6          1.683 / 2.298  1.722 / 2.159        0.340 / 0.416  0.299 / 0.401
  7          1.741 / 1.960  1.759 / 2.153        0.353 / 0.350  0.310 / 0.353
  8          2.056 / 1.551  2.220 / 1.539        0.359 / 0.318  0.363 / 0.285

The worst functional drop is 2.374% (VSS, placement 3), 0.026 points under
the bar.

Not run or not met
------------------

The shift workload takes 10.49 mW against its bound of 10.3 mW and stays
in ``signoff/pending``, with no attempt yet. The release run, a clean clone
with an empty build folder and the release bars, has not been run on
revision 1.3. The second steering is checked by the benches and the
reference model, and by a proof only against a reference that carries the
same change. As in every release, the power and IR figures are estimates
resting on the memories' placeholder views.
