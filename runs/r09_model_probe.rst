r09: hold arcs of the timing model at the AHB handshake inputs
===============================================================

The model check has failed since run r06 at ``ahb_hready``, ``ahb_hsel`` and
``ahb_htrans[1]``, where the models are pessimistic in hold by more than the
tolerance. This run looks for the cause in the session that writes the
fast model, on the layout of run r08 (commit 7af213a). ``make model-probe`` writes the model
once for each setting below, each in a session of its own with one change,
and compares the hold arc of ``ahb_hready`` with the hold constraint that the
timer of the same session gives for that input. Both are taken at zero input
and clock slew, the first entry of the model's tables, with no clock
uncertainty.

Result
------

.. list-table::
   :header-rows: 1

   * - Setting
     - Data rise: model, timer, difference (ps)
     - Data fall: model, timer, difference (ps)
   * - as written for the views
     - -5.12, -9.33, +4.21
     - -11.31, -11.65, +0.34
   * - no parasitics
     - -2.87, -5.64, +2.77
     - -8.58, -10.40, +1.82
   * - no derate
     - -11.49, -15.99, +4.50
     - -17.49, -17.95, +0.46
   * - no hold uncertainty
     - -5.12, -9.33, +4.21
     - -11.31, -11.65, +0.34
   * - ``scan_en`` not held
     - -5.12, -9.33, +4.21
     - -11.31, -11.65, +0.34
   * - input delay without a reference pin
     - -5.12, -9.33, +4.21
     - -11.31, -11.65, +0.34
   * - hold false path to the two end registers
     - -5.12, -9.80, +4.68
     - -11.31, -14.05, +2.74
   * - inputs of the two end registers disabled
     - -5.12, -9.80, +4.68
     - -11.31, -14.05, +2.74

The timer's worst hold paths from the port end at the handshake registers
``u_control.u_ahb_slave.request`` (data rising at the port) and
``ready_out`` (falling). On the layout of run r07, a sweep of input and
clock slew from zero to 319 ps moved the difference by less than 0.01 ps,
so it does not come from the slew tables. It is not the clock uncertainty,
which the writer leaves out by design, nor the case analysis of
``scan_en`` or the reference pin of the port budget. The derate scales it
by about the factor of the data path. The last two settings show that the
writer ignores exceptions with ``-to`` and disabled timing arcs (the
layout tool warns of the first): its arcs stay where they were when the
timer's paths to those registers are cut, and lie 4.7 ps above the next
path. No setting of the session explains the difference, and every other
input agrees with the block within the check's tolerance.

The open timer's writer (OpenSTA ``write_timing_model`` in ``sta``, reading
the netlist, SPEF and functional constraints of the views with the fast
libraries) was tried as a stand-in. It writes a single value for each arc,
not a table, and at this input gives -15.68 ps (rise) and -17.72 ps (fall)
against its own timer's -9.01 and -11.40 ps, so it is optimistic by about
6.5 ps there. A model that hides a hold miss is worse than one that adds
margin, so the layout tool's writer stays.

Not run or not met
------------------

* The cause of the difference is not found. The model check stays failing
  at these three inputs, listed in ``signoff/pending``.
* The probe compares the fast model only. At SS the check shows the same
  inputs 7.8 ps pessimistic (run r07).
