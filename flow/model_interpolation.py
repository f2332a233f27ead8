import bisect
import sys
from collections import defaultdict
from pathlib import Path

# interpolation error of the timing model tables: the values measured at points midway between
# the index points, against the bilinear interpolation of the tables at those points, as the
# timer reads a table
ALLOWANCE = 1.0


def read_tables(path):
    index = {}
    tables = defaultdict(dict)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        kind = words[0] if words else ""
        if kind == "index":
            index[words[1]] = [float(value) for value in words[2:]]
        elif kind == "constraint":
            key = ("constraint", words[1], words[2], words[3])
            tables[key][(int(words[4]), int(words[5]))] = [float(value) for value in words[6:8]]
        elif kind in ("edge", "through"):
            key = (kind, words[1], words[2])
            tables[key][(int(words[3]), int(words[4]))] = [float(value) for value in words[5:13]]
        elif kind in ("corner", "area", "derate", "clock", "port", "period", "tree", "pulse", "sense"):
            pass
        else:
            sys.exit(f"interpolation: FAIL, unparsed line {number} of {path}: {line}")
    if set(index) != {"slew", "load"} or not tables:
        sys.exit(f"interpolation: FAIL, {path} lacks its index or tables")
    return index, tables


def axes(index, kind):
    # constraints run over clock and data slew, delays over clock or input slew and load
    return (index["slew"], index["slew"]) if kind == "constraint" else (index["slew"], index["load"])


def interpolate(first, second, grid, column, x, y):
    i = min(max(bisect.bisect_right(first, x) - 1, 0), len(first) - 2)
    j = min(max(bisect.bisect_right(second, y) - 1, 0), len(second) - 2)
    u = (x - first[i]) / (first[i + 1] - first[i])
    v = (y - second[j]) / (second[j + 1] - second[j])
    return ((1 - u) * (1 - v) * grid[(i, j)][column] + u * (1 - v) * grid[(i + 1, j)][column]
            + (1 - u) * v * grid[(i, j + 1)][column] + u * v * grid[(i + 1, j + 1)][column])


table_path, probe_path = sys.argv[1:3]
index, tables = read_tables(table_path)
probe_index, probes = read_tables(probe_path)
if set(probes) != set(tables):
    sys.exit(f"interpolation: FAIL, the two measurements hold different arcs: {sorted(set(probes) ^ set(tables))[:3]}")

# largest error of each kind of table; delays count their early and late columns, slews too
labels = {"constraint": ("rise", "fall"),
          "edge": ("late rise", "late fall", "early rise", "early fall",
                   "late rise slew", "late fall slew", "early rise slew", "early fall slew")}
labels["through"] = labels["edge"]
largest = {}
compared = 0
for key, probe in sorted(probes.items()):
    first, second = axes(index, key[0])
    probe_first, probe_second = axes(probe_index, key[0])
    for (row, column), values in probe.items():
        x, y = probe_first[row], probe_second[column]
        for position, value in enumerate(values):
            error = interpolate(first, second, tables[key], position, x, y) - value
            group = (key[0], "slew" if "slew" in labels[key[0]][position] else "value")
            compared += 1
            if group not in largest or abs(error) > abs(largest[group][0]):
                largest[group] = (error, key, labels[key[0]][position], x, y)

label = f"interpolation {Path(table_path).stem}"
print(f"{label}: {compared} values at points midway between the index points")
failed = False
for (kind, part), (error, key, name, x, y) in sorted(largest.items()):
    print(f"{label}: {kind} {part}s, largest error {error:+.3f} ps at {' '.join(key[1:])} {name} ({x:g}, {y:g})")
    failed |= part == "value" and abs(error) > ALLOWANCE
print(f"{label}: {'FAIL' if failed else 'pass'}, allowance {ALLOWANCE:g} ps on delays and constraints")
sys.exit(1 if failed else 0)
