r13: release run of release 1.0.1
=================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
e30eec7 with an empty build folder. It rebuilt the design from synthesis
to GDS, ran the whole sign-off with the release bars and both IR analyses at
the eight bump placements beside it, then the clock report, the targets on
the final layout, the views and their checks, and the comparison of the
measured timing models with the written ones. The whole target took
77 minutes and exited with 0.

Release 1.0.1 changes the views only: the timing models are measured with
the timer (run r12) and the abstract closes M1 to M7. The layout scripts are
those of release 1.0, and the final DEF is byte for byte the one of runs r08
and r10 (sha256 67a5dbf58d4d88ed9e35890928e9930d0266b580c01f577dc5356793ff3c8c1f).
The record check therefore compared the figures that r08 wrote, and
``runs/signoff.csv`` stays as it is.

Result
------

::

  PASS  sdc          31 of 31 items passed, 4062 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       5 of 5 items passed, 70 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS isu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every check that ran passed. The four that do not apply are the ECO freeze
(no ECO), antennas (the kit has no antenna rules), rebuilt views (none
listed) and levels (a flat block). In the faults check, each of the five
planted faults fails its own check, the model check among them::

  model_setup_arc_late: the command exited with 2 and printed 'model fast: FAIL'
  opened_abstract_track: the command exited with 1 and printed 'lef: FAIL'

The project's own checks all passed: both IR analyses at all eight
placements, the clock report, the targets on the final layout, the IR
reports of the views, and the checks of the abstract, the netlist, the six
hand-off constraint files, the timing models and the scan shift simulation
of all 16 chains from the views::

  model slow: 1936 ports compared, largest gap sp_result_warp[3] setup 9.048 ps (tolerance 30.17)
  model slow: pass
  model fast: 1936 ports compared, largest gap sp_result_reg[1] setup 4.376 ps (tolerance 9.73)
  model fast: pass
  lef: pass
  16 passed, 0 failed

The model check and the comparison with the written models gave the figures
of run r12 exactly.

Figures
-------

The figures are those of r08 and r10: setup +26.8 ps in func and +125.2 ps
in capture and shift at SS, hold +4.7 ps at FF and +17.6 ps at SS in every
mode, 63,780 placed cells with 9,195.5 um2 of cell area, 1.8% SLVT and
5.71% hold buffers, 53.2 mW in the functional workload, worst static drop
2.31% (functional, VDD, placement 5) and 0.43% (shift, VSS, placement 3), 0
router violations, DRC and LVS clean. The worst paths are those listed in the
record of r10.

::

  ir report func: worst placement 5, VDD 2.309 %, VSS 1.425 %
  ir report shift: worst placement 3, VDD 0.288 %, VSS 0.427 %
  target hold buffers: pass, 524.7 of 9195.5 um2 of cells, 5.71%, under 8%
  target chains: pass, 16 chains of 664 to 665 cells, spread 0.15% of 2% allowed, ...

Not run or not met
------------------

Nothing failed. The margins that stay thin are hold at FF (+4.7 ps inside
the block, which the chip's flat timing must confirm) and the functional
drop at placement 5 (2.31% against 2.4%, with the memories counted
pessimistically). The timing models still leave out the bounds of the
crossings, the resets and ``scan_in``, which the chip takes from the
interface specification.
