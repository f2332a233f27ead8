r07: clean rebuild of release 1.0
=================================

``make signoff`` ran on a fresh clone of commit b12a992 with an empty build
folder, in a checkout beside the locked limits so that the lock check
compared them. It rebuilt the design from synthesis to GDS, ran the whole
sign-off with both IR analyses at the eight bump placements beside it, then
the clock report, the targets on the final layout, the views and their
checks. The whole target took 67 minutes.

The final DEF is byte for byte the one of the working build of run r06
(sha256 0851dca0e57a275758770664156c6cb079e849f5d02f4f7af97801e2c7c16d71), so the record check compared the same figures
that r06 wrote and passed all 22.

Result
------

::

    PASS  record       22 of 22 items passed, 0 s
    OPEN  faults       3 of 4 items passed, 66 s
            error model_setup_arc_late: the command fails without the fault: make[1]: *** [flow/backend.mk:120: check-models] Error 1 ... [open: ...]
    SIGNOFF OPEN isu (not signed off): 29 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels

Of the project's own checks, the IR analyses (16 of 16), the clock report,
the targets on the final layout, the IR reports of the views and the checks
of the abstract, the netlist, the six hand-off constraint files and the scan
shift simulation from the views (16 of 16 chains) passed. The model check
failed at the same three inputs as in r06, so ``make signoff`` exited with an
error::

    model slow: ahb_hready hold 11.129751 ps against 18.926981 ps, tolerance 2.38
    model slow: ahb_hsel hold 10.902779 ps against 18.702429 ps, tolerance 2.42
    model slow: ahb_htrans[1] hold 9.796610 ps against 17.603130 ps, tolerance 2.19
    model fast: ahb_htrans[1] hold -6.257294 ps against -1.528309 ps, tolerance 1.63

``signoff run signoff/isu.toml --release`` was not run, since the release
bars fail any open item. Release 1.0 is therefore not signed off.

Worst paths
-----------

The five worst setup paths at SS in functional mode, from the sign-off's
``timing/func/SS/setup.rpt``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
     - What limits it
   * - +27.2
     - ``u_control.u_counters.count[96]``
     - ``u_control.u_counters.count[126]``
     - the ripple carry of a 32-bit event counter, about 25 ``OR2x2`` stages
       of 33 ps each
   * - +42.2
     - ``u_control.u_counters.count[160]``
     - ``u_control.u_counters.count[190]``
     - the same carry chain in the next counter
   * - +44.3
     - ``u_control.u_counters.count[225]``
     - ``u_control.u_counters.count[255]``
     - the same carry chain in the next counter
   * - +44.9
     - ``u_detect.result_reg[0]``
     - ``u_window.g_warp[4].g_entry[1].pending[0]``
     - the W2 bypass into the select, through a wide ``OR5x2`` (68 ps)
   * - +49.3
     - ``u_control.u_counters.count[225]``
     - ``u_control.u_counters.count[254]``
     - the counter's carry chain

The report lists the worst path of each endpoint group, so these five are
the worst of their groups rather than the five worst endpoints. The start of
the worst one::

    Startpoint: u_control.u_counters.count[96]$_SDFFE_PP0P_
    Endpoint: u_control.u_counters.count[126]$_SDFFE_PP0P_
      0.3195 ^ u_control.u_counters.count[96]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.4005 v u_control.u_counters.count[96]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      0.5241 v _059818_/Y (OR2x2_ASAP7_75t_L)
      0.5569 v _059820_/Y (OR2x2_ASAP7_75t_L)
      ...

The worst setup path of capture and of shift at SS is the same port path,
``core_rst_n`` to ``sp_result_ready``, at +104.5 ps. It spends the 1.0 ns
input and the 1.0 ns output budget of a 2.5 ns ``test_clk`` cycle, and the
reset's fan-out tree (a delay cell of 56 ps that hold repair added, then
four buffers) takes the rest.

The worst hold path at FF is the same scan hop in all three modes, at
+1.8 ps::

    Startpoint: u_dispatch.g_port[0].output_payload[330]$_SDFF_PP0_
    Endpoint: u_window.g_warp[6].g_entry[1].tag[5]$_SDFFE_PP0P_
      0.1604 ^ u_dispatch.g_port[0].output_payload[330]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      0.1939 v u_window.g_warp[6].g_entry[1].tag[5]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
      0.1925 ^ u_window.g_warp[6].g_entry[1].tag[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0018   slack (MET)

The scan output drives the next scan input with no cell between them, and
the capturing register's branch of the group 2 tree, through another clock
gate, reaches it 32 ps after the launching one, so the hop has only the
flop's own clock-to-output delay against that skew.

Figures
-------

The figures equal those of r06 (``runs/signoff.csv``): setup +27.2 ps and
hold +1.8 ps, 62,421 placed cells with 9,115.1 um2 of cell area, 1.7% SLVT
and 4.87% hold buffers, 53.3 mW in the functional workload and 10.3 mW in the
shift window, worst static drop 2.31% (functional, VDD, placement 5) and
0.42% (shift), 0 router violations, DRC and LVS clean.

Not run or not met
------------------

* The timing model check at three inputs, and with it the fault that needs
  it (``signoff/pending``).
* ``signoff run --release``.
* Hold at FF is +1.8 ps, and the functional drop at placement 5 is 2.31%
  against 2.4%.
