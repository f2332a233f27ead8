Solofra-ISU interface
=====================

Solofra-ISU (top module ``solofra_isu``) takes decoded instructions for 16
warps, issues one instruction per core cycle to the scalar pipe or to the
vector operand collectors, and keeps a two-bit tag and a compressed value
for each of the 1,024 warp registers. This document gives every port,
payload and register, and the outcome wherever two requests meet on one
address or resource. The plan and its timing are in the specification.

Conventions
-----------

All ports except the clocks, resets and ``scan_*`` inputs are synchronous to
the clock named in their table. A transfer on a valid and ready pair happens
on a rising edge at which both are high. A valid output, once high, holds
with its payload unchanged until the transfer. Data of an output whose valid
is low is zero. An input valid may fall, and its payload change, in any cycle
without a transfer, so decode may offer another warp while ``dec_ready`` of
the offered one is low.

Tags
----

.. list-table::
   :header-rows: 1

   * - Code
     - Tag
     - Meaning
   * - ``2'b00``
     - vector
     - lanes hold independent values; no compressed value is kept
   * - ``2'b01``
     - uniform
     - every lane holds ``base``; ``stride`` is zero
   * - ``2'b10``
     - affine
     - lane ``i`` holds ``base + i * stride`` (modulo 2^32), ``stride`` not zero
   * - ``2'b11``
     - (unused)
     - never written, never reported

Every tag resets to vector. The compressed value of a register is
``{stride[31:0], base[31:0]}``, 64 bits, and is meaningful only while the tag
is uniform or affine.

Decoded instruction
-------------------

.. list-table:: ``dec_inst[63:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 5:0
     - ``dst``
     - destination register
   * - 6
     - ``dst_valid``
     - the instruction writes ``dst``
   * - 12:7
     - ``src0``
     - first source register
   * - 13
     - ``src0_valid``
     -
   * - 19:14
     - ``src1``
     - second source register
   * - 20
     - ``src1_valid``
     -
   * - 26:21
     - ``src2``
     - third source register
   * - 27
     - ``src2_valid``
     -
   * - 29:28
     - ``class``
     - scalar class, see below
   * - 30
     - ``full_mask``
     - the warp runs with all 32 lanes active and the instruction is not predicated
   * - 63:31
     - ``operation``
     - opcode and immediates, carried to the dispatch unchanged

.. list-table:: Scalar class
   :header-rows: 1

   * - ``class``
     - The result is exact on the scalar pipe when every valid source is
   * - 0
     - never (the instruction always goes to the vector collectors)
   * - 1
     - uniform
   * - 2
     - uniform or affine, with at most one affine source
   * - 3
     - uniform or affine

Steering
--------

An instruction goes to the scalar pipe when the steering enable (``CTRL[0]``)
is set, ``full_mask`` is set, ``class`` is not 0, and the tags of its valid
sources fit its class. An instruction with no valid source and a class other
than 0 fits. Every other instruction goes to the vector collectors. The tags
are the ones that the dispatch carries: those in force when the instruction
is selected, including a writeback committed in the same cycle, except for a
register that is written while its register file read waits, which carries
the tag of that write (Meeting requests). The steering enable is the one in
force at the select.

Dispatch payloads
-----------------

Both dispatch ports carry the instruction word unchanged, its warp, the tags
of its sources and their compressed values.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Content
   * - ``*_tag[1:0]``, ``[3:2]``, ``[5:4]``
     - 2 each
     - tag of ``src0``, ``src1``, ``src2``; vector for a source that is not valid
   * - ``vec_tag[7:6]``
     - 2
     - tag of ``dst`` before the instruction; vector when ``dst_valid`` is clear
   * - ``*_operand[64*i+63:64*i]``
     - 64 each
     - ``{stride, base}`` of source ``i`` when it is valid and uniform or affine, else zero
   * - ``vec_dst_old[63:0]``
     - 64
     - ``{stride, base}`` of ``dst`` when ``dst_valid`` is set and its tag is uniform or affine, else zero

A vector dispatch whose ``vec_tag[7:6]`` is not vector lets the lanes fill
the lanes that the instruction leaves inactive, so that the writeback holds
all 32 lanes.

Results
-------

Every dispatched instruction with ``dst_valid`` set returns exactly one
result: a vector dispatch on the writeback port, a scalar dispatch on the
scalar result port. An instruction without ``dst_valid`` returns none.

A writeback is tagged by the detector. With ``d[i]`` the 32-bit value of lane
``i`` (``wb_data[32*i+31:32*i]``), the result is

* uniform, when the detector enable (``CTRL[1]``) is set, ``wb_mask`` is all
  ones and every ``d[i]`` equals ``d[0]``;
* affine, when the detector enable is set, ``wb_mask`` is all ones, and
  ``d[i+1] - d[i]`` (modulo 2^32) is the same for every ``i`` from 0 to 30
  and not zero;
* vector, otherwise.

Base is ``d[0]`` and stride ``d[1] - d[0]``. A change of the detector
enable applies to every writeback accepted after the AHB write has
completed. A writeback accepted while the write is in progress may be tagged
under either value. The steering enable is applied the same way to
instructions selected after the write has completed. A scalar result is uniform when
its stride is zero and affine otherwise. A uniform or affine result writes
its compressed value; a vector result writes only the tag.

Ports
-----

Widths are in bits. The edge is the side of the block where the pins lie.

.. list-table:: Decode (north, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dec_valid``
     - in
     - 1
     - an instruction is offered
   * - ``dec_warp``
     - in
     - 4
     - its warp
   * - ``dec_inst``
     - in
     - 64
     - the decoded instruction
   * - ``dec_ready``
     - out
     - 16
     - bit ``w``: the buffer of warp ``w`` has room. The transfer happens when
       ``dec_valid`` and ``dec_ready[dec_warp]`` are high. Registered; low in reset.

.. list-table:: Writeback (south, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``wb_valid``
     - in
     - 1
     - a vector result is offered
   * - ``wb_ready``
     - out
     - 1
     - low only while the core domain is in reset
   * - ``wb_warp``
     - in
     - 4
     -
   * - ``wb_reg``
     - in
     - 6
     - destination register
   * - ``wb_mask``
     - in
     - 32
     - active lanes; bit ``i`` is lane ``i``
   * - ``wb_data``
     - in
     - 1024
     - lane ``i`` in bits ``32*i+31:32*i``, lane 0 at the west end of the pins

.. list-table:: Vector dispatch (south, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``vec_valid``
     - out
     - 1
     -
   * - ``vec_ready``
     - in
     - 1
     -
   * - ``vec_warp``
     - out
     - 4
     -
   * - ``vec_inst``
     - out
     - 64
     - the decoded instruction word
   * - ``vec_tag``
     - out
     - 8
     - source tags and the destination's old tag
   * - ``vec_operand``
     - out
     - 192
     - compressed sources
   * - ``vec_dst_old``
     - out
     - 64
     - compressed old destination

.. list-table:: Scalar pipe (east, ``core_clk``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``sp_issue_valid``
     - out
     - 1
     -
   * - ``sp_issue_ready``
     - in
     - 1
     -
   * - ``sp_issue_warp``
     - out
     - 4
     -
   * - ``sp_issue_inst``
     - out
     - 64
     -
   * - ``sp_issue_tag``
     - out
     - 6
     - source tags
   * - ``sp_issue_operand``
     - out
     - 192
     - compressed sources
   * - ``sp_result_valid``
     - in
     - 1
     -
   * - ``sp_result_ready``
     - out
     - 1
     - low in reset and while a result waits for its bank
   * - ``sp_result_warp``
     - in
     - 4
     -
   * - ``sp_result_reg``
     - in
     - 6
     -
   * - ``sp_result_base``
     - in
     - 32
     -
   * - ``sp_result_stride``
     - in
     - 32
     -

.. list-table:: Control (west, ``fabric_clk``), AHB-Lite slave
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     -
   * - ``ahb_haddr``
     - in
     - 12
     - byte address within the block's 4 KB
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE and BUSY are ignored, NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     -
   * - ``ahb_hsize``
     - in
     - 3
     - only ``3'b010`` (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     -
   * - ``ahb_hready``
     - in
     - 1
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     -
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``ahb_hrdata``
     - out
     - 32
     -

.. list-table:: Clocks, resets and test (west)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous, active low, core domain
   * - ``fabric_clk``
     - in
     - 1
     - 400 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous, active low, fabric domain
   * - ``test_clk``
     - in
     - 1
     - 400 MHz
   * - ``test_mode``
     - in
     - 1
     - static: 0 in functional mode, 1 in capture and shift
   * - ``scan_en``
     - in
     - 1
     - 0 in functional mode and capture, 1 in shift; changes only in phase 3 (see below)
   * - ``scan_sync``
     - in
     - 1
     - synchronous to ``test_clk``; high for one cycle sets the stagger phase to 0
   * - ``scan_in``
     - in
     - 16
     - chain inputs; ``scan_in[4*g+3:4*g]`` feed the four chains of group ``g``
   * - ``scan_out``
     - out
     - 16
     - chain outputs, in the same order as ``scan_in``; zero while ``test_mode`` is low

Scan phase
~~~~~~~~~~

A two-bit phase counter on ``test_clk`` is cleared while ``test_mode`` is low
and on a ``test_clk`` edge at which ``scan_sync`` is high, and counts
otherwise. Group ``g`` shifts on the ``test_clk`` edge that ends phase ``g``.
In capture all four groups are clocked on the edge that ends phase 0. The
tester asserts ``scan_sync`` once after ``test_mode`` rises, changes
``scan_in`` and ``scan_en`` only in phase 3 of the counter, and samples
``scan_out`` of group ``g`` in phase ``g + 1`` (modulo 4). A change of
``scan_en`` in phase 3 takes effect on the edge that ends that phase, so
every group gets the same number of shift edges between two captures. The
tester may change ``scan_en`` up to 1.0 ns after the ``test_clk`` edge that
starts phase 3, and the block settles it at every scan flop, clock gate and
memory enable before the edge that ends that phase.

In capture and shift, ``core_rst_n`` and ``fabric_rst_n`` bypass their
synchronizers and act on their domains as inputs timed on ``test_clk``.
``test_mode`` changes only while both resets are asserted. In capture and
shift, ``core_clk`` and ``fabric_clk`` are not used, and in capture every
register of the core and fabric domains, the AHB slave included, is clocked
only on the ``test_clk`` edge that ends phase 0.

While the chains shift, every register carries pattern data, those behind the
output ports included, so ``vec_valid``, ``sp_issue_valid`` and the other
registered outputs change with it. The memories are neither read nor written
while ``scan_en`` is high. A shift or a capture replaces the content of every
register, so the block returns to functional mode through a reset of both
domains.

Control registers
-----------------

Registers are 32 bits at word addresses, and address bits 1 and 0 are
ignored. An access with ``ahb_hsize`` other than word gets an ERROR response
with no wait state before it and changes nothing, at every address. An
unmapped address reads zero and ignores writes, with an OKAY response. A
write to ``ID`` is ignored with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x4953_5502
     - block identifier, revision 1.1 (see below)
   * - 0x004
     - ``CTRL``
     - core
     - RW
     - 0x0000_0003
     - bit 0 steering enable, bit 1 detector enable, bit 2 ``freeze``
       (revision 1.1); other bits read zero
   * - 0x010
     - ``ISSUE_COUNT``
     - core
     - RW
     - 0
     - instructions dispatched on either port
   * - 0x014
     - ``SCALAR_ISSUE_COUNT``
     - core
     - RW
     - 0
     - instructions dispatched to the scalar pipe
   * - 0x018
     - ``VECTOR_ISSUE_COUNT``
     - core
     - RW
     - 0
     - instructions dispatched to the vector collectors
   * - 0x01C
     - ``WRITEBACK_COUNT``
     - core
     - RW
     - 0
     - vector writebacks accepted
   * - 0x020
     - ``UNIFORM_COUNT``
     - core
     - RW
     - 0
     - writebacks tagged uniform
   * - 0x024
     - ``AFFINE_COUNT``
     - core
     - RW
     - 0
     - writebacks tagged affine
   * - 0x028
     - ``CONFLICT_COUNT``
     - core
     - RW
     - 0
     - cycles in which a bank conflict held the issue pipeline
   * - 0x02C
     - ``SCALAR_RESULT_COUNT``
     - core
     - RW
     - 0
     - scalar results accepted

An issue is counted, on the port that it leaves for, in the cycle in which
the instruction leaves the register read stage: the cycle after its select,
plus one for each cycle that a bank conflict, or a turn to a full port,
holds it. The counters wrap at
2^32. A write loads the counter. A write and an event in
the same core cycle leave the written value.

The low byte of ``ID`` is the revision of the register map. It is 0x01 in
release 1.0.1 (``ID`` 0x4953_5501) and 0x02 in revision 1.1, so software can
tell whether ``CTRL[2]`` exists. Reserved ``CTRL`` bits must be written as
zero (revision 1.1), since a one written to bit 2 freezes the counters.

Counter freeze (revision 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL[2]`` (``freeze``) lets software read the eight counters as one
consistent set. It is a core domain bit, reset to 0 by ``core_rst_n`` and
left unchanged by ``fabric_rst_n``. While it is 1, no counter counts an
event. A write still loads a counter, and a read returns its value.

The ``CTRL`` write that sets or clears ``freeze`` is carried out in one core
cycle, like every core register access. An event in that cycle is counted as
the old value of the bit says, and events from the next core cycle on follow
the new value. A typical sequence sets ``freeze``, reads the counters it
needs, clears or writes any of them, and clears ``freeze``. Counters cleared
together while frozen stay consistent with each other, for example
``ISSUE_COUNT`` equals ``SCALAR_ISSUE_COUNT`` plus ``VECTOR_ISSUE_COUNT``
at the next freeze.

A core register access is carried to the core domain by a four-phase
handshake and inserts wait states (``ahb_hreadyout`` low) until the core has
answered. At the rated clocks (``core_clk`` 1.000 ns, ``fabric_clk`` 2.5 ns)
an access has four or five wait states. Its request is launched one
``fabric_clk`` cycle after the address phase, passes a two-stage
synchronizer and is answered at the next ``core_clk`` edge, 2 to 3 ns after
the launch. The acknowledge is seen after two or three ``fabric_clk`` edges,
and ``ahb_hreadyout`` rises at the next. An access that follows another core
register access waits until the previous acknowledge has been seen low,
which adds one or two ``fabric_clk`` cycles, so no access has more than seven
wait states. The core carries out the access in one core cycle, which ends at
least two ``fabric_clk`` cycles before the transfer completes, since the
acknowledge returns through a two-stage synchronizer. A read returns the
register's value in that cycle, and a written counter counts every event
after it. While the core domain is in reset, an access to a core register
gets an ERROR response and changes nothing. ``ID`` and unmapped addresses
answer with no wait state in either case.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``fabric_clk`` cycles (40 ns), with ``core_clk`` and ``fabric_clk`` running
     - every tag vector, every pending bit clear, instruction buffer and window
       empty, pipelines, dispatch queues and counters empty or zero, ``CTRL``
       at its reset value. ``dec_ready``, ``wb_ready`` and
       ``sp_result_ready`` are low, and ``vec_valid`` and ``sp_issue_valid``
       low. The compressed values are not cleared; no tag refers to them.
   * - ``fabric_rst_n``
     - 16 ``fabric_clk`` cycles (40 ns), with ``core_clk`` and ``fabric_clk`` running
     - AHB slave idle, ``ahb_hreadyout`` high with OKAY from the assertion on,
       before any clock edge. The core domain keeps running.

``dec_ready`` and ``wb_ready`` fall at the first ``core_clk`` edge after
``core_rst_n`` is asserted, and ``sp_result_ready`` with the assertion. All
three are high again within 8 ``core_clk`` cycles after ``core_rst_n`` rises.
A transfer on the edge at which the reset takes effect is discarded with the
other work in flight.

Each reset may be asserted alone at any time, and the other domain goes on.
A reset that is shorter than its minimum leaves the block in an undefined
state. A core reset discards all work in flight in the core domain, and the
shader core must reset decode, the operand collectors, the lanes and the
scalar pipe with it: a result of an instruction dispatched before the reset
must not arrive after it. The bus masters that can address the block must be
reset with ``fabric_rst_n``.

The fabric domain leaves reset at the third ``fabric_clk`` rising edge after
``fabric_rst_n`` rises, and the block accepts AHB transfers from that edge
on. A master that leaves reset with ``fabric_rst_n`` must take it through a
synchronizer of at least three stages, or wait as long. A transfer
presented before that edge is ignored, with ``ahb_hreadyout`` high and an
OKAY response. The AHB slave sees
the core domain's reset state through a synchronizer. An access to a core
register can be held in wait states for up to four ``fabric_clk`` cycles
after ``core_rst_n`` falls before its ERROR response, and an access whose
address phase ends within five ``fabric_clk`` cycles after ``core_rst_n``
rises can still get an ERROR response.

When a core reset meets an AHB access to a core register, the access either
completes before the reset with its normal outcome, or gets an ERROR
response and changes nothing. The fabric side withdraws its request as soon
as it sees the core in reset, so that no request survives the reset. A
fabric reset during such an access ends it. A write whose request had
reached the core is carried out once. No core register changes except by a
complete request.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - instruction buffer read and write of one entry
     - cannot occur: the refill reads only entries written in an earlier cycle
   * - vector writeback and scalar result on one bank in one cycle
     - the writeback is written; the scalar result waits in its input register
       with ``sp_result_ready`` low, and is written in a later cycle. The
       scalar result waits for as long as W2 writes its bank in every cycle.
       The wait has no other bound.
   * - vector writeback and scalar result on one register in one cycle
     - a uniform or affine writeback makes the scalar result wait, as above.
       A vector writeback does not, both commit in the same cycle, and the
       scalar result's tag is written and seen by a select in that cycle.
       Either way the scalar result stands.
       This can happen only after a fault of the shader core, since one
       register has at most one outstanding result.
   * - a bank read in R and a write of the same bank
     - the write goes first; the read and the issue pipeline wait one cycle
       (a bank conflict)
   * - a uniform or affine write of a register whose bank read for the
       instruction in R has not yet been made
     - the write goes first and the read returns the written value. The
       source, or the old destination, shows that write's tag with it. A
       write committed after the read, or a vector write after the select,
       leaves the tag and value in force at the select. Either way each
       source and old destination carries the tag and value of one write.
       The port follows the source tags that the dispatch carries, as
       Steering gives it, so such a write can turn a class 1 or 2
       instruction to the vector collectors, or an instruction selected for
       them to the scalar pipe. An instruction that turns to the vector
       collectors then reads its old destination, in the cycle after the
       write or, when another register of that bank is still to be read,
       one cycle later, and the old destination too shows the tag and value
       of one write. An instruction that turns leaves the register read
       stage only once its new port has a free queue place, and the issue
       pipeline waits until then. These waiting cycles are not counted in
       ``CONFLICT_COUNT``.
   * - two reads of one bank for different registers in one instruction
     - one read per cycle; the issue pipeline waits one cycle for each extra read
   * - two reads of one register in one instruction
     - one read. The banks work in parallel, and R holds until the busiest
       bank has served all its reads. Only a vector dispatch reads the old
       value of its destination.
   * - a writeback committed in the cycle of a select that reads its register
     - the select sees the new tag and the cleared pending bit; the register
       file read in the next cycle gets the new value
   * - a writeback of a register with no result pending
     - applied as any other: the tag and compressed value are written, the
       pending bit stays clear. The shader core sends none for a register
       from the cycle of the decode transfer of an instruction of the same
       warp that writes the register until that instruction's result has
       been transferred. A scalar result with no result pending is a fault
       of the shader core and is applied in the same way.
   * - an AHB write of a counter and its event in one core cycle
     - the written value stands
   * - a ``CTRL`` write that changes ``freeze`` and a counter event in one
       core cycle (revision 1.1)
     - the event is counted as the old value of ``freeze`` says
   * - an AHB access during a reset
     - see Resets

Order and throughput
--------------------

Each warp issues in decode order. The order of instructions of different
warps is free, except that the select is oldest-first: among the warps whose
head instruction is ready, the one whose head became head earliest is
chosen. The order of dispatches on the two ports is free, also within one
warp, and each port keeps the decode order of each warp. A later instruction
can leave on one port while an earlier one waits on the other, because no
instruction is selected before its sources have committed.

With no bank conflicts, no back-pressure and enough independent work, the
block issues one instruction and accepts one writeback per core cycle. A
selected instruction reaches its dispatch port three cycles after the select
when the port is not back-pressured and no bank conflict holds it.
The window refill serves the warps round robin. With no back-pressure and
no bank conflict, an instruction that is the only one waiting in its warp,
and whose sources and destination have no result pending, reaches its
dispatch port at most 40 core cycles after its decode transfer.
Measured at the ports, an instruction whose last source is written back at
the transfer of cycle ``t`` can be dispatched, at the earliest, in cycle
``t + 5``. A dependent of a scalar result transferred in cycle ``t`` can be
dispatched, at the earliest, in cycle ``t + 4``, plus one cycle for each
cycle that the result waits for its bank.
