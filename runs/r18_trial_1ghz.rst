r18: revision 1.2's RTL at 1.000 ns
===================================

Revision 1.3 closes revision 1.2's function with the core clock at
1.000 ns (specification, Revision 1.3). This run took revision 1.2's
unchanged RTL through the layout at 1.000 ns, at commit a60ef00 and in a
tree of its own, to learn what the layout gives before any RTL change and
how far the placement's figures lie from those after the clock trees. Two
further trials ran beside it: the IR analyses of revision 1.2's routed
layout (run r17) at the 1 GHz power, from a scratch copy of the
configuration that pointed at r17's files, and a routed trial of the new
power grid.

Slack by class
--------------

``make slack-classes`` on revision 1.2's sign-off (r17, 1.111 ns, func at
SS) finds 659 endpoints under +117.6 ps, which is what a path needs at
1.111 ns to keep +10 ps at 1.000 ns. Beside it, the placement of the same
RTL at 1.000 ns (ideal clocks, estimated parasitics)::

  Class              r17 at 1.111 ns          placement at 1.000 ns
                     under +117.6  worst       under +10  worst
  Dispatch ready           13      +26.6             0    +106.0
  Counters                 34      +28.7             0     +74.1
  Memory addresses         59      +66.2             0    +100.4
  Detector                  3      +65.4             0     +99.8
  Refill tag lookup       233      +49.2             0     +72.0
  Select loop             315      +28.9 (+37.1 live)  0   +85.7
  Other                     2     +111.3             0    +128.5

The placement reads every class positive, but it has ideal clocks. After
the trees the dispatch ready class falls to -24.9 ps before repair, since
its clock gates see the edge about 150 ps early, and the select loop loses
40 to 58 ps to skew between launch and capture registers under different
stagger roots, of which only the trunk to the hub is common. Placements of
one netlist also differ by about 25 ps from run to run, so a single
placement judges only large changes.

Layout settings
---------------

Two settings moved the worst paths, each for a cause seen in the paths:

- Hold repair kept no setup margin and put a 61 ps delay cell on the output
  of ``u_detect.result_reg[4]``, which the select loop shares with the bank
  address pins that need 50 ps of hold. With a setup margin of 20 ps, the
  recovery's own, the tree stage went from +0.4 to +24.0 ps with the same
  hold buffers (5.37%) and hold at FF of +6.0 ps.
- Setup repair on the global routes had no margin and gave the slack back
  to LVT cells (SLVT 7.2% at the tree stage, 2.9% after it). Aimed at 30 ps
  (the recovery's 20 ps and 10 ps for detailed routing), global route went
  from +14.7 to +41.8 ps with 12.7% SLVT.

Rejected: a skew bound with useful skew in the tree builder (refused by
the builder at clock gates, global route fell to +6.6 ps), a clock tree
repair before setup repair (+11.8 ps at the tree stage), a margin of 40 ps
at both stages (no gain, more area) and a timing-driven placement weight of
10 (+1.2% wire, +25.6 ps at global route).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (func, SS, flow's timer)
     - Before: setup (ps)
     - After: setup (ps)
     - After: SLVT, hold buffers
   * - tree stage
     - +0.4
     - +24.0
     - 7.2%, 5.37%
   * - global route
     - +14.7
     - +41.8
     - 12.7%, 6.13%
   * - detailed route, extracted
     - +23.0
     - +48.6
     -
   * - recovery and fill
     - not run
     - +28.0 (hold +6.2 at FF)
     - 12.8%, 5.78%

The flow's stages took 49 s (trees), 43 s (global route), 32 s (detailed
route), 46 s (recovery) and 15 s (fill). No sign-off figure was taken on
this layout: its run stopped when the disk filled.

Outline
-------

The detailed route of this trial left 382 violations, all M4 spacing at
the instruction buffer's pin column. The floorplan had sized the outline
from the netlist's area, so the larger netlist at 1 GHz widened the core
from 167.616 to 168.912 um and moved every macro. The floorplan now takes
the outline that was frozen with the RTL (408 rows and 3,104 sites, a die
of 171.72 by 114.48 um), and every later layout routed with 0 violations.

IR drop at 1 GHz
----------------

Revision 1.2's layout at the 1 GHz power (57.24 mW, memories at 1.78 mW
each) fails the 2.4% bar at two placements, as the plan foresaw: VDD
2.473% at placement 5 and VSS 2.441% at placement 6, both at bank 3 of the
west column, with placements 1 and 2 at 2.353% and 2.366%. The worst shift
drop stays at 0.42%.

A grid designed from these maps adds three M7 pairs between each two core
pairs over each bank column (M7 carries 1.7% signal tracks there) and M6
pairs at twice the core's density over each bank (M6 is the main signal
layer there, so it was only doubled). Built on r17's database and run with
the sign-off's IR analysis at 51.6 mW, VDD at placement 5:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Grid
     - Drop
   * - unchanged
     - 2.23%
   * - M7 at two times over the columns
     - 2.15%
   * - M7 at four times
     - 2.04%
   * - M7 at four times, M6 at two times over the banks (chosen)
     - 2.00%

A routed trial with that grid (revision 1.2's RTL at 1.000 ns, 57.22 mW)
passed all 16 analyses, worst 2.319% (VSS, placement 2) and 2.303% (VDD,
placement 5), against 2.438% and 2.453% on the old grid with the same
netlist. Global route ended with one gcell edge over by one track in the
middle of the die and none over either column, and the detailed routes
over the columns carried less M6 and M7 signal wire than with the old grid.

Not run
-------

No sign-off of this layout. The margin of the grid at the goal's 59.0 mW
is about 0.01 points if the drop scales with power.
