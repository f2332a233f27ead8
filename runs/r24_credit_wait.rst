r24: the credit of a turned instruction, new layout and sign-off
================================================================

This run is the working build of revision 1.3 at commit edf5015, whose RTL
(commit 702f270) repairs the fault of row C4 of the design review. ``make
route`` built the layout from synthesis in the build folder of r23 at
commit 702f270, whose RTL, constraints and flow are those of edf5015, and
``make signoff SIGNOFF_FLAGS=--record`` wrote the views, ran the whole
sign-off of ``isu_1ghz`` and the project's checks, and renewed
``runs/signoff.csv``. The commits after it add the tests, the proof and
the documents of the change, and one simulation command to the tools'
make include. None of them changes the RTL, the constraints or the flow.

Cause and fix
-------------

Since r23 a uniform or affine write of a register whose bank read waits in
R steers the instruction again, and the credit is taken as it leaves R on
its final port. The select checks only the credit of the port that it
chooses in S. A class 1 reader selected for the scalar pipe, turned to the
vector port by an affine writeback of its source, left R whatever the
vector port's credit. With the vector port's four places taken and its
ready low, the credit went from 0 to 7 and the queue overwrote its oldest
waiting entry, so three waiting dispatches and the reader were lost. A
uniform write that turns an instruction to a full scalar port did the
same. The select now gives the operand unit ``credit_wait``, set while the
port of the instruction in R has no credit, and it joins R's hold. The
wait is not a bank conflict and is not counted in ``CONFLICT_COUNT``.
Without a turn it never occurs, since the credit that S checked is still
there when the instruction reaches R. Every run of the four benches gives
the same log as on the RTL of r23.

The new run ``test=credit`` of ``isu_commit_tb`` (112 cases) failed on the
RTL of r23 with 20 errors, the first::

  ERROR cycle 658, class 1, r uniform then affine, vector port full, writeback of r in T+1:
  instruction 24 (006000255010a680, warp 5) not dispatched within 60 cycles, decoded 1 in cycle 527

Run one case at a time, exactly the 28 cases that turn to a full port
failed there. All pass now, and ``make depth-bench`` runs ``test=credit``
at window depths 1 and 3 as well. The new proof ``credit_loop`` (``make
power-proofs``) shows for the select, operand and dispatch units together
that the credit, an instruction in X and the queue entries of each port
add up to four in every cycle, so no instruction enters a full queue. Its
bad input, the hold without the credit wait, fails from reset at step 8.

Result
------

::

  PASS  slack        69 of 69 items passed, 253 s
  PASS  mutants      2 of 2 items passed, 894 s
  PASS  exceptions   3 of 3 items passed, 3650 s
  PASS  clocks       42 of 42 items passed, 3651 s
  PASS  sdc          31 of 31 items passed, 3652 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       5 of 5 items passed, 75 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS isu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both goals were met: ``power_mw`` 57.22 against at most 59.0, and
``setup_slack_ns`` +27.1 ps against at least +10 ps. Mutants caught 28 of
30 and 20 of 20, with the same two survivors as before. Coverage stays at
100% of lines and branches with the extra benches, and at 99.1% and 96.6%
with the design's own bench alone.

The sign-off ran at edf5015, before ``test=credit`` joined the extra
benches. The function checks with it, ``signoff run signoff/isu_1ghz.toml
--only lock,design,bench,coverage,mutants`` at commit 691ab15, passed with
the same figures (28 of 30, 20 of 20, 100% and 100%).

The make target then ran the project's checks. Both IR analyses passed the
2.4% bar at all eight placements, the clock report passed (group means
within 8.4 ps in func and 10.7 ps in capture at SS, against 50 and 125 ps),
the floorplan and scan targets passed on the final layout (16 chains of
666 cells), and the measured timing models matched the written ones within
2.7 ps. As in r20 to r23, the IR report step stopped on the shift
workload's power, 10.38 mW against the bound of 10.3 mW, so the IR reports
of the views were not written and make skipped the view checks that wait
for them. Those checks were run by hand after the target (``make
check-lef check-netlist check-sdc check-models scan-sim-final``), and all
passed: the abstract, the netlist, the six hand-off constraint files, both
timing models (largest gap 4.8 ps at SS and 4.3 ps at FF, against 17.8 and
9.0 ps) and the scan shift simulation of all 16 chains from the views.

The memory in use peaked at 29.7 GB, sampled every 10 seconds.

Slack by class
--------------

Worst setup slack at SS in func, from ``flow/slack_classes.py`` on the
sign-off's endpoint list (ps)::

  Class              r23       r24
  Dispatch ready     +19.8     +36.0
  Counters          +822.6    +830.8
  Memory addresses  +129.2     +68.4
  Detector           +21.1     +27.1
  Refill tag lookup  +85.7     +39.8
  Select loop        +54.6     +31.0
  Other              +43.7     +36.0

The worst path runs from ``wb_data`` into the detector's equal flags
(+27.1 ps), followed by the select loop from a head's register field
through the grant into the window's ``pending`` bits (+31.0 ps). The credit
wait's terms start at the credit registers and ``r_scalar``, and no
endpoint has its worst path through them. The select loop, refill lookup
and memory address classes lost 23 to 61 ps on paths that the change does
not touch, as layouts of nearly one netlist have differed before (r22
against r23).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r23
     - r24
   * - setup at SS, func / capture and shift
     - +19.8 / +97.5 ps
     - +27.1 / +102.0 ps
   * - setup at FF, func / capture and shift
     - +179.9 / +232.1 ps
     - +194.2 / +245.0 ps
   * - hold at SS, func / capture / shift
     - +21.4 / +21.4 / +21.4 ps
     - +21.2 / +21.2 / +21.2 ps
   * - hold at FF, func / capture / shift
     - +5.1 / +4.0 / +4.1 ps
     - +5.7 / +4.9 / +4.9 ps
   * - synthesized cells
     - 51,776
     - 52,029
   * - placed cells, cell area
     - 68,087, 9,574.8 um2
     - 66,201, 9,391.4 um2
   * - SLVT
     - 9.2% (6,271 cells)
     - 1.8% (1,224 cells)
   * - hold buffers, of cell area
     - 6.65% (8,436 cells)
     - 5.56% (7,233 cells)
   * - functional power
     - 57.88 mW
     - 57.22 mW
   * - shift power
     - 10.49 mW
     - 10.38 mW
   * - wire length
     - 536,081 um
     - 519,640 um

Power by part, ``make power-report`` (mW)::

  Part                                 r23      r24
  registers                           5.571    5.558
  clock tree                          3.350    3.137
  clock gates                         0.173    0.159
  repair and synthesis buffers        2.032    1.855
  hold buffers                        0.685    0.496
  other logic                         1.829    1.764
  memories                           44.243   44.253
  total                              57.883   57.223

The operand unit takes 1.329 mW and the select 0.310 mW. The fall of
0.66 mW lies in the new layout's clock tree, repair buffers and hold
buffers.

The worst hold at FF, +4.9 ps in capture and shift, is the path from
``wb_data`` into the detector's lane register, and +5.7 ps in func a scan
hop between the two dispatch queues. The flow placed far fewer SLVT cells
than in r23 (1.8% against 9.2%), since its timing before the swap was
better on this layout. This and the smaller clock tree and buffer counts
give the lower power.

IR drop by rail
---------------

Static drop of each rail at the eight bump placements, in % of the supply,
at the workloads' power (r23: 57.88 and 10.49 mW; r24: 57.22 and 10.38
mW)::

  Placement    functional VDD / VSS                shift VDD / VSS
               r23            r24                  r23            r24
  1          2.201 / 1.788  2.137 / 1.603        0.388 / 0.324  0.400 / 0.329
  2          1.601 / 2.259  1.462 / 2.117        0.284 / 0.396  0.297 / 0.414
  3          1.612 / 2.374  1.466 / 2.179        0.295 / 0.433  0.305 / 0.399
  4          2.301 / 1.699  2.150 / 1.507        0.411 / 0.310  0.394 / 0.328
  5          2.228 / 1.598  2.338 / 1.502        0.404 / 0.283  0.407 / 0.324
  6          1.722 / 2.159  1.648 / 2.279        0.299 / 0.401  0.317 / 0.423
  7          1.759 / 2.153  1.703 / 1.976        0.310 / 0.353  0.331 / 0.343
  8          2.220 / 1.539  2.067 / 1.533        0.363 / 0.285  0.353 / 0.329

The worst functional drop is 2.338% (VDD, placement 5), 0.062 points under
the bar, at a leaf clock buffer near the north-west corner (16.5, 102.3 um).

Not run or not met
------------------

The shift workload takes 10.38 mW against its bound of 10.3 mW and stays
in ``signoff/pending``, with no attempt yet. The release run, a clean clone
with an empty build folder and the release bars, has not been run on
revision 1.3. The sign-off of this run did not yet include ``test=credit``
among its extra benches; the function checks with it were run on their own
(see above). The credit wait is proved by ``credit_loop`` for the select,
operand and dispatch units with the read stage's inputs and the bank data
free, and against revision 1.2 only with a reference that carries the same
change. As in every release, the power and IR figures are estimates
resting on the memories' placeholder views.
