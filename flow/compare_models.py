import re
import sys
from pathlib import Path

# setup and hold tables of two timing models of the block, compared arc by arc at the index
# points that both share; the written model first, the measured one second
TRANSFER_QUALIFIERS = {"ahb_hready", "ahb_hsel", "ahb_htrans[1]"}
# the inputs under a bound without clock latency, whose arcs are reported apart
BOUNDED = re.compile(r"^(scan_in\[\d+\]|core_rst_n|fabric_rst_n)$")


def read_model(path):
    text = Path(path).read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, re.S):
        templates[name] = [[float(value) for value in re.sub(r"\s", "", found).split(",")]
                           for found in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)]
    arcs = {}
    pins = re.split(r'\n\s*pin\s*\(\s*"', text)
    for pin in pins[1:]:
        name = pin[:pin.index('"')]
        for group in re.split(r"\btiming\s*\(\s*\)\s*\{", pin)[1:]:
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if not timing_type or timing_type.group(1) not in ("setup_rising", "hold_rising"):
                continue
            for edge, template, values in re.findall(r"\b(rise|fall)_constraint\s*\((\w+)\)\s*\{\s*values\s*\((.*?)\)\s*;", group, re.S):
                if template not in templates or len(templates[template]) != 2:
                    sys.exit(f"compare: FAIL, table template {template} of {path} not read")
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
                first, second = templates[template]
                if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
                    sys.exit(f"compare: FAIL, table of {name} in {path} does not fit its template")
                arcs[(name, related.group(1), timing_type.group(1), edge)] = {
                    (first[row], second[column]): rows[row][column]
                    for row in range(len(first)) for column in range(len(second))}
    if not arcs:
        sys.exit(f"compare: FAIL, no setup or hold arc read from {path}")
    return arcs


written_path, measured_path = sys.argv[1:3]
written = read_model(written_path)
measured = read_model(measured_path)
label = f"compare {Path(measured_path).stem}"
only_written = sorted(set(written) - set(measured))
only_measured = sorted(set(measured) - set(written))
for arc in only_written[:5]:
    print(f"{label}: arc {' '.join(arc)} only in the written model")
for arc in only_measured[:5]:
    print(f"{label}: arc {' '.join(arc)} only in the measured model")

# largest difference, measured less written, at zero slews and over every shared point, with
# the transfer qualifiers apart
largest = {}
qualifiers = {}
for arc in sorted(set(written) & set(measured)):
    points = set(written[arc]) & set(measured[arc])
    if (0.0, 0.0) not in points:
        sys.exit(f"compare: FAIL, arc {' '.join(arc)} has no point at zero slews in both models")
    for point in points:
        gap = measured[arc][point] - written[arc][point]
        group = "bounded inputs" if BOUNDED.match(arc[0]) else "data inputs"
        keys = [(group, arc[2], "any")] + ([(group, arc[2], "zero")] if point == (0.0, 0.0) else [])
        if arc[0] in TRANSFER_QUALIFIERS:
            if point == (0.0, 0.0):
                qualifiers[arc] = gap
            continue
        for key in keys:
            if key not in largest or abs(gap) > abs(largest[key][0]):
                largest[key] = (gap, arc, point)
shared = len(set(written) & set(measured))
print(f"{label}: {shared} setup and hold arcs in both models, {len(only_written)} only in the written one, "
      f"{len(only_measured)} only in the measured one")
for (group, check, scope), (gap, arc, point) in sorted(largest.items()):
    where = "at zero slews" if scope == "zero" else "at any shared point"
    print(f"{label}: {group}, {check} {where}, largest difference {gap:+.2f} ps at {arc[0]} {arc[3]} "
          f"(clock slew {point[0]:g}, data slew {point[1]:g})")
for arc, gap in sorted(qualifiers.items()):
    print(f"{label}: {arc[0]} {arc[2]} {arc[3]} at zero slews, measured less written {gap:+.2f} ps")
