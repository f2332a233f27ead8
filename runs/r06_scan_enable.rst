r06: scan enable timed in capture, hand-off views checked
=========================================================

This run times the ``scan_en`` transition, builds its tree to meet that
timing, proves the placed netlist of the CI flow, and checks the hand-off
views for the first time. The layout was built by ``make gds`` from the
scripts of commit 38eba68 in a working build folder, and the whole
sign-off ran on it with ``--record``. The clean rebuild of these scripts is
run r07.

Scan enable
-----------

All three modes held ``scan_en`` by case analysis, so no mode timed the
path from the port to about 10,800 scan enable pins. The tester drops
``scan_en`` in phase 3, and a tree that settles after the next group edge
leaves part of that group capturing its scan input. Freeing ``scan_en`` in
the capture constraints on the r05 layout showed the tree that design
repair had grown while nothing timed it, 15 levels and 252 cells deep,
about 1.44 ns at SS::

    u_window.g_warp[14].g_entry[0].u_inst_gate.u_cell_group0/SE (ICGx1_ASAP7_75t_L) 9910.68 10465.97 -555.28 (VIOLATED)
    u_scoreboard.g_warp[2].row[49]$_SDFFE_PP0P_/SE (SDFHx1_ASAP7_75t_L)  242.42  241.83   -0.59 (VIOLATED)

The first line is setup at SS, the second hold at FF. The capture
constraints now leave ``scan_en`` free, so the timer checks a change from
every ``test_clk`` edge to the next group edge, one ``test_clk`` period, with
the 1.0 ns input budget. That window is the real one: a rise in phase 3
gives group 3 a shift edge at the end of that phase. The same-edge hold
check covers a change at the edge that ends phase 2, on which group 2
shifts. No multicycle path is needed, and ``test=shift`` asserts that the
bench changes ``scan_en`` and ``scan_in`` only in phase 3.

The clock-tree stage takes the repair tree down and places a new one: the
10,835 loads bisected into leaves of up to 48 pins under ``BUFx8``, then
levels of up to eight under ``BUFx12f``, 293 buffers in four levels, with
one inverter for the 21 memory and stagger enables that take the inverted
signal. Hold repair later put one delay cell at its root.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 layout, ``scan_en`` freed
     - r06
   * - Tree
     - 252 repair cells, 15 levels
     - 293 buffers, 4 levels, and one inverter
   * - Tree delay at SS (clock report)
     - about 1.44 ns
     - 254.9 to 424.9 ps
   * - Tree delay at FF (clock report)
     - not measured
     - 137.7 to 252.2 ps
   * - Worst setup slack from ``scan_en``, SS
     - -555.3 ps
     - +597.2 ps (``u_detect.u_w0_gate.u_cell/SE``)
   * - Worst setup slack from ``scan_en``, FF
     - +272.1 ps
     - +862.3 ps
   * - Worst hold slack from ``scan_en``, SS
     - +7.7 ps
     - +153.2 ps (a memory's ``we_in``)
   * - Worst hold slack from ``scan_en``, FF
     - -0.6 ps
     - +50.7 ps (a memory's ``ce_in``)

The r06 slacks are the sign-off's own, from its capture timing. The first
build of the new tree named each buffer like its output net, which a netlist
cannot hold, and the sign-off's extraction and gate simulation stopped on
it::

    fail SS: 293 of 65210 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_leaf_0, ...
    error final/build: yosys exited with 1: ... ERROR: Cannot add cell `\scan_enable_leaf_0' because a signal with the same name was already created

The buffers now take the name ``scan_enable_buffer_LEVEL_N``. The project's
scan flop target traced each scan enable to the port through buffers and
inverters only, and failed on the delay cell at the new root. It now follows
delay cells too.

Whole sign-off
--------------

``signoff run signoff/isu.toml --record`` passed 28 checks, found nothing to
judge in frozen, antenna, rebuilt and levels, and failed faults, whose views
had been written before two fault scripts were mended (one named a drive
strength that repair had changed). With the mended scripts, the faults check
alone gives three of four caught and the fourth open (see Hand-off views).
The run took 59 minutes, most of them in the timing audit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup slack, SS, func
     - +78.7 ps
     - +27.2 ps
   * - Hold slack, FF, every mode
     - +2.6 ps
     - +1.8 ps
   * - Capture and shift setup, SS
     - +129.8 ps
     - +104.5 ps
   * - Timed endpoints
     - 68,402
     - 79,236
   * - Exceptions
     - 15
     - 14
   * - Placed cells, cell area
     - 62,538, 9,145.0 um2
     - 62,421, 9,115.1 um2
   * - SLVT share, hold buffers
     - 2.1%, 4.98%
     - 1.7%, 4.87%
   * - Functional power
     - 53.2 mW
     - 53.3 mW
   * - Wire length
     - 493,953 um
     - 492,402 um

The worst functional path moved to the event counters' carry chain
(``u_control.u_counters.count[96]`` to ``count[126]``), and the placement
changed from the clock-tree stage on. The timed endpoints grew by the scan
enable pins that capture now times, and the exception count fell by the case
analysis removed.

Both IR analyses pass at all eight bump placements (``make ir-placements``
on the same layout, drop in % of the supply):

.. list-table::
   :header-rows: 1

   * - Placement
     - Functional VDD
     - Functional VSS
     - Shift VDD
     - Shift VSS
   * - 1
     - 2.13
     - 1.51
     - 0.39
     - 0.31
   * - 2
     - 1.37
     - 2.15
     - 0.28
     - 0.40
   * - 3
     - 1.43
     - 1.99
     - 0.29
     - 0.42
   * - 4
     - 2.02
     - 1.47
     - 0.42
     - 0.29
   * - 5
     - 2.31
     - 1.43
     - 0.41
     - 0.28
   * - 6
     - 1.59
     - 2.28
     - 0.29
     - 0.42
   * - 7
     - 1.63
     - 1.92
     - 0.30
     - 0.37
   * - 8
     - 2.00
     - 1.46
     - 0.39
     - 0.28

Hand-off views
--------------

``make views`` now writes every view into ``build/views`` and ``make
check-views`` checks them. On this layout the abstract, the netlist and the
scan shift simulation from the views' chain description (16 of 16 chains)
pass. The hand-off constraints were first written with both corners loaded,
and the register that their port delays count from, chosen near the mean
clock arrival of both, lay up to 35 ps from one corner's mean::

    sdc func slow: 1957 ports compared, largest gap sp_issue_inst[63] setup 35.004 ps (tolerance 1.00)

Each mode now gets one file per corner, written with that corner alone as the
sign-off times it, and every port agrees to 0.000 ps in all six scenes.

The timing model check fails at three inputs::

    model slow: ahb_hready hold 11.129751 ps against 18.926981 ps, tolerance 2.38
    model slow: ahb_hsel hold 10.902779 ps against 18.702429 ps, tolerance 2.42
    model slow: ahb_htrans[1] hold 9.796610 ps against 17.603130 ps, tolerance 2.19
    model fast: ahb_htrans[1] hold -6.257294 ps against -1.528309 ps, tolerance 1.63

The model is pessimistic there, by 7.8 ps at SS and 4.7 ps at FF. In the
session that writes the model, the worst hold path from ``ahb_hready`` (to
``u_control.u_ahb_slave.state[1]``) has 23.8 ps of slack, yet the hold arc
written for it is 7.6 ps larger than that path gives. The writer ignores the
clock uncertainty (the arcs were the same with 0 and with 50 ps of hold
uncertainty), so the uncertainty is not the cause, and no cause was found.
The check and the fault that needs it stand in ``signoff/pending``.

Equivalence of the placed netlist
---------------------------------

CI proved the global placement netlist, while the flow goes on to clone
clock gates per group, stitch the chains and place in detail, and the placed
netlist went to the scan shift simulation unproved. ``make equivalence`` now
also proves the placed netlist equal to the global placement netlist, with
``scan_en`` and ``test_mode`` at 0. The clock gate copies can power up unlike
their original, and without a first ``core_clk`` tick left uncompared the
checker found no relation between the registers. Every reset of the
interface specification is longer than that tick.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - global placement against the sources
     - proved
     - proved (about 10 s)
   * - placed netlist
     - not proved
     - proved against the global placement netlist (about 62 s)

A copy with one clone's enable tied high and a copy with two inputs of an
``AO21`` swapped both failed the target. Scan paths and glitches are not
compared, and the first ``core_clk`` tick after power-up is not either.

Mutants
-------

The two survivors are proved equal to the sources from reset, module by
module, by ``make mutant-proofs``, which CI now runs (the record is r03).

Not run or not met
------------------

* The timing model check and the fault that needs it, as above.
* The layout was built in a working build folder; r07 rebuilds it from a
  clean checkout.
* Hold at FF is +1.8 ps, on a scan hop from the dispatch port to the window.
