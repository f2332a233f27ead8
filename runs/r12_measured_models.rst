r12: timing models measured with the timer, and a closed abstract
=================================================================

Release 1.0 failed its release run (r10) on the timing model check alone:
the written models were 4.3 ps (FF) and 7.3 ps (SS) pessimistic in hold at
``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans[1]``, and run r11 traced the
gap to the writer's timing of the path into the error response register.
This run replaces the written models with models that the project measures
itself, and closes the abstract on M1 to M7. Both changes touch the views
only. They ran on the layout of r10 (final DEF sha256 67a5dbf5...), in a
working build, at commits 550f351 (models), da02348 (abstract) and 2514afe
(interpolation measurement).

Measured models
---------------

``flow/timing_model.tcl`` loads the routed block at one corner with the
functional constraints, as the writer's session did, and measures each arc
with the timer that the model check reads the model back into. With the
data at the port and the clock edge at the clock port both at 0 ps and no
clock uncertainty, the setup constraint of an input is the period less its
setup slack and the hold constraint its negated hold slack, rise and fall,
at each of 8 clock slews and 8 data slews (0 to 320 ps). The clock to
output arcs are the port's late and early arrival and slew at each clock
slew and each of 8 loads (0 to 80 fF). Two findings of the first read-back
shaped the script:

* The check applies the constraints' derate (0.95 early, 1.05 late) to the
  model's delay arcs as to any cell, so the first models were 14 ps late in
  setup and 10 ps early in hold at the outputs. Delay arcs are now written
  divided by that derate, which the script reads from the constraints.
* With one lumped capacitance on the clock pin, the chip's driving cell
  took 1.0 ps more delay at the early corner than on the block's extracted
  net, which left every output 1.6 ps off in hold at SS against a 1 ps
  tolerance. Each pin now carries the capacitance range of its net (the
  smallest and largest total, wire included), and the timer takes the
  smallest for early delays, as on the block.

The inputs under a bound without clock latency (the resets and
``scan_in``) get the plain setup relation to each clock whose registers
they reach at a data pin, and hold where no exception cuts it. The resets'
paths to ``ahb_hreadyout``, ``ahb_hresp`` and ``sp_result_ready`` are
combinational arcs with the sense that the timer finds. The clock pins get
the clock tree paths, the pulse widths from the timer's pulse width checks
and the shortest period. The models hold the same 5,118 setup and hold arcs
and the same other arcs as the written ones.

Model check, before and after
-----------------------------

``make check-models`` on the same netlist, SPEF and hand-off constraints::

  model slow: 1936 ports compared, largest gap sp_result_warp[3] setup 9.048 ps (tolerance 30.17)
  model slow: pass
  model fast: 1936 ports compared, largest gap sp_result_reg[1] setup 4.376 ps (tolerance 9.73)
  model fast: pass

.. list-table::
   :header-rows: 1

   * - Port, corner
     - Block's hold slack (ps)
     - Written model, r10 (ps)
     - Measured model (ps)
   * - ``ahb_hready``, SS
     - 17.983
     - 10.723
     - 17.786
   * - ``ahb_hsel``, SS
     - 17.650
     - 10.381
     - 17.444
   * - ``ahb_htrans[1]``, SS
     - 16.638
     - 9.363
     - 16.431
   * - ``ahb_hready``, FF
     - -1.177
     - -5.487
     - -1.290
   * - ``ahb_hsel``, FF
     - -1.383
     - -5.699
     - -1.502
   * - ``ahb_htrans[1]``, FF
     - -2.157
     - -6.471
     - -2.276

The hold slacks at FF are those of the check's shell, whose port delays
count from the clock port, not the block's budgeted slack. At the outputs
the measured models stay within 0.25 ps of the block in setup and 0.14 ps in
hold, against -0.79 to +0.23 ps and -0.64 to +0.15 ps for the written ones.
The largest gaps at the inputs (sp_result ports, up to 9.0 ps in setup at
SS) lie on ports whose nets carry 11 to 19 fF, where the tolerance allows
the driving cell's delay on the lumped capacitance. The planted fault
``model_setup_arc_late`` (20 ps on one setup arc) still fails the check
against the measured models: ``model fast: dec_warp[2] setup 535.007446 ps
against 554.963257 ps, tolerance 1.73``.

Against the written models
--------------------------

``make model-compare`` sets the two models side by side at the index points
they share (clock and data slews 0 to 160 ps):

.. list-table::
   :header-rows: 1

   * - Arcs, measured less written
     - SS (ps)
     - FF (ps)
   * - hold of the data inputs, at zero slews
     - -0.01
     - -0.01
   * - hold of the data inputs, any shared point
     - -0.17
     - -0.11
   * - setup of the data inputs, at zero slews
     - -0.91
     - -0.53
   * - setup of the data inputs, any shared point
     - +4.97
     - +5.01
   * - hold of the transfer qualifiers, data rising, at zero slews
     - -7.09
     - -4.21
   * - hold of the transfer qualifiers, data falling, at zero slews
     - -1.70
     - -0.34
   * - setup of the resets and scan inputs, any shared point
     - -8.29
     - -4.33

On the hold arcs, where r11 found the writer and its timer within 0.05 ps
everywhere but at the three qualifiers, the measured arcs agree with the
written ones within 0.01 ps at zero slews, and at the qualifiers they differ
by exactly the gap that r11 measured between the writer and its timer. The
extraction therefore measures what the writer meant to. The larger setup
differences lie at data slews of 160 ps on the heavily loaded sp_result
ports and at ``core_rst_n`` rising; neither was traced.

Interpolation error
-------------------

``make model-interpolation`` measures every table again at the points
midway between its index points and reads the tables there as the timer
does, bilinearly::

  interpolation model_slow: constraint values, largest error -0.795 ps at sp_result_warp[3] core_clk setup rise (7.5, 120)
  interpolation model_slow: edge values, largest error -0.294 ps at ahb_hrdata[0] fabric_clk late fall (15, 0.5)
  interpolation model_slow: pass, allowance 1 ps on delays and constraints
  interpolation model_fast: constraint values, largest error -0.510 ps at sp_result_warp[3] core_clk setup rise (2.5, 120)
  interpolation model_fast: pass, allowance 1 ps on delays and constraints

Each corner compares 507,542 values. The check was seen to fail once, with
the midway measurement standing for the tables and read at the index points,
where it extrapolates (``through values, largest error -1.253 ps``, FAIL).

Abstract
--------

The router's abstract obstructed the block's shapes and left free tracks
between them on M2 to M7. ``flow/abstract.py`` now closes M1 to M7 over the
whole outline but for each signal pin's access, which is the pin shape
grown by 0.072 µm (the technology LEF's spacing to wide metal on M4 and M5);
within that clearance the block's own wires are obstructed as drawn.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Obstruction rectangles
     - On M1 to M7
     - Size (bytes)
   * - written (r10)
     - 12,993
     - 7,692
     - 832,769
   * - closed
     - 7,576
     - 2,275
     - 605,193

The LEF check now requires the closed cover. The written abstract of r10
fails it with 1,001 free areas, the closed one passes, and the planted fault
``opened_abstract_track`` fails it::

  lef: M5: free of obstructions outside the pin access within (72.624,0.156;72.648,114.48)
  lef: FAIL

Not run here
------------

The whole sign-off, the IR analyses and the faults check ran in the release
run r13, not in this working build. The check of the netlist, the six
hand-off constraint files and the scan shift simulation of all 16 chains
from the views passed here again on the rebuilt views.
