import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "solofra_isu"

# the memories are abstracts without a layout, so their cells stay empty
allowed_empty = re.compile(r"fake(ram7|regfile)_128x64$")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# the LEF files are named with full paths, because the technology's own paths count from the
# folder of the DEF and a DEF read from elsewhere would lose its vias with only a warning
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_128x64.lef",
        "fakeregfile_128x64.lef",
    )
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell views
# the DEF reader draws each cell from its LEF abstract; those are cleared and the kit's
# layouts read in their place, while the vias of the DEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1

# signal wires
# the supply grid leaves only via pads on M3, so M3 shapes over a micron long in the top cell
# show that the routing came along
m3 = merged.find_layer(30, 0)
wires = 0
if m3 is not None:
    for shape in merged.top_cell().shapes(m3).each():
        box = shape.bbox()
        wires += max(box.width(), box.height()) * merged.dbu > 1.0
print(f"gds: {wires} M3 wires in the top cell")
if wires == 0:
    print("gds: the top cell holds no routing")
    errors += 1

merged.write(out_file)
print(f"gds: wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
