# deliberate test bug: moves the pin ahb_haddr[0] of the abstract 0.1 um north
from pathlib import Path

path = Path("build/views/solofra_isu.lef")
text = path.read_text()
start = text.index("  PIN ahb_haddr[0]\n")
end = text.index("  END ahb_haddr[0]\n", start)
pin = text[start:end].replace("RECT  0 113.664 0.084 113.688", "RECT  0 113.764 0.084 113.788")
assert pin != text[start:end], "pin shape not found"
path.write_text(text[:start] + pin + text[end:])
