# deliberate test bug: adds 20 ps to the setup arc of dec_warp[2] in the fast timing model
import re
from pathlib import Path

path = Path("build/views/solofra_isu_fast.lib")
text = path.read_text()
start = text.index('pin("dec_warp[2]")')
arc = text.index("timing_type : setup_rising;", start)
end = text.index('");', text.index('");', arc) + 3) + 3
values = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + 20:.2f}", text[arc:end])
path.write_text(text[:arc] + values + text[end:])
