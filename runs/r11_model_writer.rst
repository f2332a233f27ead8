r11: hold arcs of the timing models traced to the error response register
=========================================================================

The model check has failed since run r06 at ``ahb_hready``, ``ahb_hsel`` and
``ahb_htrans[1]``, where both timing models are pessimistic in hold by more
than the tolerance, and run r09 found no setting of the writer's session
that explains it. This run widens the probe, on the layout of run r10
(commit 3b82c3c, the same final DEF as r08), with ``make model-probe`` at
commit b095c95. The two single-input runs at SS were given through its
``PROBE_RUNS`` variable, and the next commit adds them to the default list.
Each setting writes the model in a session of its own and
compares the hold arc of each input with the hold constraint that the timer
of the same session gives for it, at zero input and clock slew and with no
clock uncertainty.

Every data input
----------------

With every data input compared, rise and fall, the writer and the timer
agree within 0.05 ps on 2,518 of the 2,530 arcs at each corner (6 arcs
belong to inputs that reach no register and have neither an arc nor a path).
The 6 that differ are the transfer qualifiers::

  probe base  fast ahb_hready     rise model   -5.12 timer   -9.33 model minus timer  +4.21 ps
  probe base  fast ahb_hready     fall model  -11.31 timer  -11.65 model minus timer  +0.34 ps
  probe base  slow ahb_hready     rise model  -23.74 timer  -30.83 model minus timer  +7.09 ps
  probe base  slow ahb_hready     fall model  -35.74 timer  -37.44 model minus timer  +1.70 ps

``ahb_hsel`` and ``ahb_htrans[1]`` show the same differences, because the
three inputs meet in the AND gate that decodes a transfer, and every path
that differs runs behind it.

The register behind the difference
----------------------------------

The timer's worst hold paths from these inputs end at the request register
(data rising at the port) and at the ready register (falling). The model's
arcs, however, follow the error response register
``u_control.u_ahb_slave.error_out``, whose data input is driven by an
``OA331x1_ASAP7_75t_L`` that the transfer decode enters at ``B1``. The
timer's constraint for that register alone is well below the model's arc:

.. list-table::
   :header-rows: 1

   * - Corner, edge at the port
     - Model arc (ps)
     - Timer, worst register (ps)
     - Timer, error register (ps)
   * - FF, rise
     - -5.12
     - -9.33
     - -12.54
   * - FF, fall
     - -11.31
     - -11.65
     - -14.05
   * - SS, rise
     - -23.74
     - -30.83
     - -37.49
   * - SS, fall
     - -35.74
     - -37.44
     - -41.06

Changing that one register or its gate in the probe's session, before the
constraints and parasitics are read, moves the model and not the timer's
worst path:

.. list-table::
   :header-rows: 1

   * - Setting
     - Largest difference, FF (ps)
     - Largest difference, SS (ps)
   * - as built
     - +4.21
     - +7.09
   * - error register as ``SDFHx4_ASAP7_75t_L``
     - 0.00 on all 2,530 arcs
     - +1.90 (the three rise arcs), all others 0.05 or less
   * - gate as ``OA331x2_ASAP7_75t_L``
     - +3.08 rise, 0.00 fall
     - +4.45 rise, +0.72 fall
   * - gate as ``OA331x1_ASAP7_75t_SL``
     - +5.76 rise, +2.19 fall
     - not run

In each case the timer's worst path from the port still ends at the request
or ready register, and only the model's arc changes. The writer's own
timing of the error register's path is therefore shorter than its timer's
by about 7.4 ps at FF and 13.8 ps at SS when the data rises at the port. The
probe cannot see inside the writer. One reading that fits the figures is
that the writer takes the gate's fastest input arc (from ``C1``) for a path
that enters at ``B1``, but that is not confirmed.

Result
------

The cause lies in the writer's timing of one path, and not in the
constraints, the parasitics, the derate or any setting of its session. The
models are pessimistic there, so they hide no hold miss from the chip. The
design is not changed to suit the writer, and the model check keeps its
tolerance and stays failing at the three inputs, listed in
``signoff/pending`` with these figures. The integration notes give the
pessimism per input so that the chip can take it into account.

Not run
-------

* The gate as SLVT at SS.
* The writer's source was not read, so the reading above is a guess that
  fits the figures.
