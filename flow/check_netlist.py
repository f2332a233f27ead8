import re
import sys
import tomllib
from collections import defaultdict

netlist_file, configuration = sys.argv[1:3]

# physical cells that a netlist leaves out
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    masters = {}
    connections = defaultdict(set)
    section = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if words[0] != "-":
                raise SystemExit(f"netlist: FAIL, unparsed {section} line in {path}: {' '.join(words[:4])}")
            if section == "COMPONENTS":
                masters[unescape(words[1])] = words[2]
                continue
            net = unescape(words[1])
            text = " ".join(words[2:]).split("+")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if instance == "PIN":
                    connections[net].add(("PIN", unescape(pin)))
                else:
                    connections[net].add((unescape(instance), pin))
    return masters, connections


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if len(modules) != 1:
        raise SystemExit(f"netlist: FAIL, {len(modules)} modules in {path}, one expected")
    masters = {}
    connections = defaultdict(set)
    ports = {}
    body = text[text.index(";") + 1:]
    token = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise SystemExit(f"netlist: FAIL, unparsed declaration: {statement[:80]}")
            name = match.group(4)
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = head
            else:
                ports[name] = head
            continue
        if head == "wire":
            continue
        match = re.match(rf"{token}\s+{token}\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"netlist: FAIL, unparsed statement: {statement[:80]}")
        master, instance, pins = match.group(1).strip(), match.group(2).strip(), match.group(3)
        instance = instance.lstrip("\\")
        masters[instance] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if "'" in bit:
                        raise SystemExit(f"netlist: FAIL, constant on {instance}/{pin}")
                    connections[bit.lstrip("\\")].add((instance, f"{pin}[{len(bits) - 1 - index}]"))
                continue
            net = net.strip().lstrip("\\")
            if net:
                connections[net].add((instance, pin))
    for port in ports:
        connections[port].add(("PIN", port))
    return masters, connections


with open(configuration, "rb") as handle:
    def_file = tomllib.load(handle)["files"]["def"]

def_masters, def_connections = read_def(def_file)
netlist_masters, netlist_connections = read_verilog(netlist_file)

failures = []
physical = {name for name, master in def_masters.items() if PHYSICAL.match(master)}
logical = {name: master for name, master in def_masters.items() if name not in physical}
for name in sorted(set(logical) - set(netlist_masters))[:10]:
    failures.append(f"instance {name} ({logical[name]}) of the layout is missing from the netlist")
for name in sorted(set(netlist_masters) - set(logical))[:10]:
    failures.append(f"instance {name} ({netlist_masters[name]}) of the netlist is not in the layout")
for name in sorted(set(logical) & set(netlist_masters)):
    if logical[name] != netlist_masters[name]:
        failures.append(f"instance {name} is {netlist_masters[name]} in the netlist and {logical[name]} in the layout")

# nets are compared by the pins that they join, since a net may carry another name
def groups(connections):
    return {frozenset(pins) for pins in connections.values() if len(pins) > 0}

layout_groups = {pins for pins in groups(def_connections) if not any(pin[0] in physical for pin in pins)}
netlist_groups = groups(netlist_connections)
for pins in sorted(layout_groups - netlist_groups, key=sorted)[:10]:
    failures.append(f"layout net joining {' '.join('/'.join(pin) for pin in sorted(pins)[:4])} ... differs in the netlist")
for pins in sorted(netlist_groups - layout_groups, key=sorted)[:10]:
    failures.append(f"netlist net joining {' '.join('/'.join(pin) for pin in sorted(pins)[:4])} ... differs in the layout")

print(f"netlist: {len(netlist_masters)} instances and {len(netlist_groups)} nets, "
      f"layout {def_file}: {len(logical)} instances ({len(physical)} physical cells aside) and {len(layout_groups)} nets")
for failure in failures:
    print(f"netlist: {failure}")
if failures:
    print("netlist: FAIL")
    sys.exit(1)
print("netlist: pass")
