#!/usr/bin/env python3
import sys
import tempfile
from pathlib import Path

import isu_model as model
import make_cases

results = {"passed": 0, "failed": 0}


def check(name, condition):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAILED {name}")


def instruction(sources=(), dst=None, scalar_class=3, full_mask=True):
    slots = list((register, True) for register in sources)
    while len(slots) < 3:
        slots.append((0, False))
    return model.Instruction(dst=dst or 0, dst_valid=dst is not None, sources=tuple(slots), scalar_class=scalar_class, full_mask=full_mask)


# detector
check("uniform", model.detect([9] * 32, model.FULL_MASK, True) == (model.UNIFORM, 9, 0))
check("affine", model.detect(model.expand(5, 3), model.FULL_MASK, True) == (model.AFFINE, 5, 3))
check("wrap-around", model.detect(model.expand(0xFFFF_FFF0, 1), model.FULL_MASK, True) == (model.AFFINE, 0xFFFF_FFF0, 1))
check("negative stride", model.detect(model.expand(0, model.WORD), model.FULL_MASK, True) == (model.AFFINE, 0, model.WORD))
single_lane = []
for lane in range(32):
    lanes = model.expand(100, 7)
    lanes[lane] += 1
    single_lane.append(model.detect(lanes, model.FULL_MASK, True)[0])
check("each single lane off", all(tag == model.VECTOR for tag in single_lane))
check("partial mask", model.detect([9] * 32, 0x7FFF_FFFF, True)[0] == model.VECTOR)
check("enable cleared", model.detect([9] * 32, model.FULL_MASK, False)[0] == model.VECTOR)
check("scalar result tags", (model.scalar_result_tag(0), model.scalar_result_tag(4)) == (model.UNIFORM, model.AFFINE))

# steering
U, A, V = model.UNIFORM, model.AFFINE, model.VECTOR
check("class 0 never", model.steer(instruction((1,), 3, 0), [U, V, V], True) == model.PORT_VECTOR)
check("class 1 uniform", model.steer(instruction((1, 2), 3, 1), [U, U, V], True) == model.PORT_SCALAR)
check("class 1 product of affine", model.steer(instruction((1, 1), 3, 1), [A, A, V], True) == model.PORT_VECTOR)
check("class 2 one affine", model.steer(instruction((1, 2), 3, 2), [A, U, V], True) == model.PORT_SCALAR)
check("class 2 two affine", model.steer(instruction((1, 2), 3, 2), [A, A, V], True) == model.PORT_VECTOR)
check("class 3 two affine", model.steer(instruction((1, 2), 3, 3), [A, A, V], True) == model.PORT_SCALAR)
check("class 3 vector source", model.steer(instruction((1, 2), 3, 3), [A, V, V], True) == model.PORT_VECTOR)
check("no source fits", model.steer(instruction((), 3, 1), [V, V, V], True) == model.PORT_SCALAR)
check("partial mask goes vector", model.steer(instruction((), 3, 1, full_mask=False), [V, V, V], True) == model.PORT_VECTOR)
check("steering disabled", model.steer(instruction((1,), 3, 3), [U, V, V], False) == model.PORT_VECTOR)
check("invalid source tag ignored", model.steer(instruction((1,), 3, 1), [U, A, V], True) == model.PORT_SCALAR)

# instruction word
word_instruction = model.Instruction(dst=63, dst_valid=True, sources=((1, True), (62, False), (33, True)), scalar_class=2, full_mask=False, operation=(1 << 33) - 5)
check("encode and decode", model.Instruction.decode(word_instruction.encode()) == word_instruction)
check("field positions", model.Instruction(dst=5, dst_valid=True, scalar_class=3, full_mask=True).encode() == (5 | 1 << 6 | 3 << 28 | 1 << 30))

# dispatch payload
state = model.RegisterState()
state.apply_writeback(2, 7, model.expand(10, 2), model.FULL_MASK, True)
state.apply_scalar_result(2, 8, 44, 0)
payload = model.dispatch_payload(state, 2, instruction((7, 8), 8, 3, full_mask=False), True)
check("partial mask carries old destination", payload.port == model.PORT_VECTOR and payload.dst_tag == U and payload.dst_old == 44)
check("operands", payload.operands == ((2 << 32) | 10, 44, 0) and payload.source_tags == (A, U, V))
check("tag field", payload.tag_field() == (A | U << 2 | U << 6))
payload = model.dispatch_payload(state, 2, instruction((7, 8), 8, 3), True)
check("scalar dispatch has no old destination", payload.port == model.PORT_SCALAR and payload.dst_old == 0 and payload.tag_field() == (A | U << 2))
state.reset()
check("reset clears tags", state.tag(2, 7) == V and state.compressed(2, 7) == 0)

# bank arbitration
check("two reads in one bank", model.hold_cycles({1, 9}, []) == 1)
check("three reads in one bank", model.hold_cycles({1, 9, 17}, []) == 2)
check("read meets write", model.hold_cycles({5}, [{5}]) == 1)
check("reads in parallel banks", model.hold_cycles({1, 9, 2, 10}, []) == 1)
check("no reads", model.hold_cycles(set(), [{1}]) == 0)
reads = model.bank_reads(instruction((4, 4, 12), 4, 0), [U, U, A], U, model.PORT_VECTOR)
check("one register read once", reads == {4, 12})
check("vector source not read", model.bank_reads(instruction((4, 5), None, 0), [V, U, V], V, model.PORT_VECTOR) == {5})

# a write of a register whose read waits in R (Solofra-ISU interface, Meeting requests)
held = model.RegisterState()
held.apply_writeback(1, 9, model.expand(0xFFFF_FFF0, 0xFFFF_FFF3), model.FULL_MASK, True)
held.apply_writeback(1, 18, [5] * 32, model.FULL_MASK, True)
reader = instruction((9, 20), None, 0)
before = ((0xFFFF_FFF3 << 32) | 0xFFFF_FFF0)
after = model.Commit(1, 9, U, 0x8000_0001)
payload, holds = model.dispatch_after_reads(held, 1, reader, True, [[after]])
check("write in the read's cycle goes first", payload.source_tags[0] == U and payload.operands[0] == 0x8000_0001 and holds == 1)
payload, holds = model.dispatch_after_reads(held, 1, reader, True, [[], [after]])
check("write after the read", payload.source_tags[0] == A and payload.operands[0] == before and holds == 0)
payload, holds = model.dispatch_after_reads(held, 1, reader, True, [[model.Commit(1, 9, V)]])
check("vector write after the select", payload.source_tags[0] == A and payload.operands[0] == before and holds == 0)
payload, holds = model.dispatch_after_reads(held, 1, reader, True, [[model.Commit(2, 9, U, 7)]])
check("write of another warp's register", payload.source_tags[0] == A and payload.operands[0] == before and holds == 1)
conflict = instruction((17, 9), None, 0)
held.apply_writeback(1, 17, [6] * 32, model.FULL_MASK, True)
payload, holds = model.dispatch_after_reads(held, 1, conflict, True, [[], [after]])
check("second read of a bank meets the write", payload.source_tags == (U, U, V) and payload.operands[1] == 0x8000_0001 and holds == 2)
payload, holds = model.dispatch_after_reads(held, 1, conflict, True, [[], [], [after]])
check("second read made before the write", payload.source_tags == (U, A, V) and payload.operands[1] == before and holds == 1)
old_destination = instruction((), 9, 0)
payload, holds = model.dispatch_after_reads(held, 1, old_destination, True, [[model.Commit(1, 9, A, 3, 5)]])
check("old destination meets the write", payload.dst_tag == A and payload.dst_old == (5 << 32) | 3 and holds == 1)

# such a write chooses the port again from the tags shown (Solofra-ISU interface, Steering)
turn = model.RegisterState()
turn.apply_writeback(4, 13, [0xAAAA_AAAA] * 32, model.FULL_MASK, True)
turn.apply_writeback(4, 2, [1] * 32, model.FULL_MASK, True)
turn.apply_writeback(4, 4, model.expand(0x40, 2), model.FULL_MASK, True)
turn.apply_writeback(4, 11, [0xD0D0_D0D0] * 32, model.FULL_MASK, True)
turn.apply_writeback(4, 21, [9] * 32, model.FULL_MASK, True)
to_affine = model.Commit(4, 13, A, 0, 5)
to_uniform = model.Commit(4, 13, U, 0xAAAA_AAAA, 0)
class_1 = instruction((13, 2), None, 1)
payload, holds = model.dispatch_after_reads(turn, 4, class_1, True, [[to_affine]])
check("class 1 turns to the vector port", payload.port == model.PORT_VECTOR and payload.source_tags == (A, U, V)
      and payload.operands == (5 << 32, 1, 0) and holds == 1)
payload, holds = model.dispatch_after_reads(turn, 4, class_1, True, [[], [to_affine]])
check("class 1 read before the write", payload.port == model.PORT_SCALAR and payload.source_tags == (U, U, V)
      and payload.operands == (0xAAAA_AAAA, 1, 0) and holds == 0)
payload, holds = model.dispatch_after_reads(turn, 4, class_1, True, [[model.Commit(4, 21, U, 9)], [to_affine]])
check("class 1 held by a write of its bank", payload.port == model.PORT_VECTOR and payload.source_tags == (A, U, V) and holds == 2)
class_2 = instruction((4, 13, 2), None, 2)
payload, holds = model.dispatch_after_reads(turn, 4, class_2, True, [[to_affine]])
check("class 2 with a second affine source turns", payload.port == model.PORT_VECTOR and payload.source_tags == (A, A, U))
payload, holds = model.dispatch_after_reads(turn, 4, instruction((21, 13, 2), None, 1), True, [[], [to_affine]])
check("class 1 held by a read of its bank", payload.port == model.PORT_VECTOR and payload.source_tags == (U, A, U) and holds == 2)
with_destination = instruction((13, 2), 11, 1)
payload, holds = model.dispatch_after_reads(turn, 4, with_destination, True, [[to_affine]])
check("a turn to the vector port reads the old destination", payload.port == model.PORT_VECTOR and payload.dst_tag == U
      and payload.dst_old == 0xD0D0_D0D0 and holds == 1)
payload, holds = model.dispatch_after_reads(turn, 4, instruction((13, 2), 21, 1), True, [[to_affine]])
check("old destination read in the cycle after the turn", payload.port == model.PORT_VECTOR and payload.dst_old == 9 and holds == 2)
turn.apply_writeback(4, 13, model.expand(0, 5), model.FULL_MASK, True)
payload, holds = model.dispatch_after_reads(turn, 4, with_destination, True, [[to_uniform]])
check("a turn to the scalar port drops the old destination", payload.port == model.PORT_SCALAR and payload.source_tags == (U, U, V)
      and payload.dst_tag == V and payload.dst_old == 0 and holds == 1)
payload, holds = model.dispatch_after_reads(turn, 4, with_destination, False, [[to_uniform]])
check("no turn with steering disabled", payload.port == model.PORT_VECTOR and payload.source_tags == (U, U, V)
      and payload.dst_old == 0xD0D0_D0D0)

# a write of the reader's own destination in R, a fault of the shader core, is followed until the read
destination_write = model.Commit(4, 11, A, 0x100, 7)
turn.apply_writeback(4, 13, [0xAAAA_AAAA] * 32, model.FULL_MASK, True)
payload, holds = model.dispatch_after_reads(turn, 4, with_destination, True, [[to_affine, destination_write]])
check("old destination written before the turn", payload.port == model.PORT_VECTOR and payload.dst_tag == A
      and payload.dst_old == (7 << 32) | 0x100 and holds == 1)
vector_reader = instruction((13, 2), 12, 0)
late_write = model.Commit(4, 12, A, 0x100, 7)
payload, holds = model.dispatch_after_reads(turn, 4, vector_reader, True, [[model.Commit(4, 21, U, 9), late_write]])
check("vector old destination written in a held cycle is read", payload.dst_tag == A and payload.dst_old == (7 << 32) | 0x100
      and holds == 1)
payload, holds = model.dispatch_after_reads(turn, 4, vector_reader, True, [[model.Commit(4, 21, U, 9)], [late_write]])
check("old destination write in the cycle that R leaves", payload.dst_tag == V and payload.dst_old == 0 and holds == 1)

# a turned instruction leaves R with a credit of its new port (Solofra-ISU specification, Credit loop and queue depth)
credit = model.RegisterState()
credit.apply_writeback(6, 13, [0xAAAA_AAAA] * 32, model.FULL_MASK, True)
credit.apply_writeback(6, 21, [9] * 32, model.FULL_MASK, True)
credit.apply_writeback(6, 2, [1] * 32, model.FULL_MASK, True)
credit.apply_writeback(6, 11, [0xD0D0_D0D0] * 32, model.FULL_MASK, True)
credit.apply_writeback(7, 13, model.expand(0, 5), model.FULL_MASK, True)
credit.apply_writeback(7, 2, [1] * 32, model.FULL_MASK, True)
vector_full = {model.PORT_VECTOR: 4, model.PORT_SCALAR: 0}
scalar_full = {model.PORT_VECTOR: 0, model.PORT_SCALAR: 4}
affine_write = model.Commit(6, 13, A, 0, 5)
uniform_write = model.Commit(7, 13, U, 0xAAAA_AAAA, 0)
scalar_reader = instruction((13, 2), None, 1)
payload, release, conflicts = model.dispatch_after_credit(credit, 6, scalar_reader, True, [[affine_write]], vector_full)
check("turn to a full vector port waits for its credit", payload.port == model.PORT_VECTOR and payload.source_tags == (A, U, V)
      and payload.operands == (5 << 32, 1, 0) and release == 4 and conflicts == 1)
payload, release, conflicts = model.dispatch_after_credit(credit, 6, scalar_reader, True, [[affine_write]],
                                                          {model.PORT_VECTOR: 1, model.PORT_SCALAR: 0})
check("vector credit back by the last read", payload.port == model.PORT_VECTOR and release == 1 and conflicts == 1)
payload, release, conflicts = model.dispatch_after_credit(credit, 7, instruction((13, 2), None, 1), True, [[uniform_write]], scalar_full)
check("turn to a full scalar port waits for its credit", payload.port == model.PORT_SCALAR and payload.source_tags == (U, U, V)
      and payload.operands == (0xAAAA_AAAA, 1, 0) and payload.dst_tag == V and release == 4 and conflicts == 1)

# old destination during the wait
payload, release, conflicts = model.dispatch_after_credit(credit, 6, instruction((13, 2), 11, 1), True, [[affine_write]], vector_full)
check("old destination read while the credit is out", payload.port == model.PORT_VECTOR and payload.dst_tag == U
      and payload.dst_old == 0xD0D0_D0D0 and release == 4 and conflicts == 1)
payload, release, conflicts = model.dispatch_after_credit(credit, 6, instruction((13, 2), 11, 1), True,
                                                          [[affine_write], [model.Commit(6, 11, A, 0x100, 7)]], vector_full)
check("old destination read meets a write while the credit is out", payload.dst_tag == A and payload.dst_old == (7 << 32) | 0x100
      and release == 4 and conflicts == 2)
vector_destination = instruction((13, 2), 12, 1)
destination_late = model.Commit(6, 12, A, 0x100, 7)
payload, release, conflicts = model.dispatch_after_credit(credit, 6, vector_destination, True, [[affine_write], [], [destination_late]],
                                                          vector_full)
check("vector old destination written while the credit is out is read", payload.port == model.PORT_VECTOR and payload.dst_tag == A
      and payload.dst_old == (7 << 32) | 0x100 and release == 4 and conflicts == 1)
payload, release, conflicts = model.dispatch_after_credit(credit, 6, vector_destination, True,
                                                          [[affine_write], [], [], [], [destination_late]], vector_full)
check("old destination write in the cycle that the credit returns", payload.dst_tag == V and payload.dst_old == 0 and release == 4)

# turns during bank conflicts
payload, release, conflicts = model.dispatch_after_credit(credit, 6, instruction((21, 13, 2), None, 1), True, [[], [affine_write]],
                                                          vector_full)
check("turn during a read conflict waits for the credit", payload.port == model.PORT_VECTOR and payload.source_tags == (U, A, U)
      and payload.operands == (9, 5 << 32, 1) and release == 4 and conflicts == 2)
payload, release, conflicts = model.dispatch_after_credit(credit, 6, instruction((13, 21, 2), None, 1), True, [[affine_write]],
                                                          {model.PORT_VECTOR: 5, model.PORT_SCALAR: 0})
check("credit wait not counted, bank conflicts counted", payload.port == model.PORT_VECTOR and release == 5 and conflicts == 2)
payload, release, conflicts = model.dispatch_after_credit(credit, 6, instruction((13, 21, 2), None, 1), True,
                                                          [[affine_write], [model.Commit(6, 13, U, 0xAAAA_AAAA, 0)]],
                                                          {model.PORT_VECTOR: 10, model.PORT_SCALAR: 0})
check("turn back to the port of the select", payload.port == model.PORT_SCALAR and payload.source_tags == (U, U, U)
      and payload.operands == (0xAAAA_AAAA, 9, 1) and release == 3 and conflicts == 3)

# no wait without a turn
other_full = {model.PORT_VECTOR: 10, model.PORT_SCALAR: 0}
payload, release, conflicts = model.dispatch_after_credit(credit, 6, scalar_reader, True, [], other_full)
check("no turn, vector port full", payload.port == model.PORT_SCALAR and release == 0 and conflicts == 0)
payload, release, conflicts = model.dispatch_after_credit(credit, 6, scalar_reader, True, [[], [affine_write]], other_full)
check("write after the read, vector port full", payload.port == model.PORT_SCALAR and payload.source_tags == (U, U, V)
      and release == 0 and conflicts == 0)
payload, release, conflicts = model.dispatch_after_credit(credit, 6, instruction((21, 13, 2), None, 1), True, [], other_full)
check("read conflict without a turn, vector port full", payload.port == model.PORT_SCALAR and release == 1 and conflicts == 1)
payload, release, conflicts = model.dispatch_after_credit(credit, 7, instruction((13, 2), None, 1), True, [],
                                                          {model.PORT_VECTOR: 0, model.PORT_SCALAR: 10})
check("no turn, scalar port full", payload.port == model.PORT_VECTOR and release == 0 and conflicts == 0)

# a vector writeback and a scalar result of one register in one cycle
both = model.IssueModel()
both.commit_cycle(writeback=(3, 12, model.expand(0, 1), 0x0000_FFFF), scalar_result=(3, 12, 0xC0DE_0000, 3))
check("scalar result stands", both.state.tag(3, 12) == A and both.state.compressed(3, 12) == (3 << 32) | 0xC0DE_0000)

# timing
check("dependent at t + 5", model.earliest_dispatch(model.writeback_commit_cycle(100)) == 105)
check("scalar result at t + 4", model.earliest_dispatch(model.scalar_commit_cycle(100, 3, lambda cycle: set())) == 104)
check("scalar result waits for W2", model.scalar_commit_cycle(100, 3, lambda cycle: {3} if cycle in (101, 102) else set()) == 103)

# in-order issue with hazards
issue = model.IssueModel()
first = issue.decode(0, instruction((), 5, 0))
second = issue.decode(0, instruction((5,), 6, 0))
third = issue.decode(1, instruction((), 7, 0))
order = [issue.select()[0], issue.select()]
check("dependent waits", order[0] == first and order[1][0] == third and issue.select() is None)
issue.writeback(0, 5, [3] * 32, model.FULL_MASK)
identifier, payload = issue.select()
check("dependent after writeback", identifier == second and payload.source_tags[0] == U and payload.operands[0] == 3)
waw = model.IssueModel()
waw.decode(3, instruction((), 9, 0))
waw.decode(3, instruction((), 9, 0))
waw.select()
check("write after write waits", waw.select() is None)
oldest = model.IssueModel()
oldest.decode(4, instruction((), 1, 0))
oldest.decode(5, instruction((), 1, 0))
oldest.decode(4, instruction((), 2, 0))
check("oldest first", [oldest.select()[1].warp for _ in range(3)] == [4, 5, 4])

# control registers
registers = model.ControlRegisters()
ISSUE, WRITEBACK = model.COUNTERS.index("ISSUE_COUNT"), model.COUNTERS.index("WRITEBACK_COUNT")
check("identifier", registers.read(model.ADDRESS_ID) == 0x4953_5502 and model.register_map_revision() == 0x02)
check("release 1.0.1 revision", model.register_map_revision(0x4953_5501) == 0x01)
check("control reset", registers.read(model.ADDRESS_CONTROL) == 0x0000_0003 and not registers.frozen)
registers.cycle(write=(model.ADDRESS_CONTROL, model.WORD))
check("control write of all ones", registers.read(model.ADDRESS_CONTROL) == 0x0000_0007 and registers.frozen)
registers.cycle(events=[ISSUE, WRITEBACK])
check("frozen counters hold", registers.counts[ISSUE] == 0 and registers.counts[WRITEBACK] == 0)
registers.cycle(events=[ISSUE], write=(0x014, 77))
check("write while frozen", registers.read(0x014) == 77 and registers.counts[ISSUE] == 0)
registers.cycle(events=[ISSUE], write=(model.ADDRESS_CONTROL, model.CONTROL_RESET))
check("event in the cycle of the unfreeze", registers.counts[ISSUE] == 0 and not registers.frozen)
registers.cycle(events=[ISSUE])
check("event after the unfreeze", registers.counts[ISSUE] == 1)
registers.cycle(events=[ISSUE], write=(model.ADDRESS_CONTROL, model.CONTROL_RESET | model.FREEZE))
check("event in the cycle of the freeze", registers.counts[ISSUE] == 2 and registers.frozen)
registers.reset_fabric()
check("fabric reset keeps the freeze bit", registers.read(model.ADDRESS_CONTROL) == 0x0000_0007)
registers.reset_core()
check("core reset clears the freeze bit", registers.read(model.ADDRESS_CONTROL) == 0x0000_0003 and registers.counts == [0] * 8)
registers.cycle(events=[WRITEBACK], write=(0x01C, 5))
check("write and event in one cycle", registers.read(0x01C) == 5)
registers.cycle(write=(0x010, 0xFFFF_FFFF))
registers.cycle(events=[ISSUE])
check("counter wraps", registers.read(0x010) == 0)
check("unmapped reads zero", registers.read(0x030) == 0 and registers.read(0x008) == 0)

# generated tables are current
with tempfile.TemporaryDirectory() as folder:
    folder = Path(folder)
    make_cases.write_detector(folder / "detect.mem")
    make_cases.write_steering(folder / "steering.mem")
    make_cases.write_conflict(folder / "conflict.mem")
    for name in ("detect.mem", "steering.mem", "conflict.mem"):
        committed = make_cases.CASES / name
        check(f"{name} is current", committed.exists() and committed.read_text() == (folder / name).read_text())

steering_table = [int(line, 16) for line in (make_cases.CASES / "steering.mem").read_text().splitlines() if line and not line.startswith("//")]
scalar_entries = sum(1 for value in steering_table[:1024] if (value >> 13) & 1)
check("steering table size", len(steering_table) == 1025 and steering_table[1024] == 0x8000)
check("scalar entries only with enable and full mask", all(not (value >> 13) & 1 or ((value >> 11) & 3) == 3 for value in steering_table[:1024]))
# class 1: 2^3 source states fit, class 2: 8 + 3 * 4, class 3: 3^3
check("scalar entry count", scalar_entries == 8 + 20 + 27)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
