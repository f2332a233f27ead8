# functional peak: cell activity of the sustained workload, and every memory counted as
# accessed each cycle, since random results never reach the register file banks. the
# specification's 1.6 mW per macro at 900 MHz is an energy per access, so 1.78 mW at 1 GHz.
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_128x64 = 1.78
macro_mw.fakeregfile_128x64 = 1.78
