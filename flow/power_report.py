import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
ROUNDING_MW = 0.005

CLASSES = (
    ("physical", re.compile(r"(FILLER|TAPCELL|DECAP)")),
    ("memory", re.compile(r"fake(ram7|regfile)_\d+x\d+$")),
    ("register", re.compile(r"(SDF[HL]|DFF[HL]Q|DFFASRHQN|DHL|DLL)")),
    ("clock_gate", re.compile(r"ICG")),
    ("buffer", re.compile(r"(BUF|INV|CKINVDC|HB[1-4])")),
    ("tie", re.compile(r"TIE(HI|LO)")),
    ("logic", re.compile(r"(A2O1A1|O2A1O1|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|MAJ|FA|HA)")),
)
OUTPUT_PINS = {
    "register": {"Q", "QN"},
    "clock_gate": {"GCLK"},
    "buffer": {"Y"},
    "tie": {"H", "L"},
    "logic": {"Y", "SN", "CON"},
}
CLOCK_PINS = {"register": {"CLK"}, "clock_gate": {"CLK"}, "memory": {"clk", "wclk", "rclk"}}
KNOWN_PINS = {
    "register": {"CLK", "D", "SI", "SE", "Q", "QN", "RESETN", "SETN"},
    "clock_gate": {"CLK", "ENA", "SE", "GCLK"},
    "buffer": {"A", "Y"},
    "tie": {"H", "L"},
}
SEQUENTIAL = {"register", "clock_gate", "memory"}
COMBINATIONAL = {"buffer", "logic"}

HOLD_NAME = re.compile(r"hold")
REPAIR_NAME = re.compile(r"(^|_)(rebuffer|split|load_slew|wire|max_length|fanout)\d")
PORT_BUFFER_NAME = re.compile(r"(input|output|port_buffer)\d+$")
UNIT_NAME = re.compile(r"(u_[A-Za-z0-9_]+)\.")

PARTS = (
    ("registers", "registers"),
    ("clock_tree", "clock tree"),
    ("leaf", "of which leaf buffers"),
    ("clock_gates", "clock gates"),
    ("buffers", "buffers and inverters of repair and synthesis"),
    ("repair", "of which timing repair buffers"),
    ("port", "of which port buffers"),
    ("hold", "hold buffers"),
    ("logic", "other logic"),
    ("memories", "memories"),
    ("rule", "of which by the specification's rule"),
)
UNIT_COLUMNS = ("registers", "clock_gates", "clock_tree", "buffers", "hold", "logic", "memories")
UNIT_HEADINGS = ("Registers", "Clock gates", "Clock tree", "Buffers", "Hold", "Other logic", "Memories")
SHARED = "clock tree shared"
MEMORIES = "memories"
UNATTRIBUTED = "unattributed"


NOTHING = (math.inf, 0)


def closer(first, second):
    if first[0] == second[0]:
        return first[0], first[1] | second[1]
    return min(first, second)


def fail(message):
    sys.exit(f"power report: FAIL, {message}")


def cell_class(cell):
    for name, pattern in CLASSES:
        if pattern.match(cell):
            return name
    return None


def read_instances(path):
    if not path.is_file():
        fail(f"{path} is missing")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                name, cell = fields[index[0]], fields[index[1]]
                internal, switching, leakage, total = (float(fields[i]) for i in index[2:])
            except ValueError:
                fail(f"{path} line {number} is not a row of {len(header)} fields with numbers: {line.strip()!r}")
            if not name or not cell or not all(map(math.isfinite, (internal, switching, leakage, total))):
                fail(f"{path} line {number} is not a row of {len(header)} fields with numbers: {line.strip()!r}")
            if not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-15):
                fail(f"{path} line {number}: total_w is not the sum of its parts")
            if name in instances:
                fail(f"{path} line {number}: instance {name} appears twice")
            instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        fail(f"{path} has no instances")
    return instances


def read_figures(path):
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["checks"]["power"]["figures"]
        return {name: float(figures[name]["value"]) for name in
                ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no figures of the power check ({error})")


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.:=]|\S")
CONSTANT = re.compile(r"\d+'|\d+$")


class Netlist:
    def __init__(self, path):
        if not path.is_file():
            fail(f"{path} is missing")
        self.path = path
        self.alias = {}
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(), flags=re.S)
        if re.search(r"\\\S*;", text):
            fail(f"{path} has an escaped name with a semicolon")
        statements = text.split(";")
        tail = statements.pop().split()
        if tail != ["endmodule"]:
            fail(f"{path} does not end with endmodule")
        modules = 0
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if tokens and tokens[0] == "endmodule":
                fail(f"{path} holds more than one module; the report reads a flat netlist")
            if not tokens:
                continue
            if tokens[0] == "module":
                modules += 1
            elif tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens, statement)
            elif tokens[0] == "assign":
                self.assign(tokens, statement)
            else:
                self.instance(tokens, statement)
        if modules != 1:
            fail(f"{path} holds {modules} modules; the report reads one flat module")

    def unparsed(self, statement):
        fail(f"{self.path} has a statement that the report can't read: {' '.join(statement.split())[:160]}")

    def declare(self, tokens, statement):
        kind, position, bits = tokens[0], 1, None
        if tokens[position] == "[":
            if len(tokens) < 6 or tokens[position + 2] != ":" or tokens[position + 4] != "]":
                self.unparsed(statement)
            bits = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        names = tokens[position::2]
        if any(separator != "," for separator in tokens[position + 1::2]) or not names:
            self.unparsed(statement)
        for name in (name.lstrip("\\") for name in names):
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                ports = self.inputs if kind == "input" else self.outputs
                ports.update(self.bits(name, None))
                if kind == "inout":
                    self.inputs.update(self.bits(name, None))

    def bits(self, name, select):
        if select is not None:
            return [f"{name}[{index}]" for index in select]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self, tokens, position, statement):
        if tokens[position] == "{":
            nets, position = [], position + 1
            while True:
                part, position = self.expression(tokens, position, statement)
                nets += part
                if tokens[position] == "}":
                    return nets, position + 1
                if tokens[position] != ",":
                    self.unparsed(statement)
                position += 1
        token = tokens[position]
        if CONSTANT.match(token):
            return [None], position + 1
        if token == ")":
            return [], position
        if not re.match(r"\\|[A-Za-z_]", token):
            self.unparsed(statement)
        position += 1
        select = None
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == "]":
                select = [int(tokens[position + 1])]
                position += 3
            elif tokens[position + 2] == ":" and tokens[position + 4] == "]":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                step = -1 if high >= low else 1
                select = list(range(high, low + step, step))
                position += 5
            else:
                self.unparsed(statement)
        return [self.find(net) for net in self.bits(token.lstrip("\\"), select)], position

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def assign(self, tokens, statement):
        try:
            left, position = self.expression(tokens, 1, statement)
            if tokens[position] != "=":
                self.unparsed(statement)
            right, position = self.expression(tokens, position + 1, statement)
        except (IndexError, ValueError):
            self.unparsed(statement)
        if position != len(tokens) or len(left) != len(right) or None in left:
            self.unparsed(statement)
        for target, source in zip(left, right):
            if source is not None and source != target:
                self.alias[target] = source

    def instance(self, tokens, statement):
        # the power check writes instance names without their escapes
        try:
            cell, name = tokens[0], tokens[1].replace("\\", "")
            if tokens[2] != "(":
                self.unparsed(statement)
            pins, position = {}, 3
            while tokens[position] != ")":
                if tokens[position] != "." or tokens[position + 2] != "(":
                    self.unparsed(statement)
                pin = tokens[position + 1]
                nets, position = self.expression(tokens, position + 3, statement)
                if tokens[position] != ")":
                    self.unparsed(statement)
                pins[pin] = [net for net in nets if net is not None]
                position += 1
                if tokens[position] == ",":
                    position += 1
            if position != len(tokens) - 1:
                self.unparsed(statement)
        except (IndexError, ValueError):
            self.unparsed(statement)
        if name in self.instances:
            fail(f"{self.path} names instance {name} twice")
        self.instances[name] = (cell, pins)


class Design:
    def __init__(self, instances_path, netlist_path, report_path, config_path, clocks):
        self.power = read_instances(instances_path)
        self.figures = read_figures(report_path)
        netlist = Netlist(netlist_path)
        self.classes = {}
        self.pins = {}
        for name, (cell, internal, switching, leakage, total) in self.power.items():
            kind = cell_class(cell)
            if kind is None:
                fail(f"{instances_path}: the report can't place cell {cell} of instance {name}")
            if name not in netlist.instances:
                # fillers and taps are left out of the netlist
                if kind == "physical" and total == 0.0:
                    continue
                fail(f"instance {name} ({cell}) of {instances_path} is not in {netlist_path}")
            if netlist.instances[name][0] != cell:
                fail(f"instance {name} is {cell} in {instances_path} "
                     f"but {netlist.instances[name][0]} in {netlist_path}")
            self.classes[name] = kind
        for name, (cell, pins) in netlist.instances.items():
            if name not in self.power:
                fail(f"instance {name} ({cell}) of {netlist_path} is not in {instances_path}")
            self.pins[name] = {pin: [netlist.find(net) for net in nets] for pin, nets in pins.items()}
        self.find = netlist.find
        self.inputs = {netlist.find(net) for net in netlist.inputs}
        self.check_totals(instances_path, report_path, config_path)
        self.connect(netlist_path)
        self.trace_clocks(clocks, netlist.inputs, report_path)
        self.assign_parts()
        self.assign_units()

    def check_totals(self, instances_path, report_path, config_path):
        figures = self.figures
        parts = [sum(row[i] for row in self.power.values()) * 1000 for i in (1, 2, 3, 4)]
        self.instance_mw = parts[3]
        # The memories' power by rule is in power_mw and macro_power_mw but in no instance row.
        self.memory_mw = sum(self.power[name][4] for name, kind in self.classes.items() if kind == "memory") * 1000
        self.rule_mw = figures["macro_power_mw"] - self.memory_mw
        self.total_mw = self.instance_mw + self.rule_mw
        reported = (figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"])
        for label, summed, figure in zip(("internal", "switching", "leakage"), parts, reported):
            if abs(summed - figure) > ROUNDING_MW:
                fail(f"{label} power of {instances_path} sums to {summed:.3f} mW, "
                     f"but {report_path} gives {figure:.3f} mW")
        if self.rule_mw < -ROUNDING_MW:
            fail(f"the memories of {instances_path} take {self.memory_mw:.3f} mW, "
                 f"more than macro_power_mw of {report_path}")
        if abs(self.total_mw - figures["power_mw"]) > ROUNDING_MW:
            fail(f"instances ({self.instance_mw:.3f} mW) and the memories' rule share ({self.rule_mw:.3f} mW) "
                 f"give {self.total_mw:.3f} mW, but power_mw of {report_path} is {figures['power_mw']:.3f} mW")
        self.config_mw = None
        if config_path:
            if not config_path.is_file():
                fail(f"{config_path} is missing")
            try:
                rule = tomllib.loads(config_path.read_text()).get("power", {}).get("macro_mw", {})
            except tomllib.TOMLDecodeError as error:
                fail(f"{config_path} can't be read ({error})")
            cells = [self.power[name][0] for name, kind in self.classes.items() if kind == "memory"]
            unknown = sorted({cell for cell in cells if cell not in rule})
            if unknown:
                fail(f"{config_path} gives no macro_mw for {', '.join(unknown)}")
            self.config_mw = sum(rule[cell] for cell in cells)
            if abs(self.config_mw - self.rule_mw) > ROUNDING_MW:
                fail(f"the memories' rule share of {report_path} is {self.rule_mw:.3f} mW, "
                     f"but macro_mw of {config_path} gives {self.config_mw:.3f} mW")

    def connect(self, netlist_path):
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        for name, pins in self.pins.items():
            kind = self.classes[name]
            for pin, nets in pins.items():
                if kind == "memory":
                    if pin.endswith("_out"):
                        output = True
                    elif pin.endswith("_in") or pin in CLOCK_PINS["memory"]:
                        output = False
                    else:
                        fail(f"{netlist_path}: pin {pin} of memory {name} is neither an input nor an output")
                elif kind in KNOWN_PINS and pin not in KNOWN_PINS[kind]:
                    fail(f"{netlist_path}: the report can't tell the direction of pin {pin} of {name}")
                else:
                    output = pin in OUTPUT_PINS.get(kind, ())
                for net in nets:
                    if output:
                        if net in self.driver or net in self.inputs:
                            fail(f"{netlist_path}: net {net} has more than one driver")
                        self.driver[net] = (name, pin)
                        self.outputs.setdefault(name, []).append(net)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def trace_clocks(self, clocks, inputs, report_path):
        if not clocks:
            clocks = [item["name"].split("/", 1)[1] for item in self.figures_items(report_path)
                      if item["name"].startswith("period/")]
        if not clocks:
            fail(f"{report_path} names no clock, and none was given")
        for clock in clocks:
            if clock not in inputs:
                fail(f"clock {clock} is not an input port of the netlist")
        self.clocks = clocks

        # forward from the clock ports
        reached, stack = set(), [self.find(clock) for clock in clocks]
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in self.loads.get(net, ()):
                kind = self.classes[name]
                if kind in COMBINATIONAL or (kind == "clock_gate" and pin == "CLK"):
                    stack += self.outputs.get(name, ())

        for name, pins in self.pins.items():
            for pin in CLOCK_PINS.get(self.classes[name], ()):
                if pin in pins and (not pins[pin] or any(net not in reached for net in pins[pin])):
                    fail(f"clock pin {pin} of {name} is reached from no clock port")

        # Back from the clock pins through inputs that a clock reaches, so that the select of a clock mux
        # and its logic stay out of the tree.
        self.clock_tree, self.leaf = set(), set()
        sink_nets = [net for net in reached
                     if any(pin in CLOCK_PINS.get(self.classes[name], ()) for name, pin in self.loads.get(net, ()))]
        seen, stack = set(), sink_nets
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, pin = self.driver[net]
            kind = self.classes[name]
            if kind == "clock_gate":
                stack += [net for net in self.pins[name].get("CLK", ()) if net in reached]
            elif kind in COMBINATIONAL:
                self.clock_tree.add(name)
                stack += [net for pin, nets in self.pins[name].items() if pin not in OUTPUT_PINS[kind]
                          for net in nets if net in reached]
        for name in self.clock_tree:
            if self.classes[name] == "buffer" and any(
                    self.classes[load] == "register" and pin in CLOCK_PINS["register"]
                    for net in self.outputs.get(name, ()) for load, pin in self.loads.get(net, ())):
                self.leaf.add(name)

    def figures_items(self, report_path):
        return json.loads(report_path.read_text())["checks"]["power"].get("items", [])

    def assign_parts(self):
        self.part = {}
        self.subpart = {}
        for name, kind in self.classes.items():
            if kind == "physical":
                continue
            if kind == "memory":
                part = "memories"
            elif kind == "register":
                part = "registers"
            elif kind == "clock_gate":
                part = "clock_gates"
            elif name in self.clock_tree:
                part = "clock_tree"
                if name in self.leaf:
                    self.subpart[name] = "leaf"
            elif kind == "buffer" and HOLD_NAME.match(name):
                part = "hold"
            elif kind == "buffer":
                part = "buffers"
                if REPAIR_NAME.search(name):
                    self.subpart[name] = "repair"
                elif PORT_BUFFER_NAME.match(name):
                    self.subpart[name] = "port"
            else:
                part = "logic"
            self.part[name] = part

    def assign_units(self):
        self.named = named = {}
        for name in self.part:
            match = UNIT_NAME.match(name)
            if match:
                named[name] = match.group(1)
        # one bit a named register, clock gate or memory, with each unit's bits together
        sequential = sorted((name for name in self.part if self.classes[name] in SEQUENTIAL and name in named),
                            key=lambda name: named[name])
        self.bit = {name: position for position, name in enumerate(sequential)}
        self.ranges = {}
        for position, name in enumerate(sequential):
            low, high = self.ranges.get(named[name], (position, position))
            self.ranges[named[name]] = (low, position + 1)

        # registers, clock gates and named cells by their names
        self.unit = {}
        for name, part in self.part.items():
            if part == "memories":
                self.unit[name] = MEMORIES
            elif name in named:
                self.unit[name] = named[name]
        # Other cells go by the nearest registers they drive, else by the nearest that drive them, because
        # a wide register bank at the end of a long cone would otherwise take the whole cone.
        self.fanout_memo, self.fanin_memo = {}, {}
        self.mixed = [0, 0.0]
        for name in self.part:
            if name in self.unit or name in self.clock_tree:
                continue
            nearest = NOTHING
            for net in self.outputs.get(name, ()):
                nearest = closer(nearest, self.cone(net, self.fanout_memo, self.fanout_step))
            if not nearest[1]:
                clock_pins = CLOCK_PINS.get(self.classes[name], ())
                for pin, nets in self.pins[name].items():
                    if pin not in clock_pins and pin not in OUTPUT_PINS.get(self.classes[name], ()):
                        for net in nets:
                            nearest = closer(nearest, self.cone(net, self.fanin_memo, self.fanin_step))
            bits = nearest[1]
            self.unit[name] = self.majority(bits) if bits else self.load_unit(name)
            if sum(1 for low, high in self.ranges.values() if (bits >> low) & ((1 << (high - low)) - 1)) > 1:
                self.mixed[0] += 1
                self.mixed[1] += self.power[name][4] * 1000

        # clock tree by the registers, clock gates and memories below it
        for name in self.clock_tree:
            if name not in self.unit:
                units = self.sink_units(name)
                self.unit[name] = units.pop() if len(units) == 1 else SHARED

    def load_unit(self, name):
        units = {self.named[load] for net in self.outputs.get(name, ()) for load, pin in self.loads.get(net, ())
                 if load in self.named and self.classes[load] != "memory"}
        return units.pop() if len(units) == 1 else UNATTRIBUTED

    def sink_units(self, name):
        units, seen, stack = set(), set(), [name]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in self.outputs.get(current, ()):
                for load, pin in self.loads.get(net, ()):
                    kind = self.classes[load]
                    if kind in SEQUENTIAL:
                        if pin in CLOCK_PINS[kind]:
                            units.add(self.named.get(load, UNATTRIBUTED) if kind == "memory" else self.unit[load])
                    elif load in self.clock_tree:
                        stack.append(load)
        return units

    def fanout_step(self, net):
        bits, children = 0, []
        for name, pin in self.loads.get(net, ()):
            kind = self.classes[name]
            if kind in SEQUENTIAL:
                if pin not in CLOCK_PINS[kind] and name in self.bit:
                    bits |= 1 << self.bit[name]
            elif kind in COMBINATIONAL:
                children += self.outputs.get(name, ())
        return bits, children

    def fanin_step(self, net):
        if net not in self.driver:
            return 0, []
        name, pin = self.driver[net]
        kind = self.classes[name]
        if kind in SEQUENTIAL:
            return (1 << self.bit[name] if name in self.bit and kind != "clock_gate" else 0), []
        if kind in COMBINATIONAL:
            return 0, [net for pin, nets in self.pins[name].items() if pin not in OUTPUT_PINS[kind] for net in nets]
        return 0, []

    def cone(self, start, memo, step):
        stack, pending = [start], {}
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            if net not in pending:
                bits, children = step(net)
                pending[net] = (bits, children)
                for child in children:
                    if child not in memo:
                        if child in pending:
                            fail(f"combinational loop through net {child}")
                        stack.append(child)
                continue
            bits, children = pending.pop(net)
            nearest = (0, bits) if bits else NOTHING
            for child in children:
                distance, below = memo[child]
                nearest = closer(nearest, (distance + 1, below))
            memo[net] = nearest
            stack.pop()
        return memo[start]

    def majority(self, bits):
        best, count = UNATTRIBUTED, 0
        for unit, (low, high) in sorted(self.ranges.items()):
            found = ((bits >> low) & ((1 << (high - low)) - 1)).bit_count()
            if found > count:
                best, count = unit, found
        return best

    def part_table(self):
        rows = {key: [0, 0.0] for key, label in PARTS}
        for name, part in self.part.items():
            power = self.power[name][4] * 1000
            for key in (part, self.subpart.get(name)):
                if key:
                    rows[key][0] += 1
                    rows[key][1] += power
        rows["rule"] = [None, self.rule_mw]
        rows["memories"][1] += self.rule_mw
        rows["total"] = [sum(rows[key][0] for key in ("registers", "clock_tree", "clock_gates", "buffers", "hold",
                                                      "logic", "memories")), self.total_mw]
        summed = sum(rows[key][1] for key in ("registers", "clock_tree", "clock_gates", "buffers", "hold", "logic",
                                              "memories"))
        if abs(summed - self.figures["power_mw"]) > ROUNDING_MW:
            fail(f"the parts sum to {summed:.3f} mW, but power_mw is {self.figures['power_mw']:.3f} mW")
        return rows

    def unit_table(self):
        rows = {}
        for name, unit in self.unit.items():
            row = rows.setdefault(unit, {"cells": 0, **{column: 0.0 for column in UNIT_COLUMNS}})
            row["cells"] += 1
            row[self.part[name]] += self.power[name][4] * 1000
        for unit in (SHARED, MEMORIES, UNATTRIBUTED):
            rows.setdefault(unit, {"cells": 0, **{column: 0.0 for column in UNIT_COLUMNS}})
        rows[MEMORIES]["memories"] += self.rule_mw
        for row in rows.values():
            row["total"] = sum(row[column] for column in UNIT_COLUMNS)
        if abs(sum(row["total"] for row in rows.values()) - self.figures["power_mw"]) > ROUNDING_MW:
            fail("the units do not sum to power_mw")
        return rows


def unit_order(rows):
    last = (SHARED, MEMORIES, UNATTRIBUTED)
    units = sorted((unit for unit in rows if unit not in last), key=lambda unit: -rows[unit]["total"])
    return units + list(last)


def table(headings, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def cells(count):
    return "" if count is None else f"{count:,}"


def difference(before, after):
    return f"{after - before:+.3f}"


def attribution(design, label):
    count, power = design.mixed
    return (f"{label}: {count:,} cells ({power:.3f} mW) have their nearest registers in more than one unit, "
            f"and each goes to the unit with most of them.")


def reconciliation(design, label):
    figures = design.figures
    text = (f"{label}: the instances sum to {design.instance_mw:.3f} mW, the memories' share by the rule is "
            f"macro_power_mw {figures['macro_power_mw']:.3f} less the memory instances' {design.memory_mw:.3f}, "
            f"{design.rule_mw:.3f} mW, and the two give {design.total_mw:.3f} mW against power_mw "
            f"{figures['power_mw']:.3f}.")
    if design.config_mw is not None:
        text += f" The configuration's macro_mw gives the same rule share, {design.config_mw:.3f} mW."
    return text


def single(design):
    parts = design.part_table()
    body = [(label, cells(parts[key][0]), f"{parts[key][1]:.3f}") for key, label in PARTS]
    body.append(("total", cells(parts["total"][0]), f"{parts['total'][1]:.3f}"))
    units = design.unit_table()
    unit_body = []
    for unit in unit_order(units):
        row = units[unit]
        unit_body.append((unit, cells(row["cells"]), *(f"{row[column]:.3f}" for column in UNIT_COLUMNS),
                          f"{row['total']:.3f}"))
    unit_body.append(("total", cells(sum(row["cells"] for row in units.values())),
                      *(f"{sum(row[column] for row in units.values()):.3f}" for column in UNIT_COLUMNS),
                      f"{design.total_mw:.3f}"))
    return "\n\n".join((
        "Power by part (mW)",
        table(("Part", "Cells", "mW"), body),
        "Power by unit (mW)",
        table(("Unit", "Cells", *UNIT_HEADINGS, "Total"), unit_body),
        attribution(design, "Attribution"),
        reconciliation(design, "Reconciliation"),
    )) + "\n"


def compared(before, after):
    parts = before.part_table(), after.part_table()
    body = []
    for key, label in PARTS + (("total", "total"),):
        old, new = parts[0][key], parts[1][key]
        body.append((label, cells(old[0]), cells(new[0]), f"{old[1]:.3f}", f"{new[1]:.3f}", difference(old[1], new[1])))
    units = before.unit_table(), after.unit_table()
    empty = {"cells": 0, "total": 0.0}
    order = unit_order(units[0]) + [unit for unit in unit_order(units[1]) if unit not in units[0]]
    unit_body = []
    for unit in order:
        old, new = units[0].get(unit, empty), units[1].get(unit, empty)
        unit_body.append((unit, cells(old["cells"]), cells(new["cells"]), f"{old['total']:.3f}",
                          f"{new['total']:.3f}", difference(old["total"], new["total"])))
    unit_body.append(("total", cells(sum(row["cells"] for row in units[0].values())),
                      cells(sum(row["cells"] for row in units[1].values())), f"{before.total_mw:.3f}",
                      f"{after.total_mw:.3f}", difference(before.total_mw, after.total_mw)))
    headings = ("Cells before", "Cells after", "mW before", "mW after", "Difference")
    return "\n\n".join((
        "Power by part (mW)",
        table(("Part", *headings), body),
        "Power by unit (mW)",
        table(("Unit", *headings), unit_body),
        attribution(before, "Attribution before"),
        attribution(after, "Attribution after"),
        reconciliation(before, "Before"),
        reconciliation(after, "After"),
    )) + "\n"


def report_beside(instances):
    return instances.resolve().parent.parent / "report.json"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by part and by unit.")
    parser.add_argument("instances", type=Path, help="power/instances.tsv of the run")
    parser.add_argument("netlist", type=Path, help="final netlist of the layout that the run signed off")
    parser.add_argument("--report", type=Path, help="report.json of the run (default: the run folder's)")
    parser.add_argument("--compare", nargs=2, type=Path, metavar=("INSTANCES", "NETLIST"),
                        help="an earlier run to compare with, shown as before")
    parser.add_argument("--compare-report", type=Path, help="report.json of the earlier run")
    parser.add_argument("--config", type=Path, help="power configuration whose macro_mw the rule share must match")
    parser.add_argument("--compare-config", type=Path, help="the earlier run's power configuration (default: --config)")
    parser.add_argument("--clock", action="append", help="clock port (default: the clocks of the power check)")
    parser.add_argument("--output", type=Path, help="file to write the tables to, as well as standard output")
    arguments = parser.parse_args()

    after = Design(arguments.instances, arguments.netlist, arguments.report or report_beside(arguments.instances),
                   arguments.config, arguments.clock)
    if arguments.compare:
        instances, netlist = arguments.compare
        before = Design(instances, netlist, arguments.compare_report or report_beside(instances),
                        arguments.compare_config or arguments.config, arguments.clock)
        text = compared(before, after)
    else:
        text = single(after)
    print(text, end="")
    if arguments.output:
        arguments.output.parent.mkdir(parents=True, exist_ok=True)
        arguments.output.write_text(text)


if __name__ == "__main__":
    main()
