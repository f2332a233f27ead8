import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys

base_path, patched_path, plan_path, changed_unit = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
width = 8192
mask = (1 << width) - 1

# the counters, and the unit whose other registers may change
counter_pattern = re.compile(r"u_control\.u_counters\.count\[(\d+)\]$")
counter_width = 32
freeze_register = "u_control.counter_freeze"
scan_flop = "SDFHx1_ASAP7_75t_L"
gate_masters = {"and": "AND2x2_ASAP7_75t_L", "nand": "NAND2x2_ASAP7_75t_L", "or": "OR2x2_ASAP7_75t_L",
                "nor": "NOR2x2_ASAP7_75t_L", "inverter": "INVx1_ASAP7_75t_L"}

# control and reset state with no register access and no reset
idle_leaves = {"u_control.u_request_sync.stage2": 0, "u_clock_test.u_core_reset_sync.stage2": 0,
               "core_rst_n": mask, "test_mode": 0}


# cell views
def pin_directions():
    directions = {}
    for path in glob.glob(platform + "/lef/*.lef"):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def cell_functions():
    functions = {}
    texts = {}
    for path in glob.glob(platform + "/lib/NLDM/asap7sc7p5t_*_[LS]*VT_SS_nldm_*.lib*"):
        text = (gzip.open if path.endswith("gz") else open)(path, "rt").read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', cell.group(2), re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    texts.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, cell.group(1), "eval")
    return functions, texts


directions = pin_directions()
functions, function_texts = cell_functions()


def stored(master):
    return re.match(r"(DFF|SDF|DLL|DHL|ICG|fake)", master) is not None


# netlists
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = []
        for kind, body in re.findall(r"^\s*(input|output)\s+(.*?);", text, re.M | re.S):
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body.strip())
            if bus:
                high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for name in names.split(","):
                    self.ports += [(kind, f"{name.strip()}[{index}]") for index in range(low, high + 1)]
            else:
                self.ports += [(kind, name.strip()) for name in body.split(",")]
        self.cells = {}
        for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                if net.strip():
                    pins[pin] = net.strip().lstrip("\\")
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {name.split("$")[0]: name for name, (master, _) in self.cells.items()
                          if re.match(r"(DFF|SDF)", master)}

    def outputs(self, cell):
        master, pins = self.cells[cell]
        return [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]

    def inputs(self, cell):
        master, pins = self.cells[cell]
        return [(pin, net) for pin, net in pins.items() if directions[master].get(pin) != "OUTPUT"]


def random_bits(key):
    # four blocks of patterns: even, mostly low, mostly high, and a bias drawn for each name, so
    # that a decoder of many inputs (an address compare, say) is hit too
    seed = hashlib.sha256(key.encode()).digest()
    words = [int.from_bytes(hashlib.sha256(seed + index.to_bytes(4, "little")).digest(), "little")
             for index in range(width // 64)]
    block = width // 4
    quarter = (1 << block) - 1

    def word(start):
        return int.from_bytes(b"".join(words[start + index].to_bytes(32, "little") for index in range(block // 256)), "little")

    step = block // 256
    even = word(0)
    low = word(step) & word(2 * step) & word(3 * step)
    high = word(4 * step) | word(5 * step) | word(6 * step)
    bias = seed[0] % 3
    drawn = [word(7 * step), word(8 * step) & word(9 * step) & word(10 * step), word(11 * step) | word(12 * step) | word(13 * step)][bias]
    return (even | low << block | high << 2 * block | (drawn & quarter) << 3 * block) & mask


# logic simulation from random register, macro and port values, the same in both netlists for the
# same names; registers count by their state, so QN is its complement
def simulate(netlist, forced):
    values = {}
    for kind, port in netlist.ports:
        if kind == "input":
            values[port] = forced.get(port, random_bits("port " + port))
    for name, (master, pins) in netlist.cells.items():
        if stored(master):
            key = name.split("$")[0]
            state = forced.get(key, random_bits("register " + key))
            for pin, net in pins.items():
                if directions[master].get(pin) != "OUTPUT":
                    continue
                if pin == "QN":
                    values[net] = state ^ mask
                elif pin == "Q":
                    values[net] = state
                else:
                    values[net] = random_bits(f"macro {key} {pin}")
        elif master.startswith("TIEHI"):
            values.update({net: mask for net in netlist.outputs(name)})
        elif master.startswith("TIELO"):
            values.update({net: 0 for net in netlist.outputs(name)})

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                values[current] = 0
                stack.pop()
                continue
            cell, pin = driver
            missing = [source for _, source in netlist.inputs(cell) if source not in values]
            if missing:
                stack += missing
                continue
            master, pins = netlist.cells[cell]
            inputs = {input_pin: values[source] for input_pin, source in netlist.inputs(cell)}
            for output_pin, output_net in pins.items():
                if directions[master].get(output_pin) == "OUTPUT":
                    values[output_net] = eval(functions[master][output_pin], {}, {"v": inputs}) & mask
            stack.pop()
        return values[net]

    return evaluate

# proofs with the SMT solver: a net's cone in terms of registers, macro outputs and ports, the
# same names in both netlists, against another net's
def smt_term(text, inputs):
    tokens = re.findall(r"[A-Z]\w*|[()!*+]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Formula:
    def __init__(self):
        self.leaves = set()
        self.lines = []
        self.done = {}

    def leaf(self, key):
        name = "|" + key + "|"
        self.leaves.add(name)
        return name

    def net(self, netlist, net, tag, forced):
        key = (tag, net)
        if key in self.done:
            return self.done[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.done:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            term = None
            if driver is None:
                port = current
                term = constant(forced[port]) if port in forced else self.leaf("port " + port)
            else:
                cell, pin = driver
                master, pins = netlist.cells[cell]
                if stored(master):
                    register = cell.split("$")[0]
                    if pin in ("QN", "Q"):
                        state = constant(forced[register]) if register in forced else self.leaf("register " + register)
                        term = f"(not {state})" if pin == "QN" else state
                    else:
                        term = self.leaf(f"macro {register} {pin}")
                elif master.startswith("TIEHI"):
                    term = "true"
                elif master.startswith("TIELO"):
                    term = "false"
                else:
                    missing = [source for _, source in netlist.inputs(cell) if (tag, source) not in self.done]
                    if missing:
                        stack += missing
                        continue
                    inputs = {input_pin: self.done[(tag, source)] for input_pin, source in netlist.inputs(cell)}
                    name = f"|{tag} {current}|"
                    self.lines.append(f"(define-fun {name} () Bool {smt_term(function_texts[master][pin], inputs)})")
                    term = name
            self.done[(tag, current)] = term
            stack.pop()
        return self.done[key]


def constant(value):
    return "true" if value else "false"


def prove(goal_lines):
    text = "\n".join(goal_lines) + "\n(check-sat)\n"
    result = subprocess.run(["z3", "-in", "-T:120"], input=text, capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        sys.exit(f"eco plan: the solver gave no answer ({answer or result.stderr.strip()})")
    return answer == "unsat"


def same(first, first_net, second, second_net):
    formula = Formula()
    one = formula.net(first, first_net, "first", {})
    two = formula.net(second, second_net, "second", {})
    lines = [f"(declare-const {leaf} Bool)" for leaf in sorted(formula.leaves)] + formula.lines
    return prove(lines + [f"(assert (not (= {one} {two})))"])


base = Netlist(base_path)
patched = Netlist(patched_path)
base_random = simulate(base, {})
base_idle = simulate(base, idle_leaves)
patched_random = simulate(patched, {})

for net in list(base.driver):
    base_random(net)
for net in list(patched.driver):
    patched_random(net)


def signature_index(evaluate, netlist):
    index = {}
    for net in netlist.driver:
        index.setdefault(evaluate(net), []).append(net)
    return index


base_index = signature_index(base_random, base)


def cone(netlist, roots):
    cells = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in cells or stored(netlist.cells[driver[0]][0]):
            continue
        cells.add(driver[0])
        stack += [source for _, source in netlist.inputs(driver[0])]
    return cells


def exclusive(netlist, cells, sinks):
    inside = set()
    changed = True
    while changed:
        changed = False
        for cell in cells - inside:
            if all(load in sinks or load[0] in inside
                   for net in netlist.outputs(cell) for load in netlist.loads.get(net, [])):
                inside.add(cell)
                changed = True
    return inside


def fanout(netlist, roots):
    cells = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        for cell, _ in netlist.loads.get(net, []):
            if cell not in cells and not stored(netlist.cells[cell][0]):
                cells.add(cell)
                stack += netlist.outputs(cell)
    return cells


def rank(netlist, net):
    # prefer a logic driver, then a buffer, then a hold delay cell
    master = netlist.cells[netlist.driver[net][0]][0] if net in netlist.driver else ""
    return (2 if master.startswith("HB") else 1 if re.match(r"(BUF|INV)", master) else 0, net)


# plan, written as calls of the ECO stage's procedures
plan = []
added = []
removed = []
new_net_index = [0]


def new_net(stem):
    new_net_index[0] += 1
    return f"eco_{stem}_{new_net_index[0]}"


def add_cell(name, master, connections, near):
    plan.append(f"eco_add_cell {{{name}}} {master} {{{' '.join(near)}}}")
    for pin, net in connections.items():
        plan.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
    added.append(name)


# freeze flop, in the scan chain later; its inverse comes free from QN, and the true value only
# through an inverter that is added where the logic asks for it
freeze_name = patched.registers[freeze_register]
freeze_master, freeze_pins = patched.cells[freeze_name]
freeze_state = random_bits("register " + freeze_register)
freeze_not = new_net("freeze_n")
neighbour = base.registers["u_control.steer_enable"]
clock_net = base.cells[neighbour][1]["CLK"]
scan_enable_net = base.cells[neighbour][1]["SE"]
plan.append(f"eco_new_net {freeze_not}")
add_cell(freeze_name, scan_flop, {"CLK": clock_net, "SE": scan_enable_net, "QN": freeze_not}, [neighbour])
plan.append(f"eco_scan_flop {{{freeze_name}}}")
freeze_true = []


def freeze_value():
    if not freeze_true:
        freeze_true.append(new_net("freeze"))
        plan.append(f"eco_new_net {freeze_true[0]}")
        add_cell("eco_freeze_inverter", gate_masters["inverter"], {"A": freeze_not, "Y": freeze_true[0]}, [freeze_name])
    return freeze_true[0]


known = {freeze_state ^ mask: lambda: freeze_not, freeze_state: freeze_value}


# event gates: a counter's event is the net that, with no access and no reset, tells whether
# its lowest bit toggles; its loads inside the counter get the gated event, and any logic that
# the counter shares with others on the event's way gets a copy of its own
counters = {}
for key, name in base.registers.items():
    match = counter_pattern.match(key)
    if match:
        counters.setdefault(int(match.group(1)) // counter_width, []).append(name)

events = []
for counter in sorted(counters):
    flops = counters[counter]
    lowest = base.registers[f"u_control.u_counters.count[{counter * counter_width}]"]
    key = lowest.split("$")[0]
    event = base_idle(base.cells[lowest][1]["D"]) ^ random_bits("register " + key)
    positive = base_index.get(event, [])
    negative = base_index.get(event ^ mask, [])
    if not positive and not negative:
        sys.exit(f"eco plan: no net carries the event of counter {counter}")
    if event == 0 or event == mask:
        sys.exit(f"eco plan: the event of counter {counter} never changed in {width} patterns")
    # every net of equal value is proved to be the event or its complement
    event_nets = {}
    for net, polarity in [(net, 1) for net in positive] + [(net, 0) for net in negative]:
        formula = Formula()
        candidate = formula.net(base, net, "candidate", {})
        toggle = formula.net(base, base.cells[lowest][1]["D"], "idle", idle_leaves)
        state = formula.leaf("register " + key)
        event_term = f"(xor {toggle} {state})" if polarity else f"(not (xor {toggle} {state}))"
        lines = [f"(declare-const {leaf} Bool)" for leaf in sorted(formula.leaves)] + formula.lines
        if prove(lines + [f"(assert (not (= {candidate} {event_term})))"]):
            event_nets[net] = polarity
    positive = [net for net in positive if net in event_nets]
    negative = [net for net in negative if net in event_nets]
    if not event_nets:
        sys.exit(f"eco plan: no net was proved to carry the event of counter {counter}")
    sinks = {(flop, "D") for flop in flops}
    counter_cone = cone(base, [base.cells[flop][1]["D"] for flop in flops])
    own = exclusive(base, counter_cone, sinks)
    on_path = counter_cone & fanout(base, event_nets) - {base.driver[net][0] for net in event_nets}
    shared = on_path - own
    # a gated event of each polarity comes from the event net of that polarity that the counter
    # reads, so the gate takes that net's place and adds one stage
    read_nets = {net for net in event_nets for cell, _ in base.loads.get(net, [])
                 if cell in on_path | own and base.driver.get(net, ("",))[0] not in own}
    gated = {}
    sources = {}

    def gated_event(polarity):
        if polarity not in gated:
            same_polarity = [net for net in read_nets if event_nets[net] == polarity]
            source = min(same_polarity or list(event_nets), key=lambda net: rank(base, net))
            sources[polarity] = source
            gated[polarity] = new_net(f"event{counter}")
            plan.append(f"eco_new_net {gated[polarity]}")
            name = f"eco_event_gate_{counter}_{polarity}"
            if event_nets[source] == 1:
                master = gate_masters["and"] if polarity == 1 else gate_masters["nand"]
                add_cell(name, master, {"A": source, "B": freeze_not, "Y": gated[polarity]}, [source])
            else:
                master = gate_masters["nor"] if polarity == 1 else gate_masters["or"]
                add_cell(name, master, {"A": source, "B": freeze_value(), "Y": gated[polarity]}, [source])
        return gated[polarity]

    # a shared buffer passes the replacement of its input on; other shared cells are copied
    replaced = {}
    copied = []

    def derived(net):
        # an event net inside the counter's own logic that comes from a gated one is gated too
        driver = base.driver.get(net)
        if driver is None or driver[0] not in own:
            return False
        return any(replacement(source) != source or derived(source) for _, source in base.inputs(driver[0]))

    def replacement(net):
        if net in replaced:
            return replaced[net]
        if net in event_nets:
            replaced[net] = net if derived(net) else gated_event(event_nets[net])
            return replaced[net]
        driver = base.driver.get(net)
        if driver is None or driver[0] not in shared:
            return net
        cell = driver[0]
        master, pins = base.cells[cell]
        if re.match(r"(BUF|HB)", master):
            replaced[net] = replacement(base.inputs(cell)[0][1])
            return replaced[net]
        outputs = {pin: new_net(f"copy{counter}") for pin in pins if directions[master].get(pin) == "OUTPUT"}
        for pin, output in outputs.items():
            plan.append(f"eco_new_net {output}")
            replaced[pins[pin]] = output
        connections = {pin: replacement(source) for pin, source in base.inputs(cell)}
        connections.update(outputs)
        add_cell(f"eco_copy_{counter}_{cell.strip('_')}", master, connections, [cell])
        copied.append(cell)
        return replaced[net]

    moved = 0
    readers = {}
    for cell in sorted(own):
        for pin, net in base.inputs(cell):
            new = replacement(net)
            if new != net:
                plan.append(f"eco_connect {{{cell}}} {pin} {{{new}}}")
                readers.setdefault(new, []).append(cell)
                moved += 1
    # each gate and copy starts beside the cells that read it
    for polarity, net in gated.items():
        near = readers.get(net, []) + [f"eco_copy_{counter}_{cell.strip('_')}" for cell in copied]
        plan.append(f"eco_move {{eco_event_gate_{counter}_{polarity}}} {{{' '.join(near)}}}")
    shared = copied
    events.append((counter, sources, len(event_nets), len(shared), moved))


# cone copies for the freeze flop and the changed read data bits, reusing every base net of equal
# value
def copy_cone(root, target):
    nets = {}

    def resolve(net):
        if net in nets:
            return nets[net]
        value = patched_random(net)
        if value in known:
            nets[net] = known[value]()
            return nets[net]
        matches = [candidate for candidate in base_index.get(value, []) if candidate not in dead_nets]
        if value not in (0, mask):
            for candidate in sorted(matches, key=lambda candidate: rank(base, candidate)):
                if same(patched, net, base, candidate):
                    nets[net] = candidate
                    return nets[net]
        cell, _ = patched.driver[net]
        master, pins = patched.cells[cell]
        if stored(master):
            sys.exit(f"eco plan: register {cell} of the revision has no counterpart")
        output = new_net("cone")
        plan.append(f"eco_new_net {output}")
        nets[net] = output
        known[value] = lambda: output
        connections = {pin: resolve(source) for pin, source in patched.inputs(cell)}
        for pin, source in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                connections[pin] = output if source == net else new_net("unused")
        add_cell(f"eco_cone_{cell.strip('_')}", master, connections, [target])
        return output

    return resolve(root)


changed = {}
for key, name in sorted(patched.registers.items()):
    if key == freeze_register or counter_pattern.match(key):
        continue
    if key not in base.registers:
        sys.exit(f"eco plan: register {key} of the revision is not in the layout")
    base_name = base.registers[key]
    if not key.startswith(changed_unit):
        continue
    if patched_random(patched.cells[name][1]["D"]) != base_random(base.cells[base_name][1]["D"]):
        changed[key] = (name, base_name)
    elif not same(patched, patched.cells[name][1]["D"], base, base.cells[base_name][1]["D"]):
        changed[key] = (name, base_name)

# the old cones' own cells lose their loads, so none of their nets is reused
dead = set()
for key, (name, base_name) in changed.items():
    dead |= exclusive(base, cone(base, [base.cells[base_name][1]["D"]]), {(base_name, "D")})
dead_nets = {net for cell in dead for net in base.outputs(cell)}

plan.append(f"eco_connect {{{freeze_name}}} D {{{copy_cone(freeze_pins['D'], neighbour)}}}")
for key, (name, base_name) in changed.items():
    plan.append(f"eco_connect {{{base_name}}} D {{{copy_cone(patched.cells[name][1]['D'], base_name)}}}")
for cell in sorted(dead):
    plan.append(f"eco_remove_cell {{{cell}}}")
    removed.append(cell)

with open(plan_path, "w") as output:
    output.write("# ECO plan of revision 1.1, written by flow/eco_plan.py from the layout's netlist\n")
    output.write("# and the revision's synthesized netlist\n")
    output.write("\n".join(plan) + "\n")

for counter, sources, equals, shared, moved in events:
    gates = ", ".join(f"{'true' if polarity else 'inverse'} from {net}" for polarity, net in sorted(sources.items()))
    print(f"eco plan: counter {counter}: {equals} nets carry the event; gates {gates}; "
          f"{shared} shared cells copied, {moved} pins moved")
print(f"eco plan: other registers changed: {', '.join(changed)}")
print(f"eco plan: {len(added)} cells added, {len(removed)} removed")
