from dataclasses import dataclass, field

VECTOR = 0
UNIFORM = 1
AFFINE = 2

WARPS = 16
REGISTERS = 64
LANES = 32
BANKS = 8
WORD = 0xFFFF_FFFF
FULL_MASK = 0xFFFF_FFFF

# cycles from a result transfer to the cycle in which it is committed
WRITEBACK_COMMIT = 2
SCALAR_RESULT_COMMIT = 1

SELECT_TO_PORT = 3

PORT_VECTOR = "vector"
PORT_SCALAR = "scalar"


@dataclass
class Instruction:
    dst: int = 0
    dst_valid: bool = False
    sources: tuple = ((0, False), (0, False), (0, False))
    scalar_class: int = 0
    full_mask: bool = True
    operation: int = 0

    def encode(self):
        word = self.dst & 0x3F
        word |= int(self.dst_valid) << 6
        for index, (register, valid) in enumerate(self.sources):
            word |= (register & 0x3F) << (7 + 7 * index)
            word |= int(valid) << (13 + 7 * index)
        word |= (self.scalar_class & 0x3) << 28
        word |= int(self.full_mask) << 30
        word |= (self.operation & ((1 << 33) - 1)) << 31
        return word

    @staticmethod
    def decode(word):
        sources = tuple(((word >> (7 + 7 * index)) & 0x3F, bool((word >> (13 + 7 * index)) & 1)) for index in range(3))
        return Instruction(
            dst=word & 0x3F,
            dst_valid=bool((word >> 6) & 1),
            sources=sources,
            scalar_class=(word >> 28) & 0x3,
            full_mask=bool((word >> 30) & 1),
            operation=word >> 31,
        )

    def valid_sources(self):
        return [register for register, valid in self.sources if valid]


def bank_of(register):
    return register & 0x7


def lanes_from_bus(data):
    return [(data >> (32 * lane)) & WORD for lane in range(LANES)]


def bus_from_lanes(lanes):
    data = 0
    for lane, value in enumerate(lanes):
        data |= (value & WORD) << (32 * lane)
    return data


def expand(base, stride):
    return [(base + lane * stride) & WORD for lane in range(LANES)]


# detector

def detect(lanes, mask, enable):
    base = lanes[0]
    stride = (lanes[1] - lanes[0]) & WORD
    if not enable or mask != FULL_MASK:
        return VECTOR, base, stride
    differences = [(lanes[lane + 1] - lanes[lane]) & WORD for lane in range(LANES - 1)]
    if any(difference != differences[0] for difference in differences):
        return VECTOR, base, stride
    if stride == 0:
        return UNIFORM, base, 0
    return AFFINE, base, stride


def scalar_result_tag(stride):
    return UNIFORM if (stride & WORD) == 0 else AFFINE


# steering

def fits_class(scalar_class, tags):
    if scalar_class == 0:
        return False
    if any(tag == VECTOR for tag in tags):
        return False
    if scalar_class == 1:
        return all(tag == UNIFORM for tag in tags)
    if scalar_class == 2:
        return sum(1 for tag in tags if tag == AFFINE) <= 1
    return True


def steer(instruction, source_tags, steering_enable):
    valid_tags = [tag for tag, (_, valid) in zip(source_tags, instruction.sources) if valid]
    if steering_enable and instruction.full_mask and fits_class(instruction.scalar_class, valid_tags):
        return PORT_SCALAR
    return PORT_VECTOR


# register state

@dataclass
class RegisterState:
    tags: list = field(default_factory=lambda: [[VECTOR] * REGISTERS for _ in range(WARPS)])
    values: list = field(default_factory=lambda: [[(0, 0)] * REGISTERS for _ in range(WARPS)])

    def reset(self):
        # compressed values are kept, no tag refers to them
        self.tags = [[VECTOR] * REGISTERS for _ in range(WARPS)]

    def tag(self, warp, register):
        return self.tags[warp][register]

    def compressed(self, warp, register):
        if self.tags[warp][register] == VECTOR:
            return 0
        base, stride = self.values[warp][register]
        return (stride << 32) | base

    def apply_writeback(self, warp, register, lanes, mask, detector_enable):
        tag, base, stride = detect(lanes, mask, detector_enable)
        self.tags[warp][register] = tag
        if tag != VECTOR:
            self.values[warp][register] = (base, stride)
        return tag

    def apply_scalar_result(self, warp, register, base, stride):
        tag = scalar_result_tag(stride)
        self.tags[warp][register] = tag
        self.values[warp][register] = (base & WORD, stride & WORD)
        return tag


@dataclass
class Dispatch:
    warp: int
    word: int
    port: str
    source_tags: tuple
    operands: tuple
    dst_tag: int
    dst_old: int

    def tag_field(self):
        field_value = 0
        for index, tag in enumerate(self.source_tags):
            field_value |= tag << (2 * index)
        if self.port == PORT_VECTOR:
            field_value |= self.dst_tag << 6
        return field_value

    def operand_field(self):
        field_value = 0
        for index, operand in enumerate(self.operands):
            field_value |= operand << (64 * index)
        return field_value


def dispatch_payload(state, warp, instruction, steering_enable):
    source_tags = []
    operands = []
    for register, valid in instruction.sources:
        if valid:
            source_tags.append(state.tag(warp, register))
            operands.append(state.compressed(warp, register))
        else:
            source_tags.append(VECTOR)
            operands.append(0)
    port = steer(instruction, source_tags, steering_enable)
    dst_tag = VECTOR
    dst_old = 0
    if instruction.dst_valid and port == PORT_VECTOR:
        dst_tag = state.tag(warp, instruction.dst)
        dst_old = state.compressed(warp, instruction.dst)
    return Dispatch(warp, instruction.encode(), port, tuple(source_tags), tuple(operands), dst_tag, dst_old)


# bank arbitration

def bank_reads(instruction, source_tags, dst_tag, port):
    registers = set()
    for tag, (register, valid) in zip(source_tags, instruction.sources):
        if valid and tag != VECTOR:
            registers.add(register)
    if port == PORT_VECTOR and instruction.dst_valid and dst_tag != VECTOR:
        registers.add(instruction.dst)
    return registers


def hold_cycles(read_registers, written_banks_by_cycle):
    # each bank serves one access a cycle, writes first, banks in parallel
    waiting = {}
    for register in read_registers:
        waiting[bank_of(register)] = waiting.get(bank_of(register), 0) + 1
    cycle = 0
    while True:
        written = written_banks_by_cycle[cycle] if cycle < len(written_banks_by_cycle) else set()
        for bank in list(waiting):
            if bank not in written:
                waiting[bank] -= 1
                if waiting[bank] == 0:
                    del waiting[bank]
        if not waiting:
            return cycle
        cycle += 1


@dataclass
class Commit:
    warp: int
    register: int
    tag: int
    base: int = 0
    stride: int = 0


def dispatch_after_credit(state, warp, instruction, steering_enable, commits_by_cycle, credit_from=None):
    """Payload of an instruction selected with the register state `state`, whose R stage meets the W2 and T1 commits
    of commits_by_cycle[k] in its k-th cycle, the cycle of R in which it leaves, and the number of cycles that a bank
    conflict holds R.

    A uniform or affine commit of a register whose read is not yet made goes first, so the source (or the old
    destination) shows that commit's tag with its value, and the port is chosen again from the source tags that the
    dispatch will carry. The old destination follows such commits in every held cycle until its read is made, also
    while no read is asked for. A turn to the vector port reads the old destination from the next cycle on, and a turn
    to the scalar port drops that read. A vector commit writes no bank and changes no source.

    credit_from[port] is the first cycle of R in which the port has a credit, and both ports have one from the first
    cycle when credit_from is None. The instruction leaves R only in a cycle in which the port that it is steered to
    has a credit. Only a turn can make it wait, because the select checked the credit of its own port. The wait is a
    held cycle like any other, but not a bank conflict.
    """
    if credit_from is None:
        credit_from = {PORT_VECTOR: 0, PORT_SCALAR: 0}
    payload = dispatch_payload(state, warp, instruction, steering_enable)
    registers = [register for register, valid in instruction.sources] + [instruction.dst]
    used = [valid for register, valid in instruction.sources] + [instruction.dst_valid]
    shown = list(zip(payload.source_tags, payload.operands))
    if instruction.dst_valid:
        shown.append((state.tag(warp, instruction.dst), state.compressed(warp, instruction.dst)))
    else:
        shown.append((VECTOR, 0))
    port = payload.port
    waiting = [used[slot] and shown[slot][0] != VECTOR for slot in range(3)]
    waiting.append(port == PORT_VECTOR and used[3] and shown[3][0] != VECTOR)
    made = [False] * 4
    cycle = 0
    conflicts = 0
    while True:
        commits = commits_by_cycle[cycle] if cycle < len(commits_by_cycle) else []
        written_banks = {bank_of(commit.register) for commit in commits if commit.tag != VECTOR}
        turned = False
        destination_write = None
        for slot in range(4):
            for commit in commits:
                if commit.warp != warp or commit.register != registers[slot] or commit.tag == VECTOR:
                    continue
                written = (commit.tag, ((commit.stride & WORD) << 32) | (commit.base & WORD))
                if slot < 3 and waiting[slot]:
                    shown[slot] = written
                    turned = True
                elif slot == 3 and used[3] and not made[3]:
                    destination_write = written

        # a bank serves the first register in slot order that waits for it
        claimed = {}
        for slot in range(4):
            bank = bank_of(registers[slot])
            if not waiting[slot] or bank in written_banks or claimed.get(bank, registers[slot]) != registers[slot]:
                continue
            claimed[bank] = registers[slot]
            waiting[slot] = False
            made[slot] = True

        bank_hold = any(waiting)
        if not bank_hold and cycle >= credit_from[port]:
            break
        conflicts += int(bank_hold)

        # the old destination's write counts in a held cycle only
        if destination_write is not None:
            shown[3] = destination_write
            turned = True
        if turned:
            port = steer(instruction, [tag for tag, _ in shown[:3]], steering_enable)
            if port == PORT_SCALAR:
                waiting[3] = False
            elif used[3] and not made[3] and shown[3][0] != VECTOR:
                waiting[3] = True
        cycle += 1

    source_tags = tuple(tag for tag, _ in shown[:3])
    operands = tuple(value for _, value in shown[:3])
    dst_tag, dst_old = shown[3] if port == PORT_VECTOR else (VECTOR, 0)
    return Dispatch(warp, payload.word, port, source_tags, operands, dst_tag, dst_old), cycle, conflicts


def dispatch_after_reads(state, warp, instruction, steering_enable, commits_by_cycle):
    # with both credits free R holds for bank conflicts only
    payload, release, _ = dispatch_after_credit(state, warp, instruction, steering_enable, commits_by_cycle)
    return payload, release


def writeback_commit_cycle(transfer_cycle):
    return transfer_cycle + WRITEBACK_COMMIT


def scalar_commit_cycle(transfer_cycle, bank, written_banks_at):
    cycle = transfer_cycle + SCALAR_RESULT_COMMIT
    while bank in written_banks_at(cycle):
        cycle += 1
    return cycle


def earliest_dispatch(commit_cycle):
    return commit_cycle + SELECT_TO_PORT


# control registers

IDENTIFIER = 0x4953_5502
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_COUNTERS = 0x010
CONTROL_RESET = 0x0000_0003
CONTROL_BITS = 0x0000_0007
STEER_ENABLE = 0x1
DETECT_ENABLE = 0x2
FREEZE = 0x4

COUNTERS = ("ISSUE_COUNT", "SCALAR_ISSUE_COUNT", "VECTOR_ISSUE_COUNT", "WRITEBACK_COUNT", "UNIFORM_COUNT", "AFFINE_COUNT",
            "CONFLICT_COUNT", "SCALAR_RESULT_COUNT")


def register_map_revision(identifier=IDENTIFIER):
    return identifier & 0xFF


class ControlRegisters:
    def __init__(self):
        self.control = CONTROL_RESET
        self.counts = [0] * len(COUNTERS)

    def reset_core(self):
        self.control = CONTROL_RESET
        self.counts = [0] * len(COUNTERS)

    def reset_fabric(self):
        # every register but ID is in the core domain
        pass

    @property
    def steering_enable(self):
        return bool(self.control & STEER_ENABLE)

    @property
    def detector_enable(self):
        return bool(self.control & DETECT_ENABLE)

    @property
    def frozen(self):
        return bool(self.control & FREEZE)

    def read(self, address):
        word = address & ~0x3
        if word == ADDRESS_ID:
            return IDENTIFIER
        if word == ADDRESS_CONTROL:
            return self.control
        index = (word - ADDRESS_COUNTERS) // 4
        if word >= ADDRESS_COUNTERS and index < len(COUNTERS):
            return self.counts[index]
        return 0

    def cycle(self, events=(), write=None):
        """One core cycle with the counter events of the cycle, by index, and at most one register write (address, value).

        An event counts as the freeze bit was before a CTRL write in the same cycle, and a counter written in the cycle of
        its event keeps the written value.
        """
        frozen = self.frozen
        written = None
        if write is not None:
            address, value = write
            word = address & ~0x3
            index = (word - ADDRESS_COUNTERS) // 4
            if word == ADDRESS_CONTROL:
                self.control = value & CONTROL_BITS
            elif word >= ADDRESS_COUNTERS and index < len(COUNTERS):
                self.counts[index] = value & WORD
                written = index
        if frozen:
            return
        for index in set(events):
            if index != written:
                self.counts[index] = (self.counts[index] + 1) & WORD


# transaction-level issue

@dataclass
class Pending:
    identifier: int
    warp: int
    instruction: Instruction


class IssueModel:
    def __init__(self, steering_enable=True, detector_enable=True):
        self.state = RegisterState()
        self.steering_enable = steering_enable
        self.detector_enable = detector_enable
        self.windows = [[] for _ in range(WARPS)]
        self.pending = [[False] * REGISTERS for _ in range(WARPS)]
        self.head_age = [None] * WARPS
        self.clock = 0
        self.next_identifier = 0

    def reset(self):
        self.state.reset()
        self.windows = [[] for _ in range(WARPS)]
        self.pending = [[False] * REGISTERS for _ in range(WARPS)]
        self.head_age = [None] * WARPS

    def decode(self, warp, instruction):
        self.next_identifier += 1
        self.windows[warp].append(Pending(self.next_identifier, warp, instruction))
        if len(self.windows[warp]) == 1:
            self.head_age[warp] = self.clock
        self.clock += 1
        return self.next_identifier

    def ready(self, warp):
        if not self.windows[warp]:
            return False
        instruction = self.windows[warp][0].instruction
        for register in instruction.valid_sources():
            if self.pending[warp][register]:
                return False
        if instruction.dst_valid and self.pending[warp][instruction.dst]:
            return False
        return True

    def select(self):
        candidates = [warp for warp in range(WARPS) if self.ready(warp)]
        if not candidates:
            return None
        warp = min(candidates, key=lambda candidate: self.head_age[candidate])
        entry = self.windows[warp].pop(0)
        payload = dispatch_payload(self.state, warp, entry.instruction, self.steering_enable)
        if entry.instruction.dst_valid:
            self.pending[warp][entry.instruction.dst] = True
        self.clock += 1
        self.head_age[warp] = self.clock if self.windows[warp] else None
        return entry.identifier, payload

    def writeback(self, warp, register, lanes, mask):
        self.pending[warp][register] = False
        return self.state.apply_writeback(warp, register, lanes, mask, self.detector_enable)

    def scalar_result(self, warp, register, base, stride):
        self.pending[warp][register] = False
        return self.state.apply_scalar_result(warp, register, base, stride)

    def commit_cycle(self, writeback=None, scalar_result=None):
        # a vector writeback and a scalar result of one register in one cycle: the scalar result stands
        if writeback is not None:
            self.writeback(*writeback)
        if scalar_result is not None:
            self.scalar_result(*scalar_result)
