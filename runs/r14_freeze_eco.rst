r14: revision 1.1 as an ECO on release 1.0.1
=============================================

Revision 1.1 adds the counter freeze bit (specification, Revision 1.1). Its
ECO ran on the working build, whose release layout is that of r08, r10 and
r13 (final DEF sha256 67a5dbf5...). Several tries of the ECO stages came
first, each judged on the flow's timing report or a partial sign-off, and
then ``make signoff-freeze SIGNOFF_FLAGS=--record`` ran the whole sign-off
of ``isu_freeze`` with every project check on the ECO's layout. It took 80
minutes and exited with 0, and ``runs/signoff.csv`` took its figures.

Tries
-----

The first gates went on the event net of lowest rank at the event's source,
placed beside that source. The conflict counter's event (the stall signal
of the operand stage) then crossed the block twice, and setup at SS missed
by 58.7 ps at ``count[195]``::

  rebuffer3886/Y (INVx1_ASAP7_75t_SL)            976.8
  eco_event_gate_6_0/Y (NAND2x1_ASAP7_75t_L)     1064.1   slew 312.5 ps
  ...
  u_control.u_counters.count[195]$_SDFFE_PP0P_/D 1406.9   slack -58.7

Each gate now takes the event net of its own polarity that the counter
reads, starts beside the cells that read it, and drives at x2. An event net
inside the counter's own logic that comes from a gated one is left alone, so
no event is gated twice. Setup at SS came back to +21.7 ps on the flow's
timer with 32 cells added.

The router's incremental pass on the changed nets gave new wires to 27 nets
that the ECO did not touch, a clock leaf net among them. The route stage now
writes a scratch layout in which every other routed net is a special net,
routes the changed nets there and splices their wires back. After that no
untouched net has other wires than in the release.

The flow's hold repair with the 6 ps margin found four ends under the margin
and inserted 1,280 buffers and resized 162 cells. The repair stage instead
puts one delay cell before each such end.

A partial sign-off of that layout failed ``electrical``: the freeze flop's
output drove the eight gates and the read logic across the control unit,
with a slew of 0.61 ns at the gates' inputs at SS (limit 0.32). The repair
stage now runs the flow's design repair first, which added three buffers on
that net.

The first ``make signoff-freeze`` lost its sign-off to the out-of-memory
killer while CI ran beside it, and its check of the views rebuilt the whole
layout from the patched sources in the revision's tree, through links that
overwrote the ECO's layout. The tree now holds copies, and the checks of the
views are called one by one. The chain target then failed on the ECO layout
because a slew buffer stands between the freeze flop and the scan output
gate of chain 2, which the target did not follow; it now accepts a gate with
``test_mode`` on any input, and still fails with ``test_mode`` taken off.

Result
------

::

  PASS  frozen       10 of 10 items passed, 273 s
  PASS  equiv        6 of 6 items passed, 1050 s
  PASS  rtl          6 of 6 items passed, 1231 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       5 of 5 items passed, 73 s
  SIGNOFF PASS isu_freeze: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO's own figures are 39 cells added (32 of the plan, three slew buffers
and four delay cells), 7 removed, none moved or resized, and 113 nets with
new wires, against bounds of 50, 10, 0 and 500. Coverage is 100% of lines
and branches, and 29 of 30 and 19 of 20 mutants are caught. Every project
check passed: both IR analyses at all eight placements, the clock report,
the targets on the final layout, and the checks of the abstract, the
netlist, the six constraint files, the timing models and the scan shift
simulation of all 16 chains from the views, chain 2 now with 665 cells.

Figures
-------

Sign-off slack in ps, release 1.0.1 (run r13) against revision 1.1.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func SS
     - +26.8
     - +25.1
     - +17.6
     - +17.6
   * - func FF
     - +263.9
     - +263.5
     - +4.7
     - +5.4
   * - capture and shift SS
     - +125.2
     - +81.8
     - +17.6
     - +17.6
   * - capture and shift FF
     - +230.7
     - +212.6
     - +4.7
     - +5.4

``make eco-paths`` gives the worst paths through the ECO's cells. In func at
SS the worst setup through a new cell is +31.5 ps, from
``u_window.g_warp[9].head_index[0]`` to ``count[212]`` through the conflict
counter's gate, and at FF the worst hold through a new cell is +16.9 ps, on
one of the padded scan hops in the vector dispatch payload.

The capture and shift setup at SS lost 43.4 ps, on the port path from
``core_rst_n`` to ``sp_result_ready``. The cone copies take the core reset
from the root net of its buffer tree, because the plan chooses among equal
nets without their places. That net's load rose from 5.1 to 23.4 fF, and its
delay from 35.0 to 71.8 ps.

The rest is within a few tenths: 63,812 placed cells with 9,198.6 um2 of
cell area, 1.8% SLVT, 5.71% hold buffers, 53.2 mW in the functional workload,
worst static drop 2.31% (functional, VDD, placement 5) and 0.43% (shift,
VSS, placement 3), 0 router violations, DRC and LVS clean.

Not run or not met
------------------

Nothing failed. The reset net's extra load is a weakness of the plan, left
as it is, since capture and shift keep +81.8 ps. The plan finds the
counters' events and the changed registers by simulation and proves each
match with the SMT solver. The whole edit is then proved by the sign-off's
equivalence with the revision's netlist.
