import os
import re
import sys

# hold: every routed net but the changed ones becomes a special net, with its wires as special
# wires, so that the router routes the changed nets around all other wires and moves none of them.
# splice: the changed nets' wires from that routing go into the layout, every other wire as it was.

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def net_entries(body):
    entries = []
    for match in re.finditer(r"\n(\s*- (\S+).*?;)", body, re.S):
        entries.append((match.group(2), match.group(1), match.start(1), match.end(1)))
    return entries


def changed_names(path):
    return {name.strip() for name in open(path) if name.strip()}


def same(name, names):
    return name in names or name.replace("\\", "") in names


def layer_widths():
    widths = {}
    layer = None
    for line in open(os.path.join(platform, "lef/asap7_tech_1x_201209.lef")):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def via_layers(text):
    layers = {}
    name = None
    for line in open(os.path.join(platform, "lef/asap7_tech_1x_201209.lef")):
        words = line.split()
        if words[:1] == ["VIA"]:
            name = words[1]
            layers[name] = []
        elif words[:1] == ["LAYER"] and name:
            layers[name].append(words[1].rstrip(";"))
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    start = text.find("\nVIAS ")
    if start >= 0:
        body = text[start:text.index("\nEND VIAS", start)]
        for match in re.finditer(r"\n\s*- (\S+)(.*?);", body, re.S):
            found = re.findall(r"\+ RECT (\S+)", match.group(2))
            rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            layers[match.group(1)] = list(rule.groups()) if rule else found
    return {name: [layer for layer in names if layer.startswith("M")] for name, names in layers.items()}


def rule_widths(text):
    rules = {}
    start = text.find("\nNONDEFAULTRULES ")
    if start >= 0:
        body = text[start:text.index("\nEND NONDEFAULTRULES", start)]
        for match in re.finditer(r"\n\s*- (\S+)(.*?);", body, re.S):
            rules[match.group(1)] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}
    return rules


def special_wiring(routing, default_widths, rule, vias):
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    paths = []
    position = 0
    layer = None
    taper = False
    point = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("+", "ROUTED", "NEW"):
            if token != "+":
                layer = tokens[position + 1]
                position += 2
                taper = False
                point = None
                continue
            position += 1
            continue
        if token in ("TAPER",):
            taper = True
            position += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
            continue
        if token == "(":
            values = []
            position += 1
            while tokens[position] != ")":
                values.append(tokens[position])
                position += 1
            position += 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            width = default_widths[layer] if taper or rule is None else rule.get(layer, default_widths[layer])
            if point is not None:
                paths.append(segment(layer, width, point, (x, y)))
            point = (x, y)
            continue
        if token == "RECT":
            values = []
            position += 2
            while tokens[position] != ")":
                values.append(int(tokens[position]))
                position += 1
            position += 1
            x1, y1, x2, y2 = point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]
            # special wires take even widths, so an odd patch grows by one unit
            if x2 - x1 >= y2 - y1:
                paths.append(f"NEW {layer} {y2 - y1 + (y2 - y1) % 2} ( {x1} {(y1 + y2) // 2} ) ( {x2} * )")
            else:
                paths.append(f"NEW {layer} {x2 - x1 + (x2 - x1) % 2} ( {(x1 + x2) // 2} {y1} ) ( * {y2} )")
            continue
        if token == "VIRTUAL":
            position += 1
            continue
        if token in vias:
            paths.append(f"NEW {layer} 0 ( {point[0]} {point[1]} ) {token}")
            others = [name for name in vias[token] if name != layer]
            if others:
                layer = others[0]
            position += 1
            continue
        raise SystemExit(f"eco nets: unread routing token {token}")
    return paths


def segment(layer, width, start, end):
    # a regular wire reaches half its width beyond each end, a special one does not
    half = width // 2
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        x1, x2 = min(x1, x2) - half, max(x1, x2) + half
    else:
        y1, y2 = min(y1, y2) - half, max(y1, y2) + half
    return f"NEW {layer} {width} ( {x1} {y1} ) ( {x2} {y2} )"


def hold(layout_path, changed_path, output_path):
    text = open(layout_path).read()
    names = changed_names(changed_path)
    microns = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    default_widths = {layer: round(width * microns) for layer, width in layer_widths().items()}
    vias = via_layers(text)
    rules = rule_widths(text)
    start, end = sections(text)
    kept = []
    held = []
    for name, entry, _, _ in net_entries(text[start:end]):
        routed = entry.find("+ ROUTED")
        if same(name, names) or routed < 0:
            kept.append(entry)
            continue
        head = entry[:routed].rstrip()
        rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        rule = rules[rule_match.group(1)] if rule_match else None
        tail = entry[routed:]
        attributes = " ".join(re.findall(r"\+ (?:USE|SOURCE) \S+", tail))
        routing = re.sub(r"\+ (USE|SOURCE|NONDEFAULTRULE|WEIGHT) \S+", "", tail).rstrip(" ;\n")
        paths = special_wiring(routing, default_widths, rule, vias)
        if not paths:
            kept.append(entry)
            continue
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head)
        wiring = "\n      + ROUTED " + paths[0][4:] + "".join("\n      " + path for path in paths[1:])
        held.append(f"{head}{wiring} {attributes} ;")
    nets_block = f"\nNETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS"
    special_start = text.index("\nSPECIALNETS ")
    special_end = text.index("\nEND SPECIALNETS", special_start)
    count = int(re.match(r"\nSPECIALNETS (\d+)", text[special_start:]).group(1))
    special = text[special_start:special_end]
    special = re.sub(r"^\nSPECIALNETS \d+ ;", f"\nSPECIALNETS {count + len(held)} ;", special)
    special += "\n" + "\n".join(held)
    if special_end < start:
        result = text[:special_start] + special + text[special_end:start] + nets_block + text[end + len("\nEND NETS"):]
    else:
        raise SystemExit("eco nets: special nets after the nets are not read")
    open(output_path, "w").write(result)
    print(f"eco nets: {len(held)} nets held, {len(kept)} left to the router")


def splice(layout_path, routed_path, changed_path, output_path):
    text = open(layout_path).read()
    routed = open(routed_path).read()
    names = changed_names(changed_path)
    start, end = sections(routed)
    wiring = {}
    for name, entry, _, _ in net_entries(routed[start:end]):
        if same(name, names):
            position = entry.find("+ ROUTED")
            if position >= 0:
                wiring[name] = entry[position:].rstrip(" ;\n")
    start, end = sections(text)
    pieces = []
    last = 0
    spliced = 0
    for name, entry, entry_start, entry_end in net_entries(text[start:end]):
        if name not in wiring:
            continue
        if "+ ROUTED" in entry:
            raise SystemExit(f"eco nets: changed net {name} has wires in the layout")
        head = entry.rstrip(" ;\n")
        pieces.append(text[last:start + entry_start])
        pieces.append(f"{head}\n      {wiring[name]} ;")
        last = start + entry_end
        spliced += 1
    pieces.append(text[last:])
    # every changed net that joins two pins or more must have come back with wires
    missing = [name for name, entry, _, _ in net_entries(text[start:end])
               if same(name, names) and name not in wiring and len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0])) > 1]
    open(output_path, "w").write("".join(pieces))
    print(f"eco nets: {spliced} changed nets spliced")
    if missing:
        raise SystemExit(f"eco nets: the router left {len(missing)} changed nets without wires: {' '.join(sorted(missing)[:10])}")


if sys.argv[1] == "hold":
    hold(*sys.argv[2:5])
elif sys.argv[1] == "splice":
    splice(*sys.argv[2:6])
else:
    raise SystemExit("eco nets: hold or splice")
