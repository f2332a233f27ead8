import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

tables_file, liberty_file = sys.argv[1:3]
tables = Path(tables_file).read_text()
found = re.search(r"^corner (\S+) library (\S+)$", tables, re.M)
if not found:
    sys.exit(f"model: FAIL, no corner in {tables_file}")
corner, kit_library = found.groups()
library_name = f"solofra_isu_{corner}"

# the kit's library of the corner gives the operating point and the thresholds
opener = gzip.open if kit_library.endswith(".gz") else open
with opener(kit_library, "rt") as kit:
    kit_header = kit.read(20000)
operating = {}
for attribute in ("nom_process", "nom_temperature", "nom_voltage", "input_threshold_pct_rise", "input_threshold_pct_fall",
                  "output_threshold_pct_rise", "output_threshold_pct_fall", "slew_lower_threshold_pct_rise",
                  "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
                  "slew_derate_from_library"):
    found = re.search(rf"^\s*{attribute}\s*:\s*([-0-9.]+)\s*;", kit_header, re.M)
    if not found:
        sys.exit(f"model: FAIL, no {attribute} in {kit_library}")
    operating[attribute] = found.group(1)

# measured tables
index = {}
area = None
derate = None
clocks = {}
ports = {}
periods = {}
constraints = defaultdict(dict)
edges = defaultdict(dict)
trees = defaultdict(dict)
pulses = defaultdict(dict)
senses = {}
through = defaultdict(dict)
for number, line in enumerate(tables.splitlines(), 1):
    words = line.split()
    kind = words[0] if words else ""
    if kind == "corner":
        pass
    elif kind == "index":
        index[words[1]] = [float(value) for value in words[2:]]
    elif kind == "derate":
        derate = {"early": float(words[1]), "late": float(words[2])}
    elif kind == "area":
        area = float(words[1])
    elif kind == "clock":
        clocks[words[1]] = {"port": words[3], "period": float(words[5])}
    elif kind == "port":
        ports[words[1]] = {"direction": words[2], "capacitance": (float(words[4]), float(words[5]))}
    elif kind == "period":
        periods[words[1]] = float(words[2])
    elif kind == "constraint":
        name, clock, check, first, second = words[1], words[2], words[3], int(words[4]), int(words[5])
        constraints[(name, clock, check)][(first, second)] = [float(value) for value in words[6:8]]
    elif kind == "edge":
        name, clock, first, second = words[1], words[2], int(words[3]), int(words[4])
        edges[(name, clock)][(first, second)] = [float(value) for value in words[5:13]]
    elif kind == "tree":
        trees[words[1]][int(words[2])] = [float(value) for value in words[3:7]]
    elif kind == "pulse":
        pulses[(words[1], words[2])][int(words[3])] = float(words[4])
    elif kind == "sense":
        senses[(words[1], words[2])] = set(words[3:])
    elif kind == "through":
        name, target, first, second = words[1], words[2], int(words[3]), int(words[4])
        through[(name, target)][(first, second)] = [float(value) for value in words[5:13]]
    else:
        sys.exit(f"model: FAIL, unparsed line {number} of {tables_file}: {line}")
if set(index) != {"slew", "load"} or area is None or derate is None or not clocks or not ports:
    sys.exit(f"model: FAIL, {tables_file} lacks its index, area, clocks or ports")
slews = index["slew"]
loads = index["load"]
clock_of_port = {value["port"]: name for name, value in clocks.items()}


def number(value):
    return f"{value:.3f}"


def table(grid, rows, columns, column, scale=1.0):
    lines = []
    for row in range(rows):
        values = []
        for entry in range(columns):
            if (row, entry) not in grid:
                sys.exit(f"model: FAIL, a table lacks point {row} {entry}")
            values.append(number(grid[(row, entry)][column] / scale))
        lines.append('"' + ", ".join(values) + '"')
    return "values (" + ", \\\n          ".join(lines) + ");"


def row(values):
    return 'values ("' + ", ".join(number(value) for value in values) + '");'


text = [f"library ({library_name}) {{"]
text += [
    "  delay_model : table_lookup;",
    '  time_unit : "1ps";',
    "  capacitive_load_unit (1, ff);",
    '  voltage_unit : "1V";',
    '  current_unit : "1mA";',
    '  pulling_resistance_unit : "1kohm";',
    '  leakage_power_unit : "1pW";',
]
text += [f"  {attribute} : {value};" for attribute, value in operating.items()]
text += [
    f'  voltage_map (VDD, {operating["nom_voltage"]});',
    "  voltage_map (VSS, 0);",
    "  lu_table_template (constraint_slews) {",
    "    variable_1 : related_pin_transition;",
    "    variable_2 : constrained_pin_transition;",
    '    index_1 ("' + ", ".join(number(value) for value in slews) + '");',
    '    index_2 ("' + ", ".join(number(value) for value in slews) + '");',
    "  }",
    "  lu_table_template (delay_slew_load) {",
    "    variable_1 : input_net_transition;",
    "    variable_2 : total_output_net_capacitance;",
    '    index_1 ("' + ", ".join(number(value) for value in slews) + '");',
    '    index_2 ("' + ", ".join(number(value) for value in loads) + '");',
    "  }",
    "  lu_table_template (clock_slew) {",
    "    variable_1 : input_net_transition;",
    '    index_1 ("' + ", ".join(number(value) for value in slews) + '");',
    "  }",
    "  lu_table_template (pulse_slew) {",
    "    variable_1 : related_pin_transition;",
    '    index_1 ("' + ", ".join(number(value) for value in slews) + '");',
    "  }",
    "  cell (solofra_isu) {",
    f"    area : {area:.3f};",
    "    dont_touch : true;",
    "    dont_use : true;",
    "    pg_pin (VDD) {",
    "      voltage_name : VDD;",
    "      pg_type : primary_power;",
    "    }",
    "    pg_pin (VSS) {",
    "      voltage_name : VSS;",
    "      pg_type : primary_ground;",
    "    }",
]
count = defaultdict(int)


def constraint_group(name, clock, check):
    grid = constraints[(name, clock, check)]
    count[f"{check}_rising"] += 1
    return [
        "      timing() {",
        f'        related_pin : "{clock_of_port_name(clock)}";',
        f"        timing_type : {check}_rising;",
        "        rise_constraint (constraint_slews) {",
        "          " + table(grid, len(slews), len(slews), 0),
        "        }",
        "        fall_constraint (constraint_slews) {",
        "          " + table(grid, len(slews), len(slews), 1),
        "        }",
        "      }",
    ]


def clock_of_port_name(clock):
    return clocks[clock]["port"]


def delay_group(related, timing_type, grid, late, sense=None):
    offset = 0 if late else 2
    lines = ["      timing() {", f'        related_pin : "{related}";']
    if sense:
        lines.append(f"        timing_sense : {sense};")
    lines.append(f"        timing_type : {timing_type};")
    # an early arc stands beside each late one, and the timer takes the larger for setup and
    # the smaller for hold
    scale = derate["late" if late else "early"]
    for label, column, factor in (("cell_rise", offset, scale), ("cell_fall", offset + 1, scale),
                                  ("rise_transition", offset + 4, 1.0), ("fall_transition", offset + 5, 1.0)):
        lines += [f"        {label} (delay_slew_load) {{", "          " + table(grid, len(slews), len(loads), column, factor), "        }"]
    lines.append("      }")
    count[timing_type + ("" if late else " early")] += 1
    return lines


for name in sorted(ports, key=lambda port: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)]):
    direction = ports[name]["direction"]
    text.append(f'    pin("{name}") {{')
    text.append(f"      direction : {direction};")
    text.append("      related_power_pin : VDD;")
    text.append("      related_ground_pin : VSS;")
    if direction == "input":
        low, high = ports[name]["capacitance"]
        text.append(f"      capacitance : {high:.4f};")
        for edge in ("rise", "fall"):
            text.append(f"      {edge}_capacitance : {high:.4f};")
            text.append(f"      {edge}_capacitance_range ({low:.4f}, {high:.4f});")
    else:
        text.append(f"      max_capacitance : {loads[-1]:.3f};")
    if name in clock_of_port:
        clock = clock_of_port[name]
        text.append("      clock : true;")
        for sense in ("high", "low"):
            if (clock, sense) not in pulses:
                sys.exit(f"model: FAIL, no pulse width of clock {clock} {sense}")
        text += [
            "      timing() {",
            f'        related_pin : "{name}";',
            "        timing_type : min_pulse_width;",
            "        rise_constraint (pulse_slew) {",
            "          " + row([pulses[(clock, "high")][point] for point in range(len(slews))]),
            "        }",
            "        fall_constraint (pulse_slew) {",
            "          " + row([pulses[(clock, "low")][point] for point in range(len(slews))]),
            "        }",
            "      }",
        ]
        count["min_pulse_width"] += 1
        if clock in periods:
            text += [
                "      timing() {",
                f'        related_pin : "{name}";',
                "        timing_type : minimum_period;",
                "        rise_constraint (scalar) {",
                f'          values ("{number(periods[clock])}");',
                "        }",
                "        fall_constraint (scalar) {",
                f'          values ("{number(periods[clock])}");',
                "        }",
                "      }",
            ]
            count["minimum_period"] += 1
        for timing_type, columns, factor in (("max_clock_tree_path", (0, 1), derate["late"]), ("min_clock_tree_path", (2, 3), derate["early"])):
            text += [
                "      timing() {",
                "        timing_sense : positive_unate;",
                f"        timing_type : {timing_type};",
                "        cell_rise (clock_slew) {",
                "          " + row([trees[clock][point][columns[0]] / factor for point in range(len(slews))]),
                "        }",
                "        cell_fall (clock_slew) {",
                "          " + row([trees[clock][point][columns[1]] / factor for point in range(len(slews))]),
                "        }",
                "      }",
            ]
            count[timing_type] += 1
    for clock in clocks:
        for check in ("hold", "setup"):
            if (name, clock, check) in constraints:
                text += constraint_group(name, clock, check)
    for clock in clocks:
        if (name, clock) in edges:
            for late in (True, False):
                text += delay_group(clocks[clock]["port"], "rising_edge", edges[(name, clock)], late)
    for (source, target), grid in sorted(through.items()):
        if target != name:
            continue
        found = senses.get((source, target), set())
        if found and found <= {"riserise", "fallfall"}:
            sense = "positive_unate"
        elif found <= {"risefall", "fallrise"} and found:
            sense = "negative_unate"
        else:
            sense = "non_unate"
        for late in (True, False):
            text += delay_group(source, "combinational", grid, late, sense)
    text.append("    }")
text += ["  }", "}"]
Path(liberty_file).write_text("\n".join(text) + "\n")
print(f"model {library_name}: {len(ports)} pins, " + ", ".join(f"{value} {key}" for key, value in sorted(count.items())))
