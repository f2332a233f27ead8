# deliberate test bug: opens the M5 track at x = 72.636 um across the obstructions of the abstract.
# the block has no metal on that track, so only the check of the closed layers can see it.
import re
from pathlib import Path

left, right = 72.624, 72.648

path = Path("build/views/solofra_isu.lef")
text = path.read_text()
start = text.index("    LAYER M5 ;\n", text.index("\n  OBS\n"))
end = text.index("\n    LAYER ", start + 1)
kept = []
cut = 0
for found in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text[start:end]):
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    if x1 <= left or x0 >= right:
        kept.append(found.group(0))
        continue
    cut += 1
    if x0 < left:
        kept.append(f"RECT  {x0:g} {y0:g} {left:g} {y1:g}")
    if x1 > right:
        kept.append(f"RECT  {right:g} {y0:g} {x1:g} {y1:g}")
assert cut, "no M5 obstruction across the track"
section = "    LAYER M5 ;\n" + "\n".join(f"     {rect} ;" for rect in kept)
path.write_text(text[:start] + section + text[end:])
