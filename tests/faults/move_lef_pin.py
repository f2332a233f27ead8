# deliberate test bug: moves the first shape of the pin ahb_haddr[0] of the abstract 0.1 um north
import re
from pathlib import Path

path = Path("build/views/solofra_isu.lef")
text = path.read_text()
start = text.index("  PIN ahb_haddr[0]\n")
end = text.index("  END ahb_haddr[0]\n", start)
found = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text[start:end])
assert found, "pin shape not found"
x0, y0, x1, y1 = (float(value) for value in found.groups())
moved = f"RECT  {x0:g} {y0 + 0.1:.3f} {x1:g} {y1 + 0.1:.3f}"
path.write_text(text[:start + found.start()] + moved + text[start + found.end():])
