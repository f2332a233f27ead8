r03: mutants after the bench was tightened
==========================================

The first mutant run (commit 332eb3b, ``signoff run --only
mutants,coverage``) caught 24 of 30 mutants over all modules, below the 85%
bar, and 17 of 20 in control logic. Each survivor got a sharper check in
the bench, and nothing in the RTL changed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect at the ports
     - Check that now catches it
   * - phase counter stuck
     - in capture the block is clocked on every ``test_clk`` edge
     - capture section of ``test=shift``: readies rise only on the edge
       that ends phase 0
   * - fabric root passes ``fabric_clk`` in test mode
     - the AHB slave runs on the functional clock in capture
     - an ID read in capture must answer only on the capture edge
   * - core repeats a register access while the request is high
     - a counter written during traffic loses about four counts
     - ``test=registers`` writes and reads ``WRITEBACK_COUNT`` under one
       writeback per cycle, with a bound from the handshake timing
   * - fabric reset synchronizer's first stage not reset
     - the fabric domain leaves reset one edge early
     - ``test=reset_fabric`` presents a CTRL write on the second edge,
       which must be ignored
   * - one scoreboard bit cleared by every W2 commit of its warp
     - a reader issues before its source's result
     - ``test=random`` writes every register in random order with late
       results read from the scoreboard, not the window
   * - one tag never written by a scalar result
     - a later dispatch reports the old tag
     - ``test=scalar_stream`` reads back every register after two scalar
       results of opposite tags
   * - refill arbiter with fixed priority
     - warp 15 starves behind the others
     - ``test=workload`` bounds the decode-to-dispatch time of a lone
       instruction at 40 cycles

Result of ``signoff run --only bench,mutants,coverage`` on the tightened
bench (commit 52d9608): 29 of 30 caught over
all modules and 19 of 20 in control logic, both above their bars, with
100% of lines (515) and branches (210) covered.

Two survivors remain, and neither changes a port:

* ``u_operand.read_last`` with bit 1 of its reset value inverted. The value
  exists only in the cycle after a reset edge, which also clears every valid
  bit that could use it, so nothing reads it.
* ``head_index == 0`` forced true for entry 0 of one warp's destination
  mux. At depth 2 the index only takes the values 0 and 1, and entry 1 has
  the last word in the mux, so the output cannot differ. The proof did not
  finish within the tool's limit, so the mutant counts as a survivor.

Survivors proved equivalent
---------------------------

No port sequence tells either survivor from the design, so both are answered
by a sequential equivalence proof instead of a test. ``make mutant-proofs``
applies each mutant as a patch to a copy of the sources, reads both copies
with Yosys, builds a miter and proves it with ABC's ``dprove``. The patches,
the proof model and the driver are kept in ``tests/proofs``.

Each proof covers the modules that see the mutant: the operand stage joined
to the dispatch queues for ``read_last``, and the issue window for the head
mux. Every input of that scope is free in every cycle, ``scan_en`` included.
The rest of the block is the same in both designs and sees only the outputs
of these modules, so equal outputs there give equal ports. Both sides start
from one shared arbitrary state with the reset held in the first cycle, and
the outputs are compared from the second cycle on. Clock gates are modelled
as enables on the root clock, and the memory macros are cut at their pins,
with the read data as shared free inputs and the other pins compared as
outputs. An ``x`` of either side is a free value of its own.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port can see it
     - Proof
   * - ``u_operand.read_last`` resets to ``4'b0010``
     - The value lasts from a reset edge to the next edge, while
       ``hold_last`` is 0, so the capture registers ignore it. It does steer
       slot 1 of the operand crossbar in that time, and the dispatch queue
       entries, whose gates are open in reset, take it in. ``x_valid`` is 0
       then, and an entry is read only after a push has written it, so the
       value never reaches a port.
     - equivalent in 25 s (5,576 latches before latch correspondence, then
       property directed reachability)
   * - ``head_index == 0`` forced true for entry 0 of warp 6 in the head
       mux
     - ``head_index`` takes only 0 and 1 after a reset. At 0 the forced
       select agrees, and at 1 entry 1 is assigned after entry 0 and wins,
       so the head fields, tags, pending bits and waiting bit are the same.
     - equivalent in 2.4 s (latch correspondence alone)

Lines from ``make mutant-proofs`` at commit 6f5b5ca and from the two ABC
logs:

.. code-block:: text

   mutant proof read_last_reset: PROVED, see build/proofs/read_last_reset/dprove.log
   mutant proof head_mux_warp6: PROVED, see build/proofs/head_mux_warp6/dprove.log
   Latch-corr (I=  3):   Latches =  3364. Nodes =  67727. Time =     1.18 sec
   Networks are equivalent.  Time =    24.90 sec

The proof was seen to fail on visible mutants. With ``x_valid`` reset to 1
in place of the first patch, and with the head mux forced for both entries
of warp 6 in place of the second, both runs reported "Networks are not
equivalent" with the miter output asserted in frame 2. Only a run that ends
in "Networks are equivalent" counts, and a run that ABC leaves undecided or
that runs past an hour fails the target.

With the two mutations applied by hand, all twelve bench runs still pass in
the simulator, as the proofs predict. The sign-off's own proof of these two
mutants does not finish in its time limit, so its mutants check still lists
them as survivors.

.. list-table::
   :header-rows: 1

   * - ``signoff run --only bench,mutants,coverage``
     - All modules
     - Control logic
     - Survivors
   * - commit 52d9608
     - 29 of 30
     - 19 of 20
     - 6, 99
   * - commit 1c33697
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 6, 99, both proved equivalent above

Lines and branches stay at 100% (515 and 210). The proofs are not part of
CI. They take the modules on the one clock that the core domain has in every
mode, and the clock roots and reset synchronizers above them are not part of
the proof. The free ``scan_en`` and reset cover what the modules see in
capture and shift.
