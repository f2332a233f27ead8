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
