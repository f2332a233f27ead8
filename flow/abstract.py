import math
import re
import sys

import klayout.db as db

# stream layer of each metal in the kit
STREAM_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# clearance in nm around a signal pin on a closed layer. the platform's technology LEF sets
# USEMINSPACING OBS OFF, so a closed layer counts as wide metal, and the SPACINGTABLE of M4 and
# M5 asks 0.072 um between wide metal and any wire
PIN_CLEARANCE = {"M4": 72, "M5": 72}


def pin_access(shape, layer, size):
    x1, y1, x2, y2 = shape
    clearance = PIN_CLEARANCE[layer]
    return (max(x1 - clearance, 0), max(y1 - clearance, 0), min(x2 + clearance, size[0]), min(y2 + clearance, size[1]))


def main():
    written_file, gds_file, lef_file = sys.argv[1:4]

    lef = open(written_file).read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
    size = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))

    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    per_nm = round(0.001 / layout.dbu)

    def region(boxes):
        return db.Region([db.Box(*(value * per_nm for value in box)) for box in boxes])

    # signal pins; each must touch the outline to be reached from outside
    pins = {layer: [] for layer in CLOSED_LAYERS}
    for name, text in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", text):
            continue
        layer = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shape = tuple(round(float(value) * 1000) for value in words[1:5])
                if layer not in PIN_CLEARANCE:
                    sys.exit(f"abstract: pin {name} on {layer}, which has no pin clearance")
                if shape[0] > 0 and shape[1] > 0 and shape[2] < size[0] and shape[3] < size[1]:
                    sys.exit(f"abstract: pin {name} at {shape} nm does not reach the outline")
                pins[layer].append(shape)

    # closed layers: the outline outside the pin access, and the block's own metal inside it
    closed = []
    for layer in CLOSED_LAYERS:
        access = region(pin_access(shape, layer, size) for shape in pins[layer])
        metal = db.Region(top.begin_shapes_rec(layout.layer(STREAM_LAYERS[layer], 0)))
        cover = region([(0, 0, size[0], size[1])]) - access + ((metal & access) - region(pins[layer]))
        closed.append(f"    LAYER {layer} ;")
        parts = [part.bbox() for part in cover.merged().decompose_convex_to_region(db.Polygon.PO_horizontal).each()]
        for box in sorted(parts, key=lambda box: (box.bottom, box.left)):
            corners = (math.floor(box.left / per_nm), math.floor(box.bottom / per_nm),
                       math.ceil(box.right / per_nm), math.ceil(box.top / per_nm))
            closed.append("     RECT  " + " ".join(f"{value / 1000:.3f}".rstrip("0").rstrip(".") for value in corners) + " ;")

    # obstructions of other layers stay as written
    start = lef.index("\n  OBS\n") + len("\n  OBS\n")
    end = lef.index("\n  END\n", start)
    blocks = re.split(r"\n(?=    LAYER )", lef[start:end])
    kept = [block for block in blocks if block.split()[1] not in CLOSED_LAYERS]
    first = next((index for index, block in enumerate(blocks) if block.split()[1] in CLOSED_LAYERS), None)
    if first is None:
        sys.exit(f"abstract: no obstruction on {' '.join(CLOSED_LAYERS)} in {written_file}")
    obstructions = kept[:first] + ["\n".join(closed)] + kept[first:]
    open(lef_file, "w").write(lef[:start] + "\n".join(obstructions) + lef[end:])

    print(f"abstract: {sum(len(shapes) for shapes in pins.values())} signal pins, "
          f"{len(closed) - len(CLOSED_LAYERS)} rectangles on {CLOSED_LAYERS[0]} to {CLOSED_LAYERS[-1]}")


if __name__ == "__main__":
    main()
