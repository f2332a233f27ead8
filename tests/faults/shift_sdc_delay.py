# deliberate test bug: takes 100 ps off the input delay of wb_valid in the hand-off capture constraints
import re
from pathlib import Path

path = Path("build/views/solofra_isu_capture_slow.sdc")
text = path.read_text()
pattern = r"set_input_delay 1000\.000000 (-clock \S+ \S+ -max [^\n]*\[get_ports \{wb_valid\}\])"
assert re.search(pattern, text), "input delay not found"
path.write_text(re.sub(pattern, r"set_input_delay 900.000000 \1", text, count=1))
