import json
import sys

source, target, top = sys.argv[1:4]
design = json.load(open(source))
module = design["modules"][top]
cells = module["cells"]
ports = module["ports"]
netnames = module["netnames"]

next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))


def new_bits(count):
    global next_bit
    bits = list(range(next_bit, next_bit + count))
    next_bit += count
    return bits


def add_cell(name, kind, parameters, directions, connections):
    cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                   "port_directions": directions, "connections": connections}


def add_net(name, bits):
    netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}


def binary(value, width=32):
    return format(value, f"0{width}b")


def gate_or(name, a, b):
    y = new_bits(1)
    add_cell(name, "$or", {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
             {"A": "input", "B": "input", "Y": "output"}, {"A": a, "B": b, "Y": y})
    return y


bit_name = {}
for name, net in sorted(netnames.items()):
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            bit_name.setdefault(bit, f"{name}[{index}]")

clock_bits = ports["clock"]["bits"]
flop_types = ("$dff", "$adff")

# clock gates as enables
# a gated flop takes the gate's enable, latched while the clock is low, at the rising edge, which is
# a flop on the root clock with that enable as long as every gate sits on the root clock.
gates = {}
for name, cell in list(cells.items()):
    if cell["type"] != "ICGx1_ASAP7_75t_L":
        continue
    pins = cell["connections"]
    if pins["CLK"] != clock_bits:
        sys.exit(f"proof model: clock gate {name} is not on the root clock")
    gates[pins["GCLK"][0]] = gate_or(f"{name}.enable", pins["ENA"], pins["SE"])
    del cells[name]

for name, cell in cells.items():
    pins = cell["connections"]
    gated = [pin for pin, bits in pins.items() if any(bit in gates for bit in bits)]
    if not gated:
        continue
    if cell["type"] not in flop_types or gated != ["CLK"]:
        sys.exit(f"proof model: {name} ({cell['type']}) uses a gated clock on {', '.join(gated)}")
    cell["type"] = cell["type"] + "e"
    cell["parameters"]["EN_POLARITY"] = binary(1, 1)
    cell["port_directions"]["EN"] = "input"
    pins["EN"] = gates[pins["CLK"][0]]
    pins["CLK"] = clock_bits

for port, entry in ports.items():
    if any(bit in gates for bit in entry["bits"]):
        sys.exit(f"proof model: a gated clock drives the port {port}")

for name, cell in cells.items():
    if cell["type"] in flop_types and cell["connections"]["CLK"] != clock_bits:
        sys.exit(f"proof model: flop {name} is not on the root clock")
    if cell["type"] not in ("$dffe", "$adffe") + flop_types and any(
            word in cell["type"] for word in ("dff", "latch", "$sr", "$ff", "$mem")):
        sys.exit(f"proof model: {name} is a {cell['type']}, which the model does not take")

# one shared start state
# both designs start from one arbitrary state, given by the ports named initial.*, and the
# reset is held in the first cycle.
first_cycle = new_bits(1)
add_net("proof_first_cycle", first_cycle)
add_cell("proof_first_cycle_flop", "$dff", {"CLK_POLARITY": binary(1, 1), "WIDTH": binary(1)},
         {"CLK": "input", "D": "input", "Q": "output"}, {"CLK": clock_bits, "D": ["0"], "Q": first_cycle})
netnames["proof_first_cycle"]["attributes"]["init"] = "1"

for name, cell in list(cells.items()):
    if not cell["type"].startswith(flop_types) or name == "proof_first_cycle_flop":
        continue
    state = cell["connections"]["Q"]
    width = len(state)
    stored = new_bits(width)
    start = new_bits(width)
    port = "initial." + bit_name.get(state[0], name)
    if port in ports:
        sys.exit(f"proof model: two flops start with {port}")
    ports[port] = {"direction": "input", "bits": start}
    add_net(port, start)
    cell["connections"]["Q"] = stored
    add_cell(f"{name}.start", "$mux", {"WIDTH": binary(width)}, {"A": "input", "B": "input", "S": "input", "Y": "output"},
             {"A": stored, "B": start, "S": first_cycle, "Y": state})

reset_in = new_bits(1)
reset_bits = ports["reset"]["bits"]
add_cell("proof_reset", "$or", {"A_SIGNED": binary(0), "A_WIDTH": binary(1), "B_SIGNED": binary(0),
                                "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
         {"A": "input", "B": "input", "Y": "output"}, {"A": reset_in, "B": first_cycle, "Y": reset_bits})
ports["reset"]["bits"] = reset_in
for net in netnames.values():
    if net["bits"] == reset_bits:
        net["bits"] = reset_in
add_net("proof_reset_held", reset_bits)

# outputs read as zero in the first cycle, which shows the start state before the reset acts
for port in [port for port, entry in ports.items() if entry["direction"] == "output"]:
    driven = ports[port]["bits"]
    shown = new_bits(len(driven))
    add_cell(f"proof_show.{port}", "$mux", {"WIDTH": binary(len(driven))},
             {"A": "input", "B": "input", "S": "input", "Y": "output"},
             {"A": driven, "B": ["0"] * len(driven), "S": first_cycle, "Y": shown})
    ports[port]["bits"] = shown
    netnames[f"proof_driven.{port}"] = netnames.pop(port)
    add_net(port, shown)

design["modules"] = {top: module}
json.dump(design, open(target, "w"), indent=1)
print(f"proof model: {len(gates)} clock gates as enables, "
      f"{sum(1 for port in ports if port.startswith('initial.'))} flops with a shared start")
