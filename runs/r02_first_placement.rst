r02: first placement at 900 MHz
===============================

The design at commit 332eb3b was taken from synthesis through the floorplan,
macro and pin placement, the power grid, the scan flop swap, global and
detailed placement (``make report check-targets``), at depth 2. Scan flops,
clock gates, the 5% derates and the 3% setup uncertainty were in, and the
clock was 1,111 ps. Clocks are ideal at this stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 171.72 x 114.48 um
   * - utilization at the floorplan
     - 56.0%
   * - utilization after placement
     - 63.5% (taps, port buffers, scan flops and repair)
   * - placed cells
     - 55,870, of which 12.0% SLVT
   * - scan flops
     - 10,635 (six non-scan: the phase counter and the reset synchronizers)
   * - worst setup slack, core_clk
     - +103.8 ps
   * - worst setup slack, fabric_clk
     - +984.9 ps
   * - TNS
     - 0

The five worst core_clk paths are all increments of one event counter
(``u_control.u_counters.count[192]`` to ``count[222]``, +103.8 ps). The
bound on ``core_rst_n``, whose assertion reaches the registers' synchronous
resets without a clock, leaves +133.2 ps at a head's steering register
(``u_window.g_warp[2].g_entry[0].scalar``). The select loop is the path
that review finding 8 is about. The same stages at commit 8c5eb6e, before the
scalar result change, showed it as the worst path, at +74.1 ps::

  u_window.g_warp[8].head_index[0]/QN (SDFHx1_ASAP7_75t_SL)   60.5   60.5
  rebuffer2788/Y (BUFx3_ASAP7_75t_SL)         fanout 33       57.6  189.7
  _077010_/Y (OR5x1_ASAP7_75t_L)                              50.1  367.6
  _085410_/Y (OR2x6_ASAP7_75t_SL)                             24.4  637.0
  _090468_/Y (INVx6_ASAP7_75t_SL)             fanout 8        19.0  882.2
  _090492_/Y (AO33x2_ASAP7_75t_SL)                            39.9  979.0
  u_window.g_warp[4].g_entry[0].pending[1]/D           required 1053.3
                                                        slack    74.1

The path runs from one warp's head index through its hazard check, the
oldest-first grant over all sixteen heads, and the pending-bit update of a
younger entry of the granted warp, in about 30 gates. With steering taken
off the grant path, the loop fits with margin at placement, so no RTL
change was made for it. The margin will shrink once the clock tree adds
skew, which the next stage measures.

Not run at this stage: hold, the capture and shift modes' setup, the fast
corner, routing.
