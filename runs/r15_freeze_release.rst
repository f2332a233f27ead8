r15: release run of revision 1.1
================================

``make signoff-freeze SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit 5fbd9eb with an empty build folder. It rebuilt release 1.0.1's layout
from synthesis to its final DEF, checked that DEF's sha256 against the
release's, synthesized the patched sources, ran the ECO stages, wrote the
revision's views, and ran the sign-off of ``isu_freeze`` with the release
bars, both IR analyses at the eight bump placements beside it, and then the
clock report, the targets on the final layout, the checks of the views, the
scan shift simulation and the comparison of the measured timing models with
the written ones. The whole target took 92 minutes and exited with
0.

The rebuilt release layout has the final DEF of runs r08, r10 and r13
(sha256 67a5dbf58d4d88ed9e35890928e9930d0266b580c01f577dc5356793ff3c8c1f),
and the ECO's final DEF is byte for byte that of run r14 (sha256
01ec707ed29c40b1ced3ad63a222a12ff6dd51b7c79f571d75666362e8fa76b3).

Result
------

::

  PASS  sdc          31 of 31 items passed, 4754 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       5 of 5 items passed, 132 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS isu_freeze: 31 passed; not applicable: antenna, rebuilt, levels

Every check passed. The three that do not apply are antennas (the kit has no
antenna rules), rebuilt views (none listed) and levels (a flat block). The
record check compared the figures that r14 wrote. The goals give the ECO's
own figures again: 39 cells added, 7 removed, 0 moved and 113 nets rerouted.

The project's own checks all passed on the ECO's layout: both IR analyses at
all eight placements, the clock report, the targets on the final layout, the
IR reports of the views, and the checks of the abstract, the netlist, the six
hand-off constraint files, the timing models and the scan shift simulation
of all 16 chains from the views::

  ir report func: worst placement 5, VDD 2.309 %, VSS 1.426 %
  ir report shift: worst placement 3, VDD 0.288 %, VSS 0.427 %
  target chains: pass, 16 chains of 664 to 665 cells, spread 0.15% of 2% allowed, ...
  model slow: 1936 ports compared, largest gap sp_result_warp[3] setup 9.049 ps (tolerance 30.17)
  model fast: 1936 ports compared, largest gap sp_result_reg[1] setup 4.377 ps (tolerance 9.73)
  16 passed, 0 failed

Figures
-------

The figures are those of r14: setup +25.1 ps in func and +81.8 ps in capture
and shift at SS, hold +5.4 ps at FF and +17.6 ps at SS in every mode, 63,812
placed cells with 9,198.6 um2 of cell area, 1.8% SLVT and 5.71% hold
buffers, 53.2 mW in the functional workload, worst static drop 2.31%
(functional, VDD, placement 5) and 0.43% (shift, VSS, placement 3), 0 router
violations, DRC and LVS clean.

Not run or not met
------------------

Nothing failed. The thin margins are those of r14: hold at FF (+5.4 ps
inside the block) and the functional drop at placement 5 (2.31% against
2.4%). Capture and shift setup at SS stays 43.4 ps below the release's, for
the cause given in the record of r14.
