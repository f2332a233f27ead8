import os
import re
import sys

netlist, output = sys.argv[1:3]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")

# the kit models only the RVT cells, whose function the LVT and SLVT cells share
modules = {}
primitives = {}
for name in sorted(os.listdir(kit)):
    if not re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name):
        continue
    text = open(os.path.join(kit, name)).read()
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\b", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive\b", text, re.M | re.S):
        primitives[match.group(1)] = match.group(0)

used = sorted(set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s", open(netlist).read(), re.M)))
missing = sorted({cell for cell, flavor in used if cell not in modules})
if missing:
    sys.exit(f"cell models: no kit model for {', '.join(missing)}")

# the clock network has no delay in this simulation, so a flop or latch output that changed
# in the same step as a gated clock edge could race ahead of it. one picosecond on every
# stored output keeps each capture on the value from before the edge.
parts = ["`timescale 1ps/1ps", "`celldefine"]
parts += primitives.values()
for cell, flavor in used:
    body = modules[cell].replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_{flavor}", 1)
    if re.match(r"(DFF|SDF|DLL|DHL)", cell):
        body, count = re.subn(r"^(\s*)buf \((QN?), ", r"\1buf #1 (\2, ", body, flags=re.M)
        if count != 1:
            sys.exit(f"cell models: no single output buffer in {cell}")
    parts.append(body)
parts.append("`endcelldefine")
os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
open(output, "w").write("\n\n".join(parts) + "\n")
print(f"cell models: {len(used)} cells from {len(set(cell for cell, _ in used))} kit models")
