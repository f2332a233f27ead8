r04: first routed design and first whole sign-off
=================================================

The stitched and detail-placed design went through the clock trees,
global and detailed routing, fill and the layout stream (``make route
gds``), and then through the whole sign-off (``signoff run
signoff/isu.toml``). The scripts are those of commit 01a9b26; the layout
was built from the working copy just before that commit, and a rebuild
from the commit itself has not been run yet. The verdict is not PASS.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass
   * - size, structure, equiv, rtl, crossings
     - pass
   * - placement, macros, grid, routing, power
     - pass
   * - drc, lvs, parasitics, corners
     - pass
   * - slack
     - fail: 15 paths from ``scan_in`` to the scan input of a chain's first
       flop, -1.047 ns setup in func at SS, -31.8 ps hold in capture and
       shift at SS
   * - electrical
     - fail: two clock-gate scan enable pins at 0.3227 ns slew against 0.32
   * - ir
     - open: no feed point lies on a strap at the worst bump offset
   * - gatesim
     - open: ``test=shift`` fails on the final netlist

Every other path meets timing in all three modes at SS and FF. In the
sign-off's own functional report at SS the worst path outside the scan
inputs has +118 ps of setup slack (the scalar result input register,
``u_scalar_result.t0_stride[0]``). The flow's report after routing gives
capture and shift setup +126 ps at SS.

Causes and next fixes:

* The functional constraints time ``scan_in`` on ``test_clk`` into core
  flops whose scan input that mode never selects. The paths need an
  exception with its reason, or the scan inputs a budget on the group
  clocks only. Hold repair left them alone because padding would deepen
  the functional setup miss, so the hold misses close with the same fix.
* The ``scan_en`` buffer tree leaves two clock gates at the end of a long
  branch; one more buffer level is needed there.
* The M8 and M9 mesh has one strap of each rail every 50 um, which meets
  the bumps at one offset only. At the worst offset over a copy the VDD
  bumps lie 18.6 um and the VSS bumps 6.4 um from their nearest strap. The
  mesh must be denser, or each bump must be given a landing pad, before
  the IR analyses can give a figure.
* The bench's shift run expects the dispatch valids to stay low while the
  chains shift random data. On the final netlist the chains load the
  valid registers, so the check is wrong for a stitched netlist; the
  run needs a netlist-aware expectation (the RTL has no chains).

The project's own scan shift simulation passes all 16 chains on this
routed netlist (``SCAN_NETLIST=build/backend/11_final.v make scan-sim``,
16 passed, 0 failed). The clock report gives core_clk insertion 272 to
323 ps at SS (mean 289 ps) and a spread of 24 ps between the four group
means. Hold-buffer area and the SLVT share of the routed design were not
measured by a script of the project yet.

The routed layout and the congestion map of this run are
``doc/images/routed.png`` and ``runs/r04_congestion.png``.
