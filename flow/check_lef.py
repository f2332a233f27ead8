import re
import sys

import klayout.db as db

from abstract import CLOSED_LAYERS, PIN_CLEARANCE, STREAM_LAYERS, pin_access

lef_file, def_file, gds_file = sys.argv[1:4]

# pin shapes are on datatype 251 and pin names on 2
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

failures = []


def fail(text):
    failures.append(text)


def box(values, scale):
    x1, y1, x2, y2 = (round(float(value) * scale) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# abstract, in nanometres
lef = open(lef_file).read()
macros = re.findall(r"^MACRO (\S+)", lef, re.M)
if len(macros) != 1:
    sys.exit(f"lef: FAIL, {len(macros)} macros in {lef_file}, one expected")
macro = macros[0]
body = lef[lef.index(f"MACRO {macro}"):lef.index(f"END {macro}")]
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
if origin and (float(origin.group(1)) or float(origin.group(2))):
    fail(f"origin {origin.group(1)} {origin.group(2)}, 0 0 expected")
lef_size = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
lef_pins = {}
for name, text in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
    direction = re.search(r"DIRECTION (\w+)", text).group(1)
    use = re.search(r"USE (\w+)", text)
    shapes = set()
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.add((layer, box(words[1:5], 1000)))
        elif words[:1] and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
            fail(f"pin {name}: unparsed line '{line.strip()}'")
    lef_pins[name] = (direction, use.group(1) if use else "SIGNAL", shapes)
obstructions = {}
if "  OBS" in body:
    layer = None
    for line in body[body.index("  OBS"):].splitlines()[1:]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(box(words[1:5], 1000))
        elif words[:1] == ["END"]:
            break

# layout
design = None
die = None
def_pins = {}
used_layers = set()
section = None
statement = ""
with open(def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            scale = 1000 / float(words[3])
        elif words[0] == "DIEAREA":
            die = box([words[2], words[3], words[6], words[7]], scale)
        elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section in ("NETS", "SPECIALNETS"):
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\b", line):
                used_layers.add(match.group(1))
        elif section == "PINS":
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement
            statement = ""
            name = re.match(r"\s*-\s+(\S+)", text).group(1)
            direction = re.search(r"DIRECTION (\w+)", text).group(1)
            use = re.search(r"USE (\w+)", text)
            shapes = set()
            for port in text.split("+ PORT")[1:]:
                placed = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", port)
                if not placed or placed.group(3) != "N":
                    fail(f"pin {name}: a placement other than N is not handled")
                    continue
                dx, dy = float(placed.group(1)), float(placed.group(2))
                for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                    coordinates = [float(x1) + dx, float(y1) + dy, float(x2) + dx, float(y2) + dy]
                    shapes.add((layer, box(coordinates, scale)))
            def_pins[name.replace("\\", "")] = (direction, use.group(1) if use else "SIGNAL", shapes)

# cell name and size
if macro != design:
    fail(f"cell {macro} in the LEF, {design} in the DEF")
if die[:2] != (0, 0) or lef_size != (die[2], die[3]):
    fail(f"size {lef_size} nm in the LEF, die {die} nm in the DEF")

# pins and supply pins
for name in sorted(set(def_pins) - set(lef_pins)):
    fail(f"pin {name} of the DEF is missing from the LEF")
for name in sorted(set(lef_pins) - set(def_pins)):
    fail(f"pin {name} of the LEF is not in the DEF")
for name in sorted(set(def_pins) & set(lef_pins)):
    if lef_pins[name] != def_pins[name]:
        fail(f"pin {name}: LEF {lef_pins[name][:2]} {sorted(lef_pins[name][2])[:2]}, DEF {def_pins[name][:2]} {sorted(def_pins[name][2])[:2]}")
supplies = {name: use for name, (direction, use, shapes) in lef_pins.items() if use in ("POWER", "GROUND")}
if sorted(supplies.values()) != ["GROUND", "POWER"]:
    fail(f"supply pins {supplies}, one POWER and one GROUND expected")

# stream: top cell, size, pin shapes and their names
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
stream_scale = layout.dbu * 1000
stream_box = top.bbox()
if top.name != macro:
    fail(f"top cell {top.name} in the GDS, {macro} in the LEF")
stream_size = (round(stream_box.width() * stream_scale), round(stream_box.height() * stream_scale))
if stream_size != lef_size:
    fail(f"size {stream_size} nm in the GDS, {lef_size} nm in the LEF")


def stream_region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def lef_region(boxes):
    region = db.Region()
    for x1, y1, x2, y2 in boxes:
        region.insert(db.Box(round(x1 / stream_scale), round(y1 / stream_scale), round(x2 / stream_scale), round(y2 / stream_scale)))
    return region


def nanometres(shape_box):
    return (round(shape_box.left * stream_scale), round(shape_box.bottom * stream_scale),
            round(shape_box.right * stream_scale), round(shape_box.top * stream_scale))


drawn = {}
labels = {}
for layer, number in STREAM_LAYERS.items():
    index = layout.find_layer(number, PIN_DATATYPE)
    if index is not None:
        drawn[layer] = {nanometres(shape.bbox()) for shape in top.shapes(index).each() if not shape.is_text()}
    index = layout.find_layer(number, LABEL_DATATYPE)
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = shape.text_pos
                labels.setdefault((shape.text_string, layer), []).append((point.x * stream_scale, point.y * stream_scale))
for name, (direction, use, shapes) in sorted(lef_pins.items()):
    for layer, (x1, y1, x2, y2) in sorted(shapes):
        if (x1, y1, x2, y2) not in drawn.get(layer, ()):
            fail(f"pin {name}: {layer} shape {(x1, y1, x2, y2)} is not drawn as a pin in the GDS")
    for layer in sorted({layer for layer, _ in shapes}):
        positions = labels.get((name, layer), [])
        if not any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in positions for shape_layer, (x1, y1, x2, y2) in shapes if shape_layer == layer):
            fail(f"pin {name}: no label with its name on its {layer} shape in the GDS")

# obstructions: every layer that the layout routes on is obstructed wherever it has metal
for layer in sorted(used_layers):
    if layer not in obstructions:
        fail(f"{layer} is routed in the DEF and has no obstruction in the LEF")
        continue
    cover = lef_region(obstructions[layer]) + lef_region([shape for _, _, shapes in lef_pins.values() for shape_layer, shape in shapes if shape_layer == layer])
    metal = stream_region(STREAM_LAYERS[layer], 0)
    left = metal - cover
    if not left.is_empty():
        where = left.bbox()
        fail(f"{layer}: {left.area() * layout.dbu ** 2:.3f} um2 of metal in the GDS outside the obstructions, within {where.to_dtype(layout.dbu)}")

# closed layers: obstructions, pin shapes and pin access cover the outline, and within the
# access only the block's own metal is obstructed, so that every pin can be reached from outside
outline = lef_region([(0, 0, lef_size[0], lef_size[1])])
for layer in CLOSED_LAYERS:
    pins = []
    for name, (direction, use, shapes) in sorted(lef_pins.items()):
        for shape_layer, shape in sorted(shapes):
            if shape_layer != layer or use in ("POWER", "GROUND"):
                continue
            if layer not in PIN_CLEARANCE:
                fail(f"pin {name}: on {layer}, which has no pin clearance")
                continue
            pins.append(shape)
    access = lef_region(pin_access(shape, layer, lef_size) for shape in pins)
    obstructed = lef_region(obstructions.get(layer, []))
    for part in (outline - obstructed - access).merged().each():
        fail(f"{layer}: free of obstructions outside the pin access within {part.bbox().to_dtype(layout.dbu)}")
    metal = stream_region(STREAM_LAYERS[layer], 0) - lef_region(pins)
    for part in ((obstructed & access) - metal).merged().each():
        fail(f"{layer}: obstruction without metal of the block in the access of a pin within {part.bbox().to_dtype(layout.dbu)}")

print(f"lef: cell {macro}, {lef_size[0] / 1000} by {lef_size[1] / 1000} um, {len(lef_pins)} pins, "
      f"obstructions on {' '.join(sorted(obstructions))}, routed layers {' '.join(sorted(used_layers))}")
for failure in failures[:20]:
    print(f"lef: {failure}")
if len(failures) > 20:
    print(f"lef: {len(failures) - 20} more")
if failures:
    print("lef: FAIL")
    sys.exit(1)
print("lef: pass")
