r05: power mesh for any bump offset, shift workload, second whole sign-off
==========================================================================

This run closes the misses of r04 and records the first whole sign-off of a
layout built from committed scripts (``make gds``, then ``signoff run
signoff/isu.toml --record``, then both IR analyses at all eight bump
placements with ``make ir-placements``).

Scan input paths
----------------

In r04 the functional constraints timed ``scan_in`` on ``test_clk`` into the
scan input of each chain's first flop, 15 paths at -1.043 ns setup, and hold
repair left their capture and shift hold misses (-40.3 ps) alone, since
padding them would have deepened the setup miss. With ``scan_en`` held at 0 no
flop selects its scan input in functional mode. A first whole sign-off with
``set_false_path -setup -from [get_ports scan_in*]`` closed every timing
scene, but its constrained check failed, since the paths then crossed from
``test_clk`` to the core and fabric clocks without a bound::

    fail crossings/func: test_clk to core_clk: no bound on the paths to u_control.acknowledge$_SDFFE_PP0P_/SI, u_control.response_read_data[30]$_DFFE_PP_/SI and 13 more; test_clk to fabric_clk: no bound on the paths to u_control.u_ahb_slave.read_data_out[20]$_SDFFE_PP0P_/SI

The functional constraints now bound them with ``set_max_delay 2500
-ignore_clock_latency -from [get_ports scan_in*]``, one ``test_clk`` period,
with that reason. The hold check of these paths stays. The scan input port
buffers are kept (dont_touch), since setup repair took them off these paths
before. The new bound changed the timing-driven placement, so the layout was
built again and the whole sign-off and the IR analyses were run again on it.

The two clock-gate scan enable pins at 0.3227 ns slew (limit 0.32) sat at the
end of a long branch of the ``scan_en`` tree, which no mode times because
every mode holds ``scan_en`` by case analysis. The clock-tree stage now lifts
that case analysis for one design repair pass on the test control nets, and
every design repair keeps a slew margin of 10%.

Power mesh
----------

A copy may sit at any offset against the 50 um bump grid, and the worst
offsets leave three bumps of each rail over the core. Each bump is modelled as
a 16 um pad that the chip joins to the M9 straps of its rail under it, five
feed points on each such strap (``flow/bumps.py`` writes them for the eight
placements of the integration notes). Four meshes were tried on the same
placement and routing flow; the first three are not kept.

.. list-table::
   :header-rows: 1

   * - Mesh
     - Worst drop, functional, placement 1
     - Worst drop, any placement
   * - M8 and M9 1.6 um straps, one of each rail every 50 um (r04)
     - no figure: no pad lies over a strap of its rail
     -
   * - M8 and M9 1.6 um straps every 10.8 um
     - 5.63% VDD, 3.41% VSS
     - not run
   * - M8 and M9 2.0 um straps every 6 um
     - 2.70% VDD, 2.02% VSS
     - not run
   * - as above, with M6 0.544 um and M7 every 5.4 um
     - 2.30% VDD, 1.65% VSS
     - 2.49% VDD at placement 5, 2.45% VSS at placement 6
   * - as above, with the memories' own M5 straps 0.312 um wide every
       2.7 um
     - not run
     - 2.39% VDD at placement 5, 2.34% VSS at placement 6
   * - as above, with those straps every 1.35 um (kept)
     - 2.13% VDD, 1.51% VSS
     - 2.31% VDD at placement 5

Lines from the functional analysis of the third mesh at placement 5::

    fail drop/VDD: 2.4876 % (at most 2.4), 17.4 mV at u_operand.g_bank[3].u_arf_bank.u_macro (27.692, 101.52)
    pass drop/VSS: 1.5753 % (at most 2.4), 11 mV at u_operand.g_bank[3].u_arf_bank.u_macro (27.692, 101.136)

The drop is lateral. Under a bump the cells see 3 to 5 mV, and the drop grows
with the distance to the nearest pad of the rail, up to about 90 um at the
worst placements. M8 and M9 are at their densest (the widest strap, 2 um,
with the least spacing, 1 um), so the last steps widened M6 and doubled M7,
and then strengthened the memories' own straps. The worst point is always
a register file bank. The analysis draws each memory's current at its centre,
and the memories' M5 straps, 0.12 um wide, carried it there from the M6
straps 5.4 um apart, which added 2 to 3 mV over the cells around the bank.

The kept mesh meets the limit at all eight placements of both workloads
(``make -j 3 ir-placements`` on the final layout), at the power of each
workload's run, 53.2 mW
for the functional workload and 10.3 mW for the steady shift window.

.. list-table::
   :header-rows: 1

   * - Placement
     - Functional VDD
     - Functional VSS
     - Shift VDD
     - Shift VSS
   * - 1
     - 2.13%
     - 1.51%
     - 0.39%
     - 0.30%
   * - 2
     - 1.37%
     - 2.15%
     - 0.28%
     - 0.40%
   * - 3
     - 1.43%
     - 2.00%
     - 0.28%
     - 0.42%
   * - 4
     - 1.98%
     - 1.47%
     - 0.42%
     - 0.29%
   * - 5
     - 2.31%
     - 1.42%
     - 0.41%
     - 0.28%
   * - 6
     - 1.59%
     - 2.28%
     - 0.29%
     - 0.42%
   * - 7
     - 1.62%
     - 1.93%
     - 0.30%
     - 0.37%
   * - 8
     - 1.99%
     - 1.45%
     - 0.38%
     - 0.28%

The margin at placement 5 is small (2.31% against 2.4%), and its worst point
is bank 3, so a later change to the grid or the memories' placement must be
checked there first. The static shift figure is small because the analysis
averages the staggered edges over the window; the peak current of a group's
edge is not judged by a static analysis.

The analyses count each memory at the power of its timing view plus the
specification's figure (1.6 mW active, 0.1 mW idle). The kit's placeholder
views already give 2.56 mW for a bank and 5.0 mW for the instruction buffer
at the functional workload, so the memories count 39.9 mW where the
specification's rule gives 14.4 mW. The analysis is pessimistic by that
much, and the figures above pass under it.

Shift run
---------

The bench's ``test=shift`` expected the dispatch valids to stay low while the
chains shift. On the final netlist the chains load those registers with
pattern data, so the run failed from every start; the expectation held only
for the RTL, which has no chains. The interface specification now states that
shifting replaces every register's content and that functional mode is entered
again through a reset of both domains. The run fills the chains with 720
shifts and then shifts 200 more between the figures ``shift_window_start_ns``
and ``shift_window_end_ns``, the window that gives the shift analysis its
activity. Through the whole run it checks that each group's ``scan_out``
changes only on the edge that ends the group's phase while shifting, and only
on the edge that ends phase 0 otherwise. With the phase of the check moved one
step on purpose, the run fails on the final netlist::

    BENCH FAIL 20 errors, first: cycle 564: shift: scan_out of group 3 changed from f to 0 on the edge that ended phase 3

The first version of the new run checked every group against its shift phase
also after ``scan_en`` fell, and failed on the final netlist at the capture
edge that ends phase 0; the check now follows ``scan_en``. The run passes on
the RTL and on the final netlist from all four starts.

Sign-off
--------

The layout was built by ``make gds`` from the scripts of commit da5e0f1, and
``signoff run signoff/isu.toml --record`` gave::

    SIGNOFF PASS isu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The capture and shift timing audits took about 70 minutes each, within the
time-outs of four times the default. ``runs/signoff.csv`` holds the run's
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup, func at SS
     - -1,043 ps (scan inputs), +118 ps otherwise
     - +78.7 ps
   * - setup, capture and shift at SS
     - +216 ps
     - +129.8 ps
   * - hold, worst of all modes and corners
     - -40.3 ps (scan inputs, SS)
     - +2.6 ps (FF)
   * - largest drop, functional, eight placements
     - no figure
     - 2.31%
   * - largest drop, shift, eight placements
     - not run
     - 0.42%
   * - power, functional workload
     - 53.5 mW
     - 53.2 mW
   * - cell area, routed
     - 9,116 um2
     - 9,145 um2
   * - hold buffers, share of cell area
     - 4.91%
     - 4.98%
   * - SLVT share
     - 13.5%
     - 2.1%
   * - router violations, DRC
     - 0, pass
     - 0, pass

The project's own checks pass on the same layout: ``make clock-report``
(spread of the four group means 8.0 ps in func and 11.6 ps in capture at SS,
against 55.6 and 125 ps), ``make check-final`` (every floorplan, scan and cell
target, hold buffers 4.98% and SLVT 2.1%), and ``make scan-sim-final`` (16 of
16 chains). The hold-buffer check was seen to fail once, on this layout with
its bound set to 5%.

Not run: ``make signoff`` from a clean checkout, which rebuilds everything and
runs all of these in one go. Hold at FF (+2.6 ps) and the functional drop at
placement 5 (2.31%) leave little margin.

The routed layout and the congestion map of this run are
``doc/images/routed.png`` and ``runs/r05_congestion.png``.
