r08: hold margin left in the block
==================================

Hold repair ran with no margin, and the routed block of runs r06 and r07
closed hold at FF with +1.8 ps, on a scan hop in group 2. The block goes
into the shader core 384 times, and timing of a block inside its chip, flat
and with the chip's parasitics at the block's edge, reads hold inside the
block 4 to 6 ps worse than the block alone. The fast corner also takes the
parasitics of the one extraction corner. Run r07's layout had 306 hold paths
under 6 ps at FF, all of them scan hops (QN straight to SI of the next cell
of the chain).

Every hold repair of the flow (after the clock trees and on the global
routes) now leaves 6 ps over the check. The layout was rebuilt from the
clock-tree stage by ``make gds`` in a working build folder, from the scripts
of commit 7af213a, and ``make signoff SIGNOFF_FLAGS=--record`` ran on it
(65 minutes).

Result
------

::

    SIGNOFF OPEN isu (not signed off): 28 passed; open: faults; not applicable: frozen, antenna, rebuilt, levels, record
    pass hold buffers: 524.7 of 9195.5 um2 of cells, 5.71%, under 8%
    scan enable capture slow: 10856 enable pins, tree delay 245.1 to 419.8 ps, worst setup slack 622.3 ps, hold 148.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 and r07
     - r08
   * - Hold at FF, every mode (ps)
     - +1.8
     - +4.7
   * - Hold at SS (ps)
     - +15.7
     - +17.6
   * - Setup at SS, func (ps)
     - +27.2
     - +26.8
   * - Setup at SS, capture and shift (ps)
     - +104.5
     - +125.2
   * - Placed cells
     - 62,421
     - 63,780
   * - Cell area (um2)
     - 9,115.1
     - 9,195.5
   * - Hold buffers
     - 4.87%
     - 5.71%
   * - SLVT share
     - 1.7%
     - 1.8%
   * - Power, functional workload (mW)
     - 53.3
     - 53.2
   * - Worst static drop, functional (placement 5)
     - 2.31%
     - 2.31%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The worst hold path at FF is now another scan hop in group 2::

    4.7 ps  u_dispatch.g_port[0].output_payload[262]$_SDFF_PP0_ -> u_dispatch.g_port[0].g_waiting[0].payload[271]$_DFF_P_

The margin of 6 ps asked at the global routes came out as 4.7 ps after
detailed routing, which adds coupling and longer wires on the short scan
hops. The worst setup path at SS is still an event counter's ripple carry,
``count[0]`` to ``count[29]``, at +26.8 ps. ``runs/signoff.csv`` now holds
this run's figures.

Not run or not met
------------------

* The faults check stays open on the timing model check, which still fails
  at ``ahb_hready``, ``ahb_hsel`` and ``ahb_htrans[1]`` (4.3 ps over at FF,
  7.3 ps at SS). Run r09 looks for the cause.
* The layout was not rebuilt from a clean checkout in this run. Run r10 is.
