r19: revision 1.3's RTL changes, layout by layout
=================================================

Each RTL change of revision 1.3 was first written and placed alone, then
the changes were joined in three layouts, each built through fill with the
flow of r18 and timed by the sign-off's own slack check (``signoff run
--only slack,electrical``, SS and FF in every mode, extracted parasitics).
The trials ran before the bank column grid and the fixed outline reached
the same tree, on the old grid.

- a: the bank-conflict hold from registers loaded with the grant (operand
  unit, review S1) and the one-hot refill copies (instruction buffer, tag
  table and scoreboard, S2), at 1f6657e's sources;
- b: a, and the counters' segment flags, the dispatch unit without a ready
  in any gate enable (S3) and the detector's registered borrows, at
  20df789's sources;
- c: b, and the select loop in the window and the select (S5), at e12202d's
  sources before the window's unused need and scalar registers left.

Slack by class
--------------

Worst setup slack at SS in func, from ``make slack-classes`` on each
sign-off endpoint list (ps)::

  Class              r17 (1.111 ns)      a        b        c
  Dispatch ready          +26.6      +45.6    +44.5    +23.9
  Counters                +28.7      +56.3   +821.5   +822.2
  Memory addresses        +66.2      +81.4    +58.8    +89.6
  Detector                +65.4      +78.5    +34.2    +24.0
  Refill tag lookup       +49.2      +81.1    +44.0    +47.8
  Select loop             +28.9      +58.1    +30.6    +24.6
  Other                  +111.3      +46.8    +56.0    +43.3
  Whole design            +26.6      +45.6    +30.6    +23.9

From b on, no counter endpoint starts at another counter flop: the carry
starts at the registered segment flags, and the event inputs count in the
select loop. Every class keeps more than +10 ps in each trial, but single
layouts differ by 25 to 50 ps where the RTL of a class did not change (the
memory addresses from a to c, or the counters' event paths), so the trials
show that each change keeps the margin, not how much each one gains. The
select loop gained nothing measurable in c over b. In c the worst paths are
``vec_ready`` into the vector output register's payload flops (+23.9 ps),
which the ready now selects, and ``wb_data`` into the detector's registered
borrow and equal flags of the low blocks (+24.0 ps), which the detector
change put on the writeback input's 580 ps budget.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout
     - a
     - b
     - c
     - final (r20)
   * - setup func SS, sign-off (ps)
     - +45.6
     - +30.6
     - +23.9
     - see r20
   * - hold, worst mode at FF (ps)
     - +4.9
     - +5.1
     - +4.6
     - see r20
   * - setup, flow's timer after recovery (ps)
     - +45.1
     - +20.2
     - +11.5
     - +28.2
   * - SLVT share
     - 4.4%
     - 1.8%
     - 2.8%
     - 9.3%
   * - hold buffers, of cell area
     - 6.11%
     - 6.23%
     - 6.65%
     - 6.52%

Power and IR drop
-----------------

Layout b at the 1 GHz power: the functional workload takes 57.37 mW
(memories 44.25 mW, of which 16.0 mW by the rule of 1.78 mW per accessed
macro), against the goal of 59.0 mW. On the old grid its VDD drop at
placement 5 is 2.480%, over the 2.4% bar, at bank 3; VSS reads 1.536%.

Proofs, benches and mutants
---------------------------

``make grade-proofs`` proves each changed unit equal to revision 1.2's at
its outputs in every cycle from reset::

  grade proof operand_hold: PROVED in 61 s
  grade proof refill_buffer: PROVED in 13 s
  grade proof refill_lookup: PROVED in 469 s
  grade proof counters: PROVED in 2 s
  grade proof detect: PROVED in 73 s
  grade proof dispatch: PROVED in 13 s
  grade proof select_loop_window: PROVED in 815 s
  grade proof select_loop_select: PROVED in 28 s

Each bad input failed from reset, at steps 1 to 5. ``make power-proofs``
and ``make mutant-proofs`` still pass with the new scoreboard and operand
unit. The locked benches pass unchanged, with 1,000 issues and writebacks
per 1,000 cycles and a dispatch latency of 3 cycles, and the sign-off's
coverage stays at 100% of lines and branches.

The mutant check at b left two survivors of 30: mutant 25 (the reset value
of the operand unit's ``read_last``, which ``make mutant-proofs`` proves
equal to the sources) and mutant 19, bit 3 of an instruction buffer's
``written_count`` stuck at 0 in its increment. The third bench's
``test=buffer`` fills each warp's eight buffer entries and checks
``dec_ready`` and the refill, and still cannot kill mutant 19, because a
ninth write to a full buffer never happens: the registered ``dec_ready``
keeps the count at eight or less. A proof that the two are equal came back
undecided (PDR, 800 s), so the survivor stays listed.

Not run
-------

No power or IR analysis of layouts a and c, and no layout of one netlist
twice to measure the spread between runs.
