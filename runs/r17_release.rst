r17: release run of revision 1.2
================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
1c2dce3 with an empty build folder and an empty environment but for the
tool paths. It synthesized the sources, built the layout through the
recovery stage and fill, wrote the views, and ran the sign-off of ``isu``
with the release bars, then both IR analyses at the eight bump placements,
the clock report, the targets on the final layout, the IR reports and the
checks of the views with the scan shift simulation, and the comparison of
the measured timing models with the written ones. The whole target took 97
minutes and exited with 0.

The final DEF is byte for byte that of run r16 (sha256
f80e9d429bcf215dceca15e7ce0a4b95addeb6eabf39558c12d28ddcc5e0e39b), although
the layout stages now reach the router's own commands through the hooks of
``tools/``, so the hooks change nothing.

The memory in use on the machine peaked at 31.9 GB, sampled every 10
seconds over the whole run, and at 30.7 GB in the Makefile's own sample
from the sign-off on. The IR analyses ran after the sign-off, three at a
time.

Result
------

::

  PASS  power        5 of 5 items passed, 517 s
  PASS  mutants      2 of 2 items passed, 612 s
  PASS  clocks       42 of 42 items passed, 2581 s
  PASS  sdc          31 of 31 items passed, 2583 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       5 of 5 items passed, 69 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS isu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check passed, the goals of functional power and setup margin among
them, and the record check compared the figures that r16 wrote. The four
that do not apply are frozen (no ECO start is configured), antennas (the
kit has no antenna rules), rebuilt views (none listed) and levels (a flat
block).

The project's own checks all passed::

  ir report func: worst placement 5, VDD 2.231 %, VSS 1.384 %
  ir report shift: worst placement 4, VDD 0.422 %, VSS 0.289 %
  shift power: 10.129 mW, at most 10.3
  target chains: pass, 16 chains of 665 to 666 cells, spread 0.15% of 2% allowed, ...
  target hold buffers: pass, 592.6 of 9103.2 um2 of cells, 6.51%, under 8%
  model slow: 1936 ports compared, largest gap sp_result_warp[3] setup 9.467 ps (tolerance 29.86)
  model fast: 1936 ports compared, largest gap sp_result_warp[3] setup 6.837 ps (tolerance 14.84)
  16 passed, 0 failed
  memory in use: peak 30666 MB over 549 samples

The clock report passed in every mode: the four group means lie within
22.3 ps of each other in func at SS (limit 55.6 ps), the register clock pin
slew is at most 62.9 ps at a memory's clock buffer, and the ``scan_en`` tree
settles in 208.6 to 352.4 ps at SS with +652.6 ps of setup slack. The
abstract, the netlist and the six hand-off constraint files passed their
checks, and every chain shifted correctly from the views.

Figures
-------

The figures are those of r16: 51.62 mW in the functional workload and
10.13 mW in the shift workload, setup +26.6 ps in func and +110.3 ps in
capture and shift at SS, hold +6.5 ps at FF and +21.9 ps at SS, 62,998
placed cells with 9,103.2 um2 of cell area, 1.1% SLVT and 6.51% hold
buffers, worst static drop 2.23% (functional, VDD, placement 5) and 0.42%
(shift, VDD, placement 4), 0 router violations, DRC and LVS clean.

Not run or not met
------------------

Nothing failed. As in every release, the power and IR figures are estimates
resting on the memories' placeholder views, the DRC deck ran on 44 of 216
windows as the sign-off draws them, and the second bench is not part of the
release bars, which count the design's own bench alone.
