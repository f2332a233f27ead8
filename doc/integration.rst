Solofra-ISU integration notes
=============================

Solofra-ISU is the warp issue unit of a shader core, delivered as a hard
block. A shader core holds four copies and the chip 384. Each copy is a flat
block with a core of about 173 by 115 µm, pins on all four edges, one supply,
and a power mesh on M8 and M9 that the chip's bumps land on. Its ports,
payloads and registers are given in the interface specification, and its
architecture, sizes and margins in the specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 46

   * - Port
     - Frequency
     - Used in
     - Notes
   * - ``core_clk``
     - 900 MHz
     - functional mode
     - asynchronous to ``fabric_clk``
   * - ``fabric_clk``
     - 400 MHz
     - functional mode
     - asynchronous to ``core_clk``, clocks the AHB slave
   * - ``test_clk``
     - 400 MHz
     - capture and shift
     - clocks all registers through the four stagger groups while
       ``test_mode`` is high

The block crosses between the core and fabric clocks only through internal
synchronizers, so the two clocks need no relation. The block's timing
assumes the setup and hold uncertainty given in the specification, section
Clocks and modes, and the jitter of the clocks delivered to the block must fit
within it.

The port budgets count from the mean arrival of each clock at the block's
registers, which the timing model gives. The shader core's clock tree must
deliver the same edge to the registers on the other side of each interface
at that time. The block forwards no clock.

Resets
------

Both resets are asynchronous and active low, and each may be asserted alone
at any time while the other domain goes on. Their release is synchronized
inside the block. Both clocks must run for the whole minimum length, because
the registers take a synchronous reset. A reset shorter than its minimum
leaves the block in an undefined state.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Reset
     - Minimum length
     - Reset with it in the shader core
     - Block during the reset
   * - ``core_rst_n``
     - 16 ``fabric_clk`` cycles (40 ns), with ``core_clk`` and ``fabric_clk``
       running
     - decode, the operand collectors, the lanes and the scalar pipe
     - ``dec_ready``, ``wb_ready`` and ``sp_result_ready`` low,
       ``vec_valid`` and ``sp_issue_valid`` low, an AHB access to a core
       register answered with ERROR
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` cycles (40 ns), with ``core_clk`` and ``fabric_clk``
       running
     - the bus masters that can address the block
     - ``ahb_hreadyout`` high with OKAY from the assertion on, before any
       clock edge

A core reset discards all work in flight in the block's core domain. The units
that the table names must discard theirs with it, so that no result of an
instruction dispatched before the reset reaches the block after it.

At power-up both resets are held for at least their minimum length once both
clocks run. Scan leaves the registers in an arbitrary state, so the block
returns from test to functional mode through a reset of both domains.

Scan
----

The block has full scan in 16 chains, four in each of four stagger groups.
``scan_in[4g+3:4g]`` and ``scan_out[4g+3:4g]`` serve the four chains of group
g. Each group shifts at 100 MHz, one ``test_clk`` cycle in four, with its
edges 2.5 ns after those of the group before. The lengths, the group and the
register order of each chain are in the chain description.

The tester runs a test as follows.

#. Raise ``test_mode`` and keep it high for the whole test. The block then
   takes all register clocks from ``test_clk``.
#. Run ``test_clk`` and drive ``scan_sync`` high for one cycle. The counter
   is cleared on the edge at which ``scan_sync`` is high, the cycle that
   follows is phase 0, and the phase then counts 0, 1, 2, 3 and wraps.
#. Change ``scan_in`` and ``scan_en`` only in phase 3. Group g shifts on the
   edge that ends phase g, so a value applied in phase 3 is taken by group 3
   at the end of that phase and by groups 0, 1 and 2 at the ends of the three
   phases that follow.
#. Sample ``scan_out`` of group g in phase g+1, modulo 4.
#. For a capture, drop ``scan_en`` in phase 3. All four groups capture on the
   edge that ends the following phase 0. Raise ``scan_en`` again in a later
   phase 3.

A change of ``scan_en`` in phase 3 takes effect on the edge that ends that
phase. Group 3 therefore shifts at the end of the phase 3 in which
``scan_en`` rises and not at the end of the phase 3 in which it falls, and
each group receives the same number of shift edges between two captures.

While ``test_mode`` is low, ``scan_en`` must be held low, and ``scan_out`` is
zero.
In capture and shift the reset ports bypass the synchronizers and act on their
domains directly, as inputs timed on ``test_clk`` under the tester's control.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Interfaces
     - Partner
   * - north
     - decode
     - decode unit
   * - south
     - writeback, vector dispatch
     - lanes and operand collectors
   * - east
     - scalar issue and scalar result
     - scalar pipe
   * - west
     - AHB-Lite slave, clocks, resets, test
     - fabric, clock and reset generation, test access

The writeback bus runs in lane order with lane 0 at the west end of the south
edge. The LEF view gives the layer and position of each pin. The block routes
signals on M1 to M7 and power on M8 and M9, so no signal of the shader core
can cross it. The budget of each interface is given in the specification,
section Port budgets.

Power and bumps
---------------

The block has one supply, VDD and VSS, shared by its cells and macros, with no
power domains. The bumps have a 50 µm pitch with VDD and VSS alternating in
both directions. Each bump must land on a pad of at least 16 by 16 µm in the
chip's pad layer above the block, joined by vias to the block's M9 straps of
the bump's own rail under the pad. The block's M8 and M9 mesh repeats every
6 µm, with VDD and VSS straps 2 µm wide and 1 µm apart, so a 16 µm pad covers
at least two M9 straps of each rail at any offset. The limit of 3% static drop
per rail at 1.25 times each workload's power covers the path from the pads to
the cells. The package, the bumps and the pads themselves are outside it.
Each copy is analysed with only the bumps over its core, and each pad is
modelled as five feed points, 3.5 µm apart, on every M9 strap of its rail
under it.

A copy may lie at any offset against the bump grid. The offset is given by
dx, the distance from the west core edge to the first bump column over the
core, and dy, the distance from the south core edge to the first bump row,
each between 0 and 50 µm. The core edges are those of the cell rows, 167.6 by
110.2 µm. A bump centred on a core edge counts as outside. The bump count
depends on the offset as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - dx (µm)
     - dy (µm)
     - Columns x rows
     - Bumps
     - VDD bumps
   * - under 17.6
     - under 10.2
     - 4 x 3
     - 12
     - 6
   * - under 17.6
     - 10.2 to 50
     - 4 x 2
     - 8
     - 4
   * - 17.6 to 50
     - under 10.2
     - 3 x 3
     - 9
     - 4 or 5
   * - 17.6 to 50
     - 10.2 to 50
     - 3 x 2
     - 6
     - 3

The IR analyses cover the worst row of this table at both ends of its range
in each direction and in both polarities, in these placements.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 30 28

   * - Placement
     - dx (µm)
     - dy (µm)
     - Edges 50 µm from the nearest bumps
     - Bump at (dx, dy)
   * - 1, 2
     - 17.6
     - 10.2
     - east, north
     - VDD, VSS
   * - 3, 4
     - 17.6
     - 50
     - east, south
     - VDD, VSS
   * - 5, 6
     - 50
     - 10.2
     - west, north
     - VDD, VSS
   * - 7, 8
     - 50
     - 50
     - west, south
     - VDD, VSS

Both analyses meet the limit at every placement (run r05). The largest
functional drop is 2.31% on VDD at placement 5, and the largest shift drop
0.42%, against 2.4% at the simulated power. The functional figures count the
memories at the power of their placeholder views plus the specification's
1.6 mW each, so they overstate the memories' share.

Hand-off views
--------------

The hand-off comes from one clean build of the project. ``make views`` writes
the views below into ``build/views``, and the IR reports come from ``make
ir-placements``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - layout of the block
   * - LEF
     - abstract with pins, supply pins and routing obstructions
   * - Liberty
     - timing model at SS and FF in functional mode, each written in a
       session of its own and without the constraints' driving cell, so the
       shader core's own drivers are not counted twice; it leaves out the
       exceptions that name an end point, such as the crossing bounds, and
       can be tighter than the block there
   * - netlist
     - final netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics; the kit's extraction rules have one corner,
       so one file serves SS and FF
   * - SDC
     - constraints of each mode; they take the port budgets from the mean
       clock arrival through the sign-off tool's SDC helper
   * - chain description
     - group, ports, length and register order of each chain, and the
       inversion of each register against the bit shifted in at ``scan_in``
       (the kit's scan flop has only an inverted output, so each register
       holds the inverse of the one before it)
   * - IR reports
     - functional and shift analyses at each of the eight placements

Paths through the SRAM macros rest on typical-only timing views derated by
10%, so the timing model's figures on those paths are estimates.
