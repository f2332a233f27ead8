# functional peak: cell activity of the sustained workload, and every memory counted as
# accessed each cycle, since random results never reach the register file banks
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_128x64 = 1.6
macro_mw.fakeregfile_128x64 = 1.6
