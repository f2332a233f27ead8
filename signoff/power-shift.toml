# staggered shift: cell activity of the shift run, memories idle
[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram7_128x64 = 0.1
macro_mw.fakeregfile_128x64 = 0.1

# the same bumps as the functional analysis
sources.VDD = [["M9", 20.32, 12.32], ["M9", 120.32, 12.32], ["M9", 70.32, 62.32]]
sources.VSS = [["M9", 70.32, 12.32], ["M9", 20.32, 62.32], ["M9", 120.32, 62.32]]
