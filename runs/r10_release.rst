r10: release run of release 1.0
===============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
3b82c3c with an empty build folder. It rebuilt the design from synthesis
to GDS, ran the whole sign-off with the release bars and both IR analyses at
the eight bump placements beside it, then the clock report, the targets on
the final layout, the views and their checks. The whole target took
95 minutes.

The final DEF is byte for byte the one of the working build of run r08
(sha256 67a5dbf58d4d88ed9e35890928e9930d0266b580c01f577dc5356793ff3c8c1f),
so the record check compared the figures that r08 wrote.

Result
------

::

  PASS  sdc          31 of 31 items passed, 5193 s
  PASS  goals        4 of 4 items passed, 0 s
  ERROR faults       3 of 4 items passed, 90 s
          error model_setup_arc_late: the command fails without the fault: make[1]: ***
          [flow/backend.mk:120: check-models] Error 1; ... [open: the fault's check, make
          check-models, fails on a clean copy at the three inputs of the row above, so the
          fault cannot be judged]
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL isu (not signed off): 29 passed; failed: faults; not applicable: frozen,
  antenna, rebuilt, levels

The release bars accept no open item, so the faults check, which is open in
``signoff/pending``, turns the verdict from OPEN (run r08) to FAIL.

Of the project's own checks, the IR analyses (16 of 16), the clock report,
the targets on the final layout, the IR reports of the views and the checks
of the abstract, the netlist, the six hand-off constraint files and the scan
shift simulation from the views (16 of 16 chains) passed. The model check
failed at the same three inputs as in r06 to r08, so ``make signoff`` exited
with an error::

  model slow: 1936 ports compared, largest gap ahb_htrans[1] hold 7.275 ps (tolerance 2.23)
  model slow: ahb_hready hold 10.723240 ps against 17.983034 ps, tolerance 2.42
  model slow: ahb_hsel hold 10.381032 ps against 17.650003 ps, tolerance 2.38
  model slow: ahb_htrans[1] hold 9.363268 ps against 16.638409 ps, tolerance 2.23
  model slow: FAIL
  model fast: 1936 ports compared, largest gap ahb_htrans[1] hold 4.313 ps (tolerance 1.64)
  model fast: ahb_hready hold -5.487230 ps against -1.176893 ps, tolerance 1.74
  model fast: ahb_hsel hold -5.698898 ps against -1.382784 ps, tolerance 1.72
  model fast: ahb_htrans[1] hold -6.470763 ps against -2.157417 ps, tolerance 1.64
  model fast: FAIL

The figures are those of r08 (``runs/signoff.csv``): setup +26.8 ps in func
and +125.2 ps in capture and shift at SS, hold +4.7 ps at FF and +17.6 ps at
SS in every mode, 63,780 placed cells with 9,195.5 um2 of cell area, 1.8%
SLVT and 5.71% hold buffers, 53.2 mW in the functional workload and 10.3 mW
in the shift window, worst static drop 2.31% (functional, VDD, placement 5)
and 0.43% (shift, VSS, placement 3), 0 router violations, DRC and LVS clean.

Worst paths
-----------

From the sign-off's ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``. The
report lists the worst path of each endpoint group, so the five setup paths
in func are the worst of their groups.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Start point
     - End point
     - What limits it
   * - setup, func, SS
     - +26.8
     - ``u_control.u_counters.count[0]``
     - ``u_control.u_counters.count[29]``
     - the ripple carry of a 32-bit event counter
   * - setup, func, SS
     - +38.1
     - ``vec_ready``
     - enable of ``u_dispatch.g_port[0].g_waiting[1].u_entry_gate``
     - the 560 ps budget counts from the mean arrival, 317 ps, while the
       clock gate's clock arrives at 175 ps, and two hold buffers on the
       path add 64 ps
   * - setup, func, SS
     - +47.1
     - ``u_control.u_counters.count[160]``
     - ``u_control.u_counters.count[190]``
     - the carry chain of the next counter
   * - setup, func, SS
     - +48.1
     - ``vec_ready``
     - enable of the same gate's clone in group 3
     - as the second row
   * - setup, func, SS
     - +48.9
     - ``u_control.u_counters.count[96]``
     - ``u_control.u_counters.count[126]``
     - the carry chain of a third counter
   * - setup, capture and shift, SS
     - +125.2
     - ``core_rst_n``
     - ``sp_result_ready``
     - the 1.0 ns test budget at both ends leaves 0.5 ns of the
       ``test_clk`` period for the combinational path from the reset port
       through its buffer tree to the ready output
   * - hold, func, capture and shift, FF
     - +4.7
     - ``u_dispatch.g_port[0].output_payload[262]``
     - scan input of ``u_dispatch.g_port[0].g_waiting[0].payload[271]``
     - a scan hop between neighbouring flops, padded by hold repair to its
       6 ps margin less the flat timing's difference

The second worst hold path in every mode is another scan hop of the same
port, +5.4 ps, into ``u_operand.operand_hold[0][7]``.

Not run or not met
------------------

* The timing model check at three inputs, and with it the fault that needs
  it (``signoff/pending``). Release 1.0 is therefore not signed off. Run r11
  traces the difference to the model writer's timing of the path into the
  error response register.
* The functional drop at placement 5 is 2.31% against 2.4%, with the
  memories counted pessimistically.
