# staggered shift: cell activity of the shift run, memories idle
[power]
mode = "shift"
workload = "test=shift"
# the window of steady shifting, after the chains are full
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"
macro_mw.fakeram7_128x64 = 0.1
macro_mw.fakeregfile_128x64 = 0.1
