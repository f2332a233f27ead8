# deliberate test bug: gives one flop of the views' netlist another drive strength
import re
from pathlib import Path

path = Path("build/views/solofra_isu.v")
text = path.read_text()
pattern = r" DFFHQNx(\d)_ASAP7_75t_(\w+) (\\u_clock_test\.phase\[0\]\$_DFF_P_ )"
found = re.search(pattern, text)
assert found, "flop not found"
size = "2" if found.group(1) != "2" else "3"
path.write_text(text[:found.start()] + f" DFFHQNx{size}_ASAP7_75t_{found.group(2)} {found.group(3)}" + text[found.end():])
