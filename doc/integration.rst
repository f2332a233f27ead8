Solofra-ISU integration notes
=============================

Solofra-ISU is the warp issue unit of a shader core, delivered as a hard
block. A shader core holds four copies and the chip 384. This manual covers
release 1.0.1 of the block (top module ``solofra_isu``), a flat ASAP7 layout of
171.72 by 114.48 µm with pins on all four edges, one supply, and a power mesh
on M8 and M9 that the chip's bumps land on. Its ports, payloads and registers
are defined in the interface specification, and its architecture, sizes and
margins in the specification.

The figures in this manual come from run r13, the whole sign-off of a clean
rebuild of commit e30eec7 with the release bars. Revision 1.1, an ECO on that
layout, revision 1.2, a new layout with lower power, and revision 1.3, its
1 GHz speed grade, are described in their own sections, with figures from
runs r15, r17 and r24.

Hand-off views
--------------

``make views`` writes the views of the final layout into one folder,
``build/views``, and ``make check-views`` checks them. ``make signoff`` runs
both after the sign-off and the IR analyses, so the views of a release come
from the build that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Content
     - Check
   * - GDS
     - layout with the kit's cells, the memories as empty cells
     - the stream that the sign-off judged with the kit's DRC and LVS decks
       and compared with the routed database
   * - LEF
     - abstract with the cell size, each signal pin, the VDD and VSS pins
       on the M9 straps, and obstructions on M1 to M9 (see Abstract)
     - compared with the final DEF and GDS in cell size, in the name,
       direction, layer and box of each pin, in the supply pins and in the
       obstructions, which must cover all metal of the layout and, on M1 to
       M7, the whole outline outside the pin access
   * - Liberty
     - timing models at SS and FF in functional mode, each measured on the
       routed block in a separate session and without the driving cell of
       the port budgets (see Timing models)
     - read back into the timer and compared at each port with the block's
       timing at that corner (see Timing model tolerance)
   * - netlist
     - final netlist with the scan chains stitched
     - equal in instances, masters and connections to the final DEF that the
       sign-off judged
   * - SPEF
     - parasitics of the final layout, one file for both corners
     - read with the netlist by the SDC check
   * - SDC
     - constraints of the ``func``, ``capture`` and ``shift`` modes, one file
       for each mode and corner, with the port delays written as numbers from
       a register near that corner's mean clock arrival
     - read back with the netlist and SPEF, each gives the same worst setup
       and hold slack as the project's constraints in its mode and corner,
       and the same slack at every port within 1 ps
   * - chain description
     - group, ports and length of each chain, and its cells in order from
       ``scan_in`` to ``scan_out`` with the inversion of each
     - read by the scan shift simulation of all chains on the final netlist
   * - IR reports
     - functional and shift analyses at the worst placement of each (5 and 3
       in run r13), with a table of all eight placements
     - written by the sign-off's IR runs, and ``make views`` fails without
       them

The views leave out the following.

* The timing models leave out the exceptions, which are the bounds of the
  crossings between ``core_clk`` and ``fabric_clk`` and of the paths from
  the resets and ``scan_in``. A port path under such a bound is timed in the
  model as an ordinary path (see Timing model tolerance).
* The timing models cover functional mode only. Capture and shift are timed
  from the netlist, SPEF and SDC.
* The memories have typical timing views only, derated by 10% in the
  constraints, and placeholder layouts. Timing, power and IR figures that rest
  on them are estimates, and the chip must merge the real memory layouts
  into their empty cells in the GDS.
* The kit has one set of extraction rules, so one SPEF serves SS and FF.
* The LEF gives no via access to a signal pin. Each pin is reached on its
  own layer from outside the block edge (see Abstract).
* The hand-off SDC carries no comments, so the reasons for its exceptions
  stand only in the project's constraints, which give one for each.
* The netlist leaves out the physical cells (taps and fillers) and the
  supply connections, which the DEF and GDS hold.

Abstract
~~~~~~~~

The obstructions of the LEF close M1 to M7 over the whole outline, because
the block's timing counts no wire above it. Only the access of each signal
pin is left open: the pin shape and a clearance of 0.072 µm around it, which
is the spacing that the kit's technology LEF requires between a wire and
metal wider than 24 nm on M4 and M5. Within that clearance the block's own
wires are obstructed as drawn. A pin is therefore reached on its layer (M4 on
the east and west edges, M5 on the north and south edges) by a wire that
enters from outside the block edge. On M8 and M9 the obstructions cover the
power mesh, whose M9 straps are the VDD and VSS pins.

Timing models
~~~~~~~~~~~~~

Each model is measured on the routed block with the timer that the model
check uses, under the functional constraints without clock uncertainty. The
setup constraint of an input is the period less its setup slack, and the
hold constraint its negated hold slack, with the data at the port and the
clock edge at the clock port both at 0 ps. The tables run over clock and
data slews of 0 to 320 ps and loads of 0 to 80 fF, and each input carries
the capacitance range of its net, wire included. The clock to output arcs
hold the block's late and early delays divided by the constraints' derate
(1.05 late, 0.95 early), because the chip's timing derates a model's delay
arcs again. Each clock pin carries the clock tree paths, the shortest pulse
width and, for ``core_clk`` and ``fabric_clk``, the shortest period of the
block's own paths. The resets and ``scan_in`` get the ordinary setup
relation to each clock whose registers they reach, and ``scan_in`` its hold
relation. The paths from the resets to ``ahb_hreadyout``, ``ahb_hresp`` and
``sp_result_ready`` are combinational arcs.

Read between the index points, the tables are off by at most 0.80 ps at SS
and 0.51 ps at FF (run r12).

Timing model tolerance
~~~~~~~~~~~~~~~~~~~~~~

The model check places each model in a shell netlist with the block's ports
and times it under the functional hand-off constraints, with the port delays
counted from the clock ports. The same constraints time the final netlist
with its SPEF. At every data port the worst setup and hold slack of the two
must agree within the tolerance of that port.

The model gives each input a lumped pin capacitance, where the netlist loads
the budget's driving cell with the resistance and capacitance of the net
behind the port. The difference in the driver's delay is bounded by the
driver's delay per fF times the port's capacitance in the model, and the
check measures that slope by a step of 10 fF on one port (1.59 ps/fF at SS and
0.76 ps/fF at FF). Table interpolation adds a smaller part, which the check
bounds by 1 ps. That figure is not derived: it is the largest gap seen with
no driving cell (0.84 ps), rounded up. The tolerance at a port is therefore
1 ps plus the slope times the port's capacitance. Outputs carry no pin
capacitance in the models, so their tolerance is 1 ps.

The clock ports and the 18 ports whose paths are bounded by
``set_max_delay -ignore_clock_latency`` (``core_rst_n``, ``fabric_rst_n`` and
``scan_in``) are left out of the comparison and listed with their gaps by the
check. The model times them as ordinary paths with the clock latency, so it
is optimistic there (by up to 287 ps at SS on ``scan_in``) and the chip must
take their bounds from the interface specification.

Clocks
------

The block takes three clocks at its west edge and forwards none. The core and
fabric clocks are asynchronous to each other and cross only through the
block's synchronizers. The jitter of each clock at the block must fit within
the uncertainty given in the specification, section Clocks and modes.

``core_clk`` feeds four clock roots, one at the centre of each stagger group
(``u_clock_test.u_core_root_0`` to ``u_core_root_3``), and ``fabric_clk``
feeds one root in group 0 (``u_clock_test.u_fabric_root``). Each root is a
clock mux that passes the group's test clock while ``test_mode`` is high.
``test_clk`` clocks the stagger phase counter, and the four stagger gates
derive the group clocks of capture and shift from it. The project's clock
report measured these insertion delays from the port to the register clock
pins on the final layout of run r13.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 26 26

   * - Clock
     - Modes
     - Registers
     - Insertion at SS (ps)
     - Insertion at FF (ps)
   * - ``core_clk``
     - func
     - 10,563
     - 281.6 to 322.2, mean 295.6
     - 169.6 to 195.0, mean 177.9
   * - ``fabric_clk``
     - func
     - 86
     - 92.3 to 99.5, mean 98.5
     - 55.5 to 60.9, mean 59.6
   * - ``test_clk``
     - all
     - 2 (phase counter)
     - 322.3
     - 187.7
   * - ``group_clk0`` to ``group_clk3``
     - capture, shift
     - 2,658 to 2,671 each
     - 303.8 to 380.5, clock means 331.7 to 359.9
     - 175.9 to 223.8, clock means 197.7 to 213.1

The timing models hold these delays in their arcs, which count from the clock
ports. The shader core's tree must therefore reach the block's clock port
earlier than the partner registers by about the mean insertion delay.

Port timing
-----------

A port budget is the part of the cycle that the shader core takes outside the
block, on inputs and outputs alike. The budgets, which the table repeats from
the specification, section Port budgets, count from the mean clock arrival at
the block's port registers. In run r13 that arrival was 292.9 ps at SS and
177.0 ps at FF for ``core_clk``, 98.1 and 59.3 ps for ``fabric_clk``, and
321.6 and 187.4 ps for ``test_clk`` at the phase counter. Every port register
lay within 29.0 ps of the mean of its clock.

The block's timing assumes that a ``BUFx4_ASAP7_75t_L`` of the kit drives
each input and that each output drives 5 fF. Hold is checked with no delay
outside the block, so the hold slack is what is left for the chip's clock skew
against the mean arrival, beyond the chip's clock-to-output and wire delay. The
table gives the worst slack in run r13 of the paths that start at the inputs
and of those that end at the outputs of each interface.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 25 25

   * - Interface
     - Clock
     - Budget (ps)
     - Setup slack at SS, in and out (ps)
     - Hold slack at FF, in and out (ps)
   * - decode
     - ``core_clk``
     - 400
     - 81.4, 520.1
     - 43.9, 50.0
   * - writeback
     - ``core_clk``
     - 580
     - 134.0, 329.5
     - 36.9, 66.2
   * - vector dispatch
     - ``core_clk``
     - 560
     - 38.1, 313.2
     - 39.2, 38.3
   * - scalar pipe
     - ``core_clk``
     - 420
     - 69.9, 336.8
     - 41.0, 42.0
   * - control (AHB)
     - ``fabric_clk``
     - 1,100
     - 921.6, 1,098.5
     - 18.9, 48.3
   * - every port in capture and shift
     - ``test_clk``
     - 1,000
     - 237.6, 125.2
     - 7.0, 38.8

The pin edges and layers are given in the specification, sections Floorplan
and Pins per edge, and the LEF gives the position of each pin. The writeback
bus runs in lane order with lane 0 at the west end of the south edge.

Resets
------

Both resets are asynchronous and active low. Each pin asserts its domain's
reset net at once, before any clock edge, and the net is released through a
two-stage synchronizer. The effect of each reset at the ports, its minimum
length and the state it leaves are given in the interface specification,
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Reset
     - Reset with it in the shader core
     - Timing in functional mode (run r13)
   * - ``core_rst_n``
     - decode, the operand collectors, the lanes and the scalar pipe
     - assertion reaches all core registers within one ``core_clk`` period,
       recovery slack 705 ps at SS
   * - ``fabric_rst_n``
     - the bus masters that can address the block
     - assertion reaches all fabric registers within one ``fabric_clk``
       period, recovery slack 2,360 ps at SS

At power-up both resets are held for at least their minimum length, with
both clocks running. In capture and shift both reset pins bypass their
synchronizers and are timed like any other input on ``test_clk``.

Power and bumps
---------------

The block has one supply, VDD and VSS, shared by its cells and memories, with
no power domains. The power of each workload in run r13, at the typical
corner with the activity of its testbench run, is as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 28 16 18 18

   * - Workload
     - Testbench run
     - Power (mW)
     - Memories (mW)
     - Leakage (mW)
   * - functional peak
     - ``test=workload``
     - 53.2
     - 39.9
     - 1.25
   * - scan shift
     - ``test=shift``, 200 shifts after the chains are full
     - 10.3
     - 4.75
     - 1.24

The memories count at the power of the kit's placeholder views plus the
specification's figure per memory, which alone gives 14.4 mW in the functional
workload, so their share is overstated. The activity comes from simulations
without cell delays, so glitch power is not counted.

The bumps have a 50 µm pitch, with VDD and VSS alternating in both directions.
Each bump must land on a pad of at least 16 by 16 µm in the chip's pad layer,
joined by vias to the block's M9 straps of the bump's rail under it. The M8 and
M9 mesh repeats at a 6 µm pitch with straps 2 µm wide and 1 µm apart, so such a
pad covers at least two M9 straps of each rail at any offset. The limit of 3%
static drop per rail at 1.25 times each workload's power, or 2.4% at the power
above, covers the path from the pads to the cells. The drop in the package, the
bumps and the pads adds to it and must be budgeted by the chip. Each pad is
modelled as five feed points, 3.5 µm apart, on each M9 strap of its rail under
it, and each copy is analysed with only the bumps over its core.

A copy may lie at any offset against the bump grid. The offset is given by
dx, the distance from the west core edge to the first bump column over the
core, and dy, from the south core edge to the first bump row, each between 0
and 50 µm. The core edges are those of the cell rows, 167.6 by 110.2 µm, and
a bump centred on a core edge counts as outside. Where dx is at least 17.6 µm
and dy at least 10.2 µm, only three columns and two rows of bumps lie over
the core, three of them VDD, which is the worst case. Smaller offsets give 8,
9 or 12 bumps. The IR analyses cover the worst case at both ends of its range
in each direction and in both polarities, in eight placements. Both workloads
met the limit at all of them in run r13.

.. list-table::
   :header-rows: 1
   :widths: 11 9 9 12 21 19 19

   * - Placement
     - dx (µm)
     - dy (µm)
     - Bump at (dx, dy)
     - Edges 50 µm from the nearest bumps
     - Functional drop, VDD and VSS (%)
     - Shift drop, VDD and VSS (%)
   * - 1
     - 17.6
     - 10.2
     - VDD
     - east, north
     - 2.13, 1.51
     - 0.39, 0.31
   * - 2
     - 17.6
     - 10.2
     - VSS
     - east, north
     - 1.37, 2.15
     - 0.28, 0.41
   * - 3
     - 17.6
     - 50
     - VDD
     - east, south
     - 1.43, 1.99
     - 0.29, 0.43
   * - 4
     - 17.6
     - 50
     - VSS
     - east, south
     - 2.00, 1.47
     - 0.43, 0.30
   * - 5
     - 50
     - 10.2
     - VDD
     - west, north
     - 2.31, 1.43
     - 0.41, 0.28
   * - 6
     - 50
     - 10.2
     - VSS
     - west, north
     - 1.59, 2.28
     - 0.29, 0.42
   * - 7
     - 50
     - 50
     - VDD
     - west, south
     - 1.62, 1.92
     - 0.30, 0.37
   * - 8
     - 50
     - 50
     - VSS
     - west, south
     - 2.00, 1.46
     - 0.39, 0.28

The largest functional drop lies at affine register file bank 3
(``u_operand.g_bank[3]``). The static shift analysis averages the staggered
edges over the window, so the peak current of one group's edge is not judged.

Scan
----

The block has full scan in 16 chains, four in each stagger group, and
``scan_in[4g+3:4g]`` and ``scan_out[4g+3:4g]`` serve the chains of group g.
In run r13 each chain holds 664 or 665 cells, and one lockup latch in group 0
joins the fabric tree to a core tree. The kit's scan flop has only an inverted
output, so each cell holds the inverse of the one before it, as the chain
description records.

The phases of the stagger counter, and the phases in which each group shifts
and captures and the tester may change inputs and sample outputs, are defined
in the interface specification, section Scan phase. A test runs as follows.

#. With both resets asserted, raise ``test_mode`` and keep it high.
#. Drive ``scan_sync`` high for one ``test_clk`` cycle. The counter is cleared
   at that edge and the next cycle is phase 0, so all copies of the block
   take the same phase.
#. Shift with ``scan_en`` high. A load takes one shift of each group per cell
   of the longest chain, 665 shifts or 2,660 ``test_clk`` cycles in run r13.
#. Capture by dropping ``scan_en`` in phase 3, and raise it again in a later
   phase 3.
#. Return to functional mode through a reset of both domains, because a shift
   or a capture replaces the content of all registers.

Every port has a budget of 1.0 ns on ``test_clk`` in capture and shift, and
the test ports have it in functional mode too. ``scan_en`` is held constant in
functional mode and in shift. In capture it is timed with the 1.0 ns budget
from any ``test_clk`` edge to the next edge of a group clock, one ``test_clk``
period later, which covers a change in phase 3. Its tree of four buffer levels
delays it by 245.1 to 419.8 ps at SS and 132.4 to 249.1 ps at FF, and in run
r13 its worst setup slack is +622.3 ps at SS and its worst hold slack +47.3 ps
at FF.

Revision 1.1
------------

Revision 1.1 adds the counter freeze bit, ``CTRL[2]``, and changes ``ID`` to
0x4953_5502 (interface specification, Register map and Counter freeze). It
is built as an ECO on release 1.0.1's routed layout, so that the chip can
take it without a new floorplan or grid.

For the chip the revision changes the following.

* Software must write the reserved bits of ``CTRL`` as zero, since a one in
  bit 2 now freezes the counters. It can read the revision from the low
  byte of ``ID`` (0x01 for release 1.0.1, 0x02 for revision 1.1).
* Every view is written again from the ECO's layout. ``make
  signoff-freeze`` writes them into ``build/eco/tree/build/views``, under
  the same names as the release's views, and checks them as ``make
  signoff`` does for the release.
* Chain 2 of group 0 ends in the freeze flop and holds 665 cells instead of
  664, and its ``scan_out[2]`` has the opposite output parity. A load takes
  665 shifts, as before.

In run r15 the revision's sign-off timing is +25.1 ps setup in func and
+81.8 ps in capture and shift at SS, and +5.4 ps hold at FF in every mode.
The capture and shift figure is 43.4 ps below the release's, on the path
from ``core_rst_n`` to ``sp_result_ready``, whose budget of 1.0 ns it still
meets. The IR drops, the clock latencies and the timing models are within a
few tenths of the release's.

The following stay as they are: the ports and their pin shapes, layers and
order, the outline, the power mesh on M8 and M9 and so the bump placements,
the constraints of all three modes, the place of every release cell, and
the clock tree, which gains the freeze flop as one sink. The sign-off of the
revision checks each of these against the release's final layout.

Revision 1.2
------------

Revision 1.2 keeps the function, the register map (``ID`` still reads
0x4953_5502) and the ports of revision 1.1, and lowers the power of the
functional workload. It is a new layout built from the sources, so every
view is written again, and ``make signoff`` at the revision's commit writes
them into ``build/views`` under the same names.

For the chip the revision changes the following.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1.1 (r15, clock figures of release 1.0.1's tree, r13)
     - Revision 1.2 (r16, r17)
   * - functional workload
     - 53.2 mW
     - 51.6 mW
   * - scan shift workload
     - 10.3 mW
     - 10.1 mW
   * - ``core_clk`` insertion at SS
     - 281.6 to 322.2 ps, mean 295.6
     - 279.4 to 322.7 ps, mean 295.5
   * - ``core_clk`` insertion at FF
     - 169.6 to 195.0 ps, mean 177.9
     - 165.2 to 195.8 ps, mean 176.5
   * - ``fabric_clk`` insertion at SS
     - 92.3 to 99.5 ps, mean 98.5
     - 98.0 to 113.1 ps, mean 107.4
   * - group clocks at SS, capture and shift
     - 303.8 to 380.5 ps, clock means 331.7 to 359.9
     - 309.0 to 388.8 ps, clock means 344.4 to 362.6
   * - hold at FF inside the block
     - +5.4 ps
     - +6.5 ps
   * - cells in each scan chain
     - 664 or 665
     - 665 or 666
   * - ``scan_en`` tree delay at SS
     - 245.1 to 419.8 ps
     - 208.6 to 352.4 ps

A load now takes 666 shifts, 2,664 ``test_clk`` cycles. The timing models
carry the new insertion delays in their arcs, so the shader core's tree
should be balanced to the new means, 0.1 ps earlier for ``core_clk`` and
8.9 ps later for ``fabric_clk`` at SS. The chain description lists the new
order of the cells in every chain.

The following stay as they are: the ports and their pin shapes, layers and
order, the outline, the power mesh on M8 and M9 and so the bump placements,
the constraints of all three modes, the register map and the behaviour at
every port.

Revision 1.3
------------

Revision 1.3 is a 1 GHz speed grade of revision 1.2. It keeps the ports
and their pin shapes, layers and order, the outline, the macros and their
places, the power mesh on M8 and M9 and so the bump placements, the
register map (``ID`` still reads 0x4953_5502) and the behaviour at every
port in every cycle, except for outcomes of the interface's Meeting
requests table and the cycle in which an issue is counted. A source whose
register gets a uniform or affine write while its bank read waits shows
that write's tag with its value, and the instruction leaves for the port
that the tags it shows give, once that port has a free queue place, and a
scalar result of a register stands
against a vector writeback of it in the same cycle. These arise only from a
writeback of a register with no result pending or from a fault of the
shader core. An issue is counted as the instruction leaves the register
read stage, so a bank conflict that holds it delays its count by as many
cycles as it delays its dispatch. A shader core can take either
grade into the same place, and its performance model does not change. The revision is a new
layout built from the sources, so every view is written again, and ``make
signoff`` at the revision's commit writes them into ``build/views`` under
the same names.

For the chip the revision changes the following.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision 1.2 (r17)
     - Revision 1.3 (r24)
   * - ``core_clk`` period at SS
     - 1.111 ns
     - 1.000 ns
   * - functional workload
     - 51.6 mW
     - 57.2 mW
   * - scan shift workload
     - 10.1 mW
     - 10.4 mW
   * - worst static drop, functional
     - 2.23% (VDD, placement 5)
     - 2.34% (VDD, placement 5)
   * - ``core_clk`` insertion at SS
     - 279.4 to 322.7 ps, mean 295.5
     - 283.3 to 322.7 ps, mean 299.1
   * - ``core_clk`` insertion at FF
     - 165.2 to 195.8 ps, mean 176.5
     - 168.2 to 192.7 ps, mean 179.9
   * - ``fabric_clk`` insertion at SS
     - 98.0 to 113.1 ps, mean 107.4
     - 93.3 to 107.0 ps, mean 102.3
   * - hold at FF inside the block
     - +6.5 ps
     - +4.9 ps (capture and shift), +5.7 ps (func)
   * - cells in each scan chain
     - 665 or 666
     - 666

The port budgets stay in picoseconds, so each interface gives the block the
same delay outside it as before, and the block's share of the core cycle
shrinks by 111 ps. The hand-off constraints and the timing models carry the
1.000 ns period, the new insertion delays in their arcs and the new port
timing; the shader core's tree should be balanced to the new means. The
functional power is the energy of a cycle at the shorter period, with each
memory at 1.78 mW when accessed every cycle. The chain description lists
the new order of the cells in every chain. The constraints of capture and
shift are unchanged.

Release status
--------------

Revision 1.3 is not yet released. Its working build, run r24, gave SIGNOFF
PASS for ``isu_1ghz`` with both goals met (57.2 mW and +27.1 ps), but the
shift workload takes 10.4 mW against the 10.3 mW that the revision keeps
from revision 1.1, and the release run from a clean checkout with the
release bars has not been run. Its figures above are those of r24. The
worst functional drop, 2.34% against 2.4%, leaves little room for a chip
whose bumps or package add to it, and hold at FF, +4.9 ps inside the block,
leaves little for the chip's flat timing.

Revision 1.2 is commit 1c2dce3, and it is signed off. Run r17, a ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit with
an empty build folder, gave SIGNOFF PASS for ``isu`` with 30 checks passed,
and every check of the project passed: both IR analyses at all eight
placements (worst 2.23% functional and 0.42% shift), the shift power bound,
the clock report, the targets on the final layout, the checks of every view,
the five planted view faults and the scan shift simulation of all 16 chains
from the views. The functional workload takes 51.6 mW.

Revision 1.1 is commit 5fbd9eb, and it is signed off. Run r15, a ``make
signoff-freeze SIGNOFF_FLAGS=--release`` from a clean checkout of that commit
with an empty build folder, rebuilt release 1.0.1's layout with its final
DEF unchanged, ran the ECO and gave SIGNOFF PASS for ``isu_freeze``, and
every check of the project passed on the ECO's layout.

Release 1.0.1 is commit e30eec7, and it is signed off. Run r13, a
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that
commit with an empty build folder, gave SIGNOFF PASS with 30 checks passed,
and every check of the project passed: both IR analyses at all eight
placements, the clock report, the targets on the final layout, the checks of
every view, the five planted view faults and the scan shift simulation of all
16 chains from the views. Its layout is byte for byte that of release 1.0.

Release 1.0 (commit 3b82c3c, run r10) was not signed off. Its timing models,
written by the router's own model writer, were 4.3 ps (FF) and 7.3 ps (SS)
pessimistic in hold at ``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans[1]``,
because the writer times the path from these inputs into the error response
register shorter than its own timer (run r11), so the model check and the
fault that needs it failed. Release 1.0.1 measures the models with the timer
instead (run r12) and closes M1 to M7 in the abstract. Its models agree with
the block within 0.21 ps at those three inputs. Release 1.0's views should
be replaced by those of release 1.0.1.

In release 1.0.1, hold at FF is +4.7 ps inside the block, on a scan hop in
group 2, after hold repair with a margin of 6 ps, and +6.5 ps in revision
1.2. The chip's flat timing, with its clock tree and extraction, must
confirm it. The functional drop at placement 5 is 2.31% in release 1.0.1 and
2.23% in revision 1.2, against 2.4%, with the memories counted
pessimistically.
