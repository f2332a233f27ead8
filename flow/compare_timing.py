import re
import sys
from pathlib import Path

# the model must meet the block's slack at every port within 1 ps, the largest gap of table
# interpolation seen with no driving cell (0.84 ps) rounded up, and at an input also within the
# driving cell's delay on the port capacitance, which the model lumps at the pin
TABLE_TOLERANCE = 1.0
# the hand-off constraints differ from the project's only by the register that the port delays
# count from, which both pick near the mean clock arrival
SDC_TOLERANCE = 1.0


def statements(sdc):
    return [" ".join(statement.split()) for statement in sdc.replace("\\\n", " ").splitlines()]


def shell(netlist, sdc, folder):
    """A module with the block's ports around the timing model, and the hand-off constraints
    with the port delays counted from the clock ports."""
    text = Path(netlist).read_text()
    header = text[:text.index(");") + 2]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+);", text[:len(header) + 20000], re.M)
    names = [name for _, _, name in declarations]
    if not names:
        sys.exit(f"model shell: FAIL, no ports read from {netlist}")
    lines = [f"module solofra_isu_boundary ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines += ["  solofra_isu block (" + ", ".join(f".{name}({name})" for name in names) + ");", "endmodule"]
    Path(folder, "boundary.v").write_text("\n".join(lines) + "\n")
    constraints = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", Path(sdc).read_text())
    Path(folder, "boundary.sdc").write_text(constraints)


def read_result(path):
    worst = None
    ports = {}
    extra = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["worst"]:
            worst = {"setup": float(words[2]), "hold": float(words[4])}
        elif words[:1] == ["port"]:
            ports[words[1]] = {"direction": words[2], "setup": words[4], "hold": words[6],
                               "capacitance": float(words[8]) if len(words) > 8 else 0.0}
        elif words[:1] == ["driver"]:
            extra["slope"] = float(words[2])
        else:
            sys.exit(f"timing: FAIL, unparsed line in {path}: {line}")
    if worst is None or not ports:
        sys.exit(f"timing: FAIL, {path} holds no worst slack or no port")
    return worst, ports, extra


def difference(first, second):
    if first == "INF" or second == "INF":
        return 0.0 if first == second else float("inf")
    return abs(float(first) - float(second))


def compare(label, reference, candidate, tolerance_of, skipped=(), worst=True):
    worst_reference, ports_reference, _ = reference
    worst_candidate, ports_candidate, _ = candidate
    failures = []
    if set(ports_reference) != set(ports_candidate):
        failures.append(f"ports differ: {sorted(set(ports_reference) ^ set(ports_candidate))[:5]}")
    largest = (0.0, "")
    for check in ("setup", "hold") if worst else ():
        gap = abs(worst_reference[check] - worst_candidate[check])
        if gap > tolerance_of(None):
            failures.append(f"worst {check} {worst_candidate[check]:.3f} ps against {worst_reference[check]:.3f} ps")
    for port in sorted(set(ports_reference) & set(ports_candidate)):
        if port in skipped:
            continue
        for check in ("setup", "hold"):
            gap = difference(ports_reference[port][check], ports_candidate[port][check])
            tolerance = tolerance_of(port)
            largest = max(largest, (gap / tolerance, f"{port} {check} {gap:.3f} ps (tolerance {tolerance:.2f})"))
            if gap > tolerance:
                failures.append(f"{port} {check} {ports_candidate[port][check]} ps against {ports_reference[port][check]} ps, tolerance {tolerance:.2f}")
    if worst:
        print(f"{label}: worst setup {worst_candidate['setup']:.3f} ps against {worst_reference['setup']:.3f}, "
              f"hold {worst_candidate['hold']:.3f} against {worst_reference['hold']:.3f}")
    print(f"{label}: {len(ports_candidate) - len(skipped)} ports compared, largest gap {largest[1]}")
    for failure in failures[:10]:
        print(f"{label}: {failure}")
    if len(failures) > 10:
        print(f"{label}: {len(failures) - 10} more")
    return not failures


def check_sdc(mode, corner, folder, sdc):
    failures = []
    for number, line in enumerate(Path(sdc).read_text().splitlines(), 1):
        if re.match(r"\s*(source|proc)\b", line):
            failures.append(f"line {number} runs Tcl: {line.strip()[:60]}")
        if re.search(r"(^|[\s{\"\[])/[A-Za-z]", line):
            failures.append(f"line {number} names a path: {line.strip()[:60]}")
    for failure in failures[:10]:
        print(f"sdc {mode}: {failure}")
    reference = read_result(Path(folder, f"sdc_{mode}_{corner}_project.txt"))
    candidate = read_result(Path(folder, f"sdc_{mode}_{corner}_handoff.txt"))
    passed = compare(f"sdc {mode} {corner}", reference, candidate, lambda port: SDC_TOLERANCE)
    return passed and not failures


def check_model(corner, folder, sdc):
    text = statements(Path(sdc).read_text())
    clocks = {name for statement in text if statement.startswith("create_clock")
              for name in re.findall(r"get_ports \{([^}]*)\}", statement)}
    # a bound that leaves out the clock latency has no counterpart in the model, whose arcs
    # count it
    unlatched = {name for statement in text if statement.startswith("set_max_delay -ignore_clock_latency")
                 for name in re.findall(r"get_ports \{([^}]*)\}", statement.split(" -to ")[0])}
    reference = read_result(Path(folder, f"model_{corner}_netlist.txt"))
    candidate = read_result(Path(folder, f"model_{corner}_model.txt"))
    slope = candidate[2].get("slope")
    if slope is None:
        sys.exit(f"model {corner}: FAIL, no slope of the driving cell")
    ports = candidate[1]

    def tolerance_of(port):
        return TABLE_TOLERANCE + slope * ports[port]["capacitance"]

    # the block's worst slack may lie inside it, where the model has no path, so only the ports
    # are compared
    passed = compare(f"model {corner}", reference, candidate, tolerance_of, clocks | unlatched, worst=False)
    print(f"model {corner}: driving cell {slope:.3f} ps/fF; not compared: clock ports {' '.join(sorted(clocks))}")
    gaps = [float(ports[port]["setup"]) - float(reference[1][port]["setup"]) for port in unlatched
            if "INF" not in (ports[port]["setup"], reference[1][port]["setup"])]
    if gaps:
        print(f"model {corner}: not compared: {len(unlatched)} ports under a bound without clock latency "
              f"({' '.join(sorted(unlatched)[:3])} ...), where the model's setup slack is "
              f"{min(gaps):+.1f} to {max(gaps):+.1f} ps from the block's")
    return passed


command = sys.argv[1]
if command == "shell":
    shell(*sys.argv[2:5])
    sys.exit(0)
if command == "sdc":
    passed = check_sdc(*sys.argv[2:6])
    label = f"sdc {sys.argv[2]} {sys.argv[3]}"
elif command == "model":
    passed = check_model(*sys.argv[2:5])
    label = f"model {sys.argv[2]}"
else:
    sys.exit(f"unknown command {command}")
print(f"{label}: {'pass' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
