# functional peak: cell activity of the sustained workload, and every memory counted as
# accessed each cycle, since random results never reach the register file banks
[power]
mode = "func"
workload = "test=workload"
macro_mw.fakeram7_128x64 = 1.6
macro_mw.fakeregfile_128x64 = 1.6

# bumps at the worst offset of the final outline (core 168.9 by 110.2 um from 1.404, 2.16):
# three columns 18.9 um in from the west edge and two rows 10.2 um in from the south edge, the
# fewest bumps that any offset gives, with a VDD bump in the south-west corner
sources.VDD = [["M9", 20.32, 12.32], ["M9", 120.32, 12.32], ["M9", 70.32, 62.32]]
sources.VSS = [["M9", 70.32, 12.32], ["M9", 20.32, 62.32], ["M9", 120.32, 62.32]]
