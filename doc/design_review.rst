Solofra-ISU design review
=========================

The architecture plan of Solofra-ISU was reviewed twice against the
requirements. Each review worked concrete cases through the plan, recomputed
its budgets and kept only the faults that it could show with a failing case.
The plan was then fixed as each row states, and the specification and the
interface specification carry the fixes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A warp diverged to mask 0x0000FFFF issues ``mov r3, #7`` or an add of
       two uniform registers. It went to the scalar pipe, r3 was tagged
       uniform, and lanes 16 to 31 lost their values at reconvergence.
     - high
     - Decode supplies a full-mask bit, and only instructions with it set go
       to the scalar pipe. The others go to the vector collectors with the
       destination's old compressed value.
     - ``test=steering``
   * - 2
     - With two output entries per dispatch port and a credit loop of four
       cycles, an all-vector stream would issue in two cycles out of four, 500
       instructions per 1,000 cycles.
     - high
     - Four entries per dispatch port.
     - ``test=workload`` with an all-vector stream, ``test=scalar_stream``
   * - 3
     - ``mul r3, r1, r1`` with r1 holding the lane index went to the scalar
       pipe, although 0, 1, 4, 9 is not affine, and returned a wrong base and
       stride. Forbidding products instead would lose all uniform products.
     - medium
     - A two-bit scalar class from decode names the source tags for which the
       result stays exact.
     - ``test=steering``, each class against each combination of source tags
   * - 4
     - Random 32-lane data is affine with a probability near 2^-960, so the
       functional workload never wrote or read a bank. The banks would have
       been analysed at their idle power, about 15 mW short at 1.25 times the
       power.
     - medium
     - The functional analysis counts all nine macros at the active power by
       rule, with the cell activity of the random-data run.
     - functional IR analysis (run r05)
   * - 5
     - The tag table's clock gates open only when a result addresses their
       warp. In reset no gate opened, so the 2,048 tag flops stayed unknown
       after power-up or kept stale affine tags after a reset in mid-traffic.
     - high
     - The synchronous reset of each domain is ORed into the enable of each
       gate, and each reset has a minimum length.
     - ``test=reset_core``, four-state reset simulation
   * - 6
     - A fabric reset just after the crossing's request rose cleared its
       address and direction while the core could still act on the request,
       and the core wrote a register that the master never addressed. A core
       reset during a read returned cleared data with OKAY.
     - high
     - The crossing's address, write data and read data registers take no
       reset and change only when their own side starts a new request or
       response.
     - ``test=reset_length``, ``test=reset_core``, ``test=reset_fabric``
   * - 7
     - ``ahb_hreadyout`` low during a fabric reset would stall a bus whose
       master is running, and with a synchronous reset its value is unknown
       before the first edge.
     - medium
     - ``ahb_hreadyout`` is high with OKAY during a fabric reset, driven from
       the reset synchronizer. The bus masters that can address the block
       are reset with ``fabric_rst_n``.
     - ``test=reset_fabric``
   * - 8
     - The loop from the W1 register through 64 bypass compares, the tag
       bypass, steering, credit and ready, the age-matrix grant and the
       scoreboard set took about 1,016 ps before derate and missed the cycle at
       SS once derated.
     - medium-high
     - Steering is computed a cycle ahead from registered tags and the
       registered W2 and T1 results, and only the bypass match selects in S.
       The grant is registered and the payload mux works in R.
     - placed timing at SS, with this loop's worst path in the run record
   * - 9
     - The detector formed the stride at lane 1 and sent it about 160 µm to
       30 comparators within W1, about 1,010 ps before derate, which also
       missed once derated.
     - medium
     - Each lane compares its difference with its neighbour's, so no value
       crosses the strip.
     - ``test=detect``, placed timing of W1
   * - 10
     - Turning the instruction buffer to face its pins south needs R90, which
       runs its M4 supply stripes parallel to the M5 straps, so they cannot
       connect.
     - medium-low
     - The instruction buffer stays in R0 or MY with its pin edge toward the
       window.
     - floorplan check for unconnected supplies, sign-off's grid and macros
       checks
   * - 11
     - A step of 6,000 cells per depth contradicted the window's 7,000 cells
       at depth 2, and the depth rule could pick depth 3 while the outline
       was sized at depth 2.
     - low
     - The step is estimated at 3,000 to 6,000 cells, and the outline, chains
       and grid are sized at the depth chosen after the first synthesis.
     - synthesis cell count at each depth tried, in the runs table

The first review found no fault in the detector's modular arithmetic, the
read-after-write order in the affine register file, the same-cycle bypass into
S, the write-after-write and write-after-read checks of the scoreboard, the
three-cycle dispatch latency, the stagger timing between groups, the idle
macros in shift, the 2.4% IR limit, the outline and pin-count arithmetic, the
port budgets from the mean clock arrival, the bank read and crossbar path
(about 600 ps), the hold-buffer area and the SLVT limit.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The stagger phase was not visible at the ports, and its counter
       started from the untimed rise of ``test_mode``. Two copies could be
       one phase apart and shift on edges that the tester did not expect.
     - high
     - A ``scan_sync`` input timed on ``test_clk`` sets the phase to 0. The
       phases in which ``scan_in`` and ``scan_en`` change and ``scan_out`` is
       sampled are stated.
     - ``test=shift``
   * - 2
     - After a core reset alone, the result of an instruction dispatched
       before the reset arrived and cleared the pending bit of a new
       instruction to the same register, so a dependent instruction could
       issue early.
     - high
     - Decode, the operand collectors, the lanes and the scalar pipe are reset
       with ``core_rst_n`` and discard their earlier work.
     - ``test=reset_core``
   * - 3
     - A bank conflict held an instruction in R after its window entry had
       been released at select. A refill wrote the entry, and the payload
       assembled in X was that of the new instruction.
     - high
     - The entry is released when its instruction leaves R, and the payload
       in R is selected by a registered warp and entry index.
     - ``test=conflict``
   * - 4
     - All writebacks of the functional IR workload were random and vector,
       so the operand crossbar and the compressed fields of the dispatch stayed
       idle and their power was missing.
     - medium
     - The workload first loads uniform and affine registers in all banks
       and then issues vector instructions that read them, while random
       results go to other registers. The macros stay at 1.6 mW by rule.
     - ``test=workload``, functional IR analysis (run r05)
   * - 5
     - IR drop was analysed at one alignment of the bump grid, while copies
       side by side lie at different offsets and see 3 to 6 VDD bumps.
     - high
     - The analyses run at both ends of the worst offset range in both
       polarities, eight placements, and the M8 and M9 mesh is sized for the
       worst of them. The placements and the pad each bump needs are
       recorded in the integration notes.
     - functional and shift IR analyses at the eight placements (run r05)
   * - 6
     - No minimum reset length was given. A core reset shorter than the
       crossing's round trip could end while the fabric side still held its
       request, and the core then carried out the same access again.
     - high
     - Each reset lasts at least 16 ``fabric_clk`` cycles with both clocks
       running, and the fabric side withdraws its request when it sees the
       core in reset.
     - ``test=reset_length``

After run r05
-------------

A reading of the constraints and flow of run r05 found one more fault.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All three modes held ``scan_en`` by case analysis, so no mode timed
       its tree of about 10,800 scan enable pins. The tester drops
       ``scan_en`` in phase 3, the far end of the tree settles after the
       next group edge, and part of that group captures its scan input, so
       every pattern fails on the tester while every mode passes sign-off.
       Freed on the r05 layout, the path missed by 555 ps at SS.
     - high
     - Capture leaves ``scan_en`` free, so the timer checks a change from
       every ``test_clk`` edge to the next group edge, one ``test_clk``
       period, with the 1.0 ns input budget. The clock-tree stage builds the
       tree as four balanced buffer levels.
     - capture timing at SS and FF, the clock report's scan enable lines
       (run r06), and the phase assertion of ``test=shift``

Revision 1.1
------------

The plan of revision 1.1, the counter freeze bit as a functional ECO on
release 1.0.1's routed database, was reviewed against the requirements, the
plan and the released design. Software sequences, resets, scan and the
ECO's budgets were worked through it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The freeze bit enters the next state of all 256 counter flops, so
       copying the changed registers' cones from the new netlist brings in
       every carry chain, the write mux and the address decode, about 1,000
       cells added and as many removed against bounds of 50 and 10. It
       places the release's worst setup path again from unsized cells and
       duplicates the bank arbitration behind ``CONFLICT_COUNT``'s event.
     - high
     - The routed netlist is edited by a script: the freeze flop, a gate on
       each counter's event net ahead of the counter's own loads, and cone
       copies only for the freeze flop and the changed read data bits.
     - run r14: ``cells_added``, ``cells_removed`` and ``cells_moved``
       against their bounds, equivalence with the revision's netlist, and
       setup at SS on the counter paths before and after
   * - R2
     - The bench writes 0xFFFF_FFFF to ``CTRL`` and expects 0x0000_0003,
       but the revision sets ``freeze`` and reads 0x0000_0007. Release
       software that writes ones to reserved bits would freeze the counters.
     - medium
     - The patch changes that expected value and the bench's ``CTRL`` mask
       to bit 2. The interface specification says that reserved ``CTRL``
       bits are written as zero.
     - the patched bench's ``test=registers``, and the list of release tests
       that the patch changes, with the reason for each (specification,
       Revision 1.1)
   * - R3
     - A configuration includes the locked limits file of its own name, so
       ``isu_freeze`` including the release's limits fails the lock check.
     - medium
     - ``signoff/isu_freeze.limits.toml`` holds the release's limits under
       the revision's name. The ECO's own bounds stay in its configuration.
     - ``signoff run signoff/isu_freeze.toml --only lock`` in CI, up to
       commit 24406da
   * - R4
     - Routing the changed nets also moves neighbouring wires and clock
       trunks. The worst hold path at FF (+4.7 ps, a scan hop in the vector
       dispatch payload) is not on a changed net, so a few picoseconds of
       trunk movement make it negative with no step to repair it.
     - medium
     - Every unchanged wire is kept: the changed nets are routed with all
       other nets held as special wires, and their wires are spliced in.
       Setup and hold are then repaired over the whole design with the
       flow's 6 ps hold margin, and the added cells count in the bounds.
     - run r14: hold at FF and SS in every mode, and ``nets_rerouted``
       against its bound

Revision 1.2
------------

The plan of revision 1.2, a power recovery of the functional workload built
from the sources, was reviewed against the requirements, the plan, the
released design and revision 1.1's sign-off reports. The scoreboard and
counter gates, resets, scan, the clock tree change and the power target were
worked through it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The grant reaches the scoreboard row flops with +59.5 ps at SS in
       revision 1.1. A row's clock gate sees the edge about 94 ps before its
       flops and needs 55.4 ps of setup against 16.6 ps at a flop, so an
       exact enable built from the grant misses by about 50 ps. Without the
       scoreboard rows (about 1.3 mW) the counter gates and leaf sizing
       reach about 0.5 of the 1.4 mW needed.
     - high
     - The pending bit is set in the cycle after the grant, from a
       registered copy of the grant's warp, destination and valid bit, so
       every term of the row enable starts at a register. The fill lookup
       takes a bypass term for the destination that waits for its set.
     - ``make power-proofs`` (``row_gate``, ``scoreboard_lookup``,
       ``counter_gate``, ``select_grant``), the locked bench, the second
       bench's ``test=row`` and ``test=fill``, and the run record's setup
       slack of the row gate enables at SS
   * - P2
     - Found while writing the RTL. With the set moved to the cycle after
       the grant and winning over a commit, a commit of the same register in
       that cycle leaves the bit pending, where revision 1.1 had set it at
       the grant and cleared it with that commit. The interface lets a
       writeback name a register with no result pending, so the fill
       lookup could differ from revision 1.1's.
     - low
     - A commit of the register being set wins in the cycle of the set. A
       commit in the grant's own cycle acts first and the set follows, as
       before.
     - ``make power-proofs`` (``scoreboard_lookup``, which needs no
       assumption on commits; the set-wins order fails a bounded check at
       step 3)

Revision 1.3
------------

The plan of revision 1.3, a 1 GHz speed grade of revision 1.2 with the same
function cycle for cycle, was reviewed against the requirements, the plan,
the released design and the endpoint slacks of a clean rebuild of revision
1.2. The budgets, the path classes, the power and IR arithmetic and the
limits at 1.000 ns were worked through it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The bank-conflict hold is computed in R from the registered select,
       through the 16:1 payload mux, the bank compares and the W2 and T1
       write banks, and it masks the grant and enables the R-stage and X
       stage registers. At 1.000 ns ``r_warp`` reads -61.9 ps, the window's
       read needs -46.2 ps and the X gate enable -36.4 ps.
     - high
     - Each head's source banks, rows, read needs and read-to-read
       conflicts are computed in S from registered head fields and loaded
       with the grant. In R only the slots already read and the W2 and T1
       write banks are checked, in the same cycle as before.
     - ``make grade-proofs`` (``operand_hold``), the locked benches'
       ``test=conflict``, and the select loop's and memory addresses'
       slack by class in the run records
   * - S2
     - Every window ``tag`` endpoint starts at the refill arbiter's picked
       warp: a 16:1 row select over the tag table, four 64:1 field muxes,
       the W2 and T1 bypass. +49.2 ps at 1.111 ns is -58.4 ps at 1.000 ns,
       and no change to the select loop touches it.
     - high
     - The picked warp is also registered in F0 as one-hot copies, one for
       each half of a tag table row and one for the scoreboard's fill
       lookup, so the row select needs no decode. The same-cycle bypass
       stays in F1.
     - ``make grade-proofs`` (``refill_buffer``, ``refill_lookup``), ``make
       power-proofs``, and the refill class's slack in the run records
   * - S3
     - With only the entry gates freed of ``vec_ready``, the output
       register's gate enable and ``output_valid`` still take it. A gate's
       clock pin sees the edge about 151 ps before the mean arrival from
       which the 560 ps budget counts, which leaves about 202 ps where 248
       ps are needed.
     - high
     - No clock gate enable of the dispatch unit takes a port's ready. The
       output register is clocked while it is valid or loaded, and the
       ready selects hold or load at its flop inputs. The entries are
       clocked on every push, which the power figure counts.
     - ``make grade-proofs`` (``dispatch``), the locked benches'
       backpressure cases, and the dispatch ready class in the run records
   * - S4
     - At about 58 mW both rails exceed the 2.4% limit at the register file
       bank columns (VDD at placement 5, VSS at placement 6), and placements
       1 and 2 come close. M1 to M4 are blocked over the banks and M5 is
       about half supply metal.
     - medium
     - Strap pairs for both rails in M6 and M7 over the bank columns,
       designed from the IR maps of the 16 analyses at the 1 GHz power, with
       routing overflow over the columns checked.
     - Both IR analyses at all eight placements at the 1 GHz power, and the
       global route congestion over the columns, in the run records
   * - S5
     - The path table had been sized from the upper head pointer bit, which
       never changes at depth 2, and understated the T0 class, whose live
       worst is +37.1 ps at 1.111 ns (-70.5 ps at 1.000 ns) into the
       window's pending bits through the T1 match.
     - medium
     - The table is rebuilt by class from the sign-off's endpoint slacks
       (``make slack-classes``, which also gives the worst slack without
       constant startpoints); head pointers sized to the depth, readiness
       kept from registered state, and the next state selected by the
       grant between precomputed values.
     - ``make grade-proofs`` (``select_loop`` proofs) and the slack by class
       before and after each RTL change in the run records

Faults found in the design after revision 1.3
----------------------------------------------

Four faults of the commit and register read paths were found in the RTL of
revision 1.3 and in the bank rule of the specification, each reached only
by a writeback of a register with no result pending or by a fault of the
shader core that the interface gives an outcome for.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Register r holds an affine value, and a reader of r and p is selected
       when p commits. A uniform writeback of r commits in the reader's R
       cycle, goes first on the bank, and the read made one cycle later
       returns its value, while the tag is the one of the select. The
       dispatch shows r affine with the uniform writeback's base and a
       stride of zero. A read held by a read conflict, the old destination
       and a scalar result write do the same.
     - high
     - A uniform or affine write of the register of a read that still waits
       in R records its tag, and the source shows that tag with the value
       that the read returns. The interface's Meeting requests table gives
       the outcome.
     - ``isu_commit_tb`` ``test=held_write`` and ``test=held_read`` (every
       spacing of the write around the select), both failing on the RTL
       before the fix
   * - C2
     - A vector writeback and a scalar result of one register commit in one
       cycle. The tag table and the four bypasses into S took the
       writeback's vector tag, so the register and every later reader
       showed it vector, where the scalar result must stand.
     - medium
     - The scalar result's tag comes first in the tag table and in each
       bypass.
     - ``isu_commit_tb`` ``test=scalar_vector`` and
       ``test=scalar_compressed``, both failing on the RTL before the fix
   * - C3
     - Register r holds a uniform value, and a class 1 reader of r and p is
       selected for the scalar pipe when p commits uniform. An affine
       writeback of r commits in the reader's R cycle, and with the fix of
       C1 the source shows that write's tag and value while the port stays
       the scalar pipe, which then gets an affine source outside class 1
       and cannot compute an exact result. A class 2 reader with a second
       affine source does the same, and a uniform write can leave an
       instruction whose tags fit its class on the vector port.
     - high
     - In each held cycle with such a write the operand unit steers the
       instruction again from the tags that the dispatch will carry. A turn
       to the vector port reads the old destination, which follows the
       writes of its register until that read is made, so that it too
       shows one write. The credit and the issue events are taken as the
       instruction leaves R, so they follow its final port.
     - ``isu_commit_tb`` ``test=steer`` and the port check of every
       dispatch, failing on the RTL before the fix (20 errors in
       ``test=steer``, 2 each in ``test=held_write`` and
       ``test=scalar_compressed``; 7 in the old destination's cases when
       it followed only a read asked for); the reference model's checks of
       a turn
   * - C4
     - With the fix of C3, a class 1 reader selected for the scalar pipe
       turns to the vector port when an affine writeback of its source
       commits in its R cycle, while the vector port's four places are taken
       and its ready is low. R released it anyway, the credit wrapped from 0
       to 7, and the full queue overwrote its oldest entry, so three waiting
       dispatches and the reader were lost. A uniform write that turns an
       instruction to a full scalar port does the same.
     - high
     - R also holds while the port that its instruction now leaves for has
       no credit. The wait is not a bank conflict and is not counted in
       ``CONFLICT_COUNT``. Without a turn it never occurs.
     - ``isu_commit_tb`` ``test=credit`` (112 cases, also at window depths 1
       and 3), failing on the RTL before the fix with 20 errors, the first
       for the reader not dispatched within 60 cycles; the reference
       model's checks of a turn to a full port; the ``credit_loop`` proof
       (``make power-proofs``), whose bad input without the wait fails
