# deliberate test bug: gives one flop of the views' netlist another drive strength
from pathlib import Path

path = Path("build/views/solofra_isu.v")
text = path.read_text()
old = " DFFHQNx3_ASAP7_75t_L \\u_clock_test.phase[0]$_DFF_P_ "
assert old in text, "flop not found"
path.write_text(text.replace(old, " DFFHQNx2_ASAP7_75t_L \\u_clock_test.phase[0]$_DFF_P_ ", 1))
