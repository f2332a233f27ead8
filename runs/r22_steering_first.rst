r22: first layout of the second steering, stopped
=================================================

This run built a new layout of commit 473dbed, whose RTL (commit 96ac4c3)
steers an instruction again when a write of a register whose read waits in
R changes a tag it will show, and takes the credit and the issue events as
the instruction leaves R (row C3 of the design review). ``make route`` ran
from synthesis in the build folder of r21, and ``make signoff
SIGNOFF_FLAGS=--record`` was started on the result. It was stopped after an
hour, once the grade proof work on the same RTL had shown that the old
destination could still show the tag of one write with the value of
another after a turn to the vector port (see r23). Its figures are not in
``signoff.csv``.

Result
------

The flow's own timer after the finishing stage::

  timing func slow: setup 28.5 ps, 0 failing; hold 19.0 ps, 0 failing
  timing capture fast: setup 266.0 ps, 0 failing; hold 6.2 ps, 0 failing
  cells: 68830, 9652.5 um2
  slvt: 7787 cells, 11.3%, at most 35%
  hold buffers: 8730 cells, 631.6 um2, 6.54% of the cell area, under 8%

The sign-off had passed 23 of its checks when it was stopped, among them
bench, coverage, mutants, gatesim, equiv, rtl, slack, power and ir; the
audits of clocks, constraints and exceptions, the goals and the project's
own checks were not run. On its endpoint list the worst setup slack at SS
in func was +28.3 ps, at the detector's registers on ``wb_data``, and the
new second steering ended at ``r_scalar`` with +79.4 ps and the issue
counters' clock gates with +139.7 ps. Synthesis gave 51,747 cells, against
52,664 in r21.

Mutants caught 28 of 30 and 20 of 20, with the same two survivors as in
r21. Coverage with the extra benches stayed at 100% of lines and branches;
the design's own bench alone covered 99.1% of lines and 96.6% of branches,
against 99.5% and 98.3% in r21, since only the extra bench reaches the
second steering.
