r01: synthesis at each issue-window depth
=========================================

The whole RTL at commit 332eb3b was synthesized at the SS corner with LVT
and SLVT cells, registers kept and clock gates as written, once for each
``ISSUE_DEPTH`` that the specification allows (``make synth`` with
``PARAMETERS=ISSUE_DEPTH=N``).

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Registers
     - Area with macros (um2)
     - Cell area (um2)
     - Slack estimate (ps)
   * - 1
     - 42,817
     - 9,329
     - 9,271
     - 6,244
     - +6
   * - 2
     - 49,739
     - 10,641
     - 10,204
     - 7,177
     - +14
   * - 3
     - 56,424
     - 11,953
     - 11,153
     - 8,126
     - +8

Depth 2 comes nearest the estimate of about 50,000 cells, so ``ISSUE_DEPTH``
stays at its default of 2, and the outline, chains and grid are sized at that
depth. A step of depth moves about 6,800 cells and 1,310 registers, more than
the plan's 3,000 to 6,000 cells, because every window entry carries its own
pending and tag snooping for back-to-back issue. The slack figures are the
synthesis tool's layout estimate, not a placed timing.

An earlier synthesis of the same RTL, before the scalar result lost its
second register stage, gave 50,367 cells and 10,716 registers at depth 2.
