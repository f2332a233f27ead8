include = ["signoff/isu_freeze.limits.toml", "signoff/power-$variant.toml", "signoff/bumps/placement-$placement.toml"]
name = "isu_freeze"
design = "build/eco/source/design.json"
# the timing audits of capture and shift take about an hour on this layout, so every time-out is
# four times the default
patience = 4

# the IR analysis, functional by default; -D variant=shift gives the shift one, and
# -D placement=N the bumps of another placement of the integration notes
[vars]
variant = "func"
placement = "5"

# the revision's synthesized netlist is the reference for equivalence; the layout is the ECO's
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/tree/build/backend/11_final.def"
gds = "build/eco/tree/build/backend/11_final.gds"

# the ECO starts from release 1.0.1's final layout. placement and clock tree stay as they were,
# except for the ECO's own cells: the freeze flop is a new sink of the core clock tree of
# stagger group 0, and the seven removed cells are the old read data and identifier logic of
# u_control.response_read_data[2] (five cells) and of read_data_out[0] and read_data_out[1] of
# the AHB slave (one cell each), whose next state the revision changes and whose cones were
# copied from the revision's netlist. M8, M9 and V8 hold the power mesh, which the change leaves
# as it is.
[frozen]
start = "build/backend/11_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = ["u_control.counter_freeze$_SDFFE_PP0P_", "_054002_", "_054003_", "_054004_", "_054005_", "_054006_", "_060167_", "_066118_"]
reason = "the freeze flop joins the clock tree as a new sink, and the removed cells are the read data and identifier logic that the revision replaces"

# the ECO's own bounds
[[goal]]
figure = "cells_added"
max = 50

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the fabric tree to a core tree, so that the later tree cannot take the bit of the same shift edge"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "registers are word addressed, so address bits 1 and 0 are ignored, and only htrans[1] tells a transfer (NONSEQ or SEQ) from IDLE or BUSY"

# clock domain crossings in functional mode. in capture and shift every register runs from the
# test clock and the tester drives the reset pins as inputs timed on it, so those modes have no
# crossing of their own.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.request", "u_control.acknowledge"]
modes = ["func"]
reason = "request and acknowledge of the four-phase handshake between the AHB slave and the core registers, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.request_address", "u_control.u_ahb_slave.request_write", "u_control.u_ahb_slave.request_write_data"]
modes = ["func"]
reason = "address, direction and write data load only when the fabric side starts a request and are read in the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_read_data"]
modes = ["func"]
reason = "read data loads only when the core answers a request and is taken on the fabric side only once the synchronized acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["u_clock_test.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core domain's reset state reaches the AHB slave through a two-flop synchronizer, so that an access to a core register in reset gets an ERROR response"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_test.u_core_reset_sync.stage1", "u_clock_test.u_core_reset_sync.stage2"]
modes = ["func"]
reason = "reset synchronizer of the core domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_clock_test.u_fabric_reset_sync.stage1", "u_clock_test.u_fabric_reset_sync.stage2"]
modes = ["func"]
reason = "reset synchronizer of the fabric domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin also asserts its domain's synchronous reset at once, before any clock edge, and stays low for at least 16 fabric_clk cycles with both clocks running, so every register settles into reset; the release reaches the registers only through the synchronizer"


# damaged hand-off views of the revision, each caught by its own check of the views, which run in
# the revision's tree
[[fault]]
name = "moved_abstract_pin"
build = "cd build/eco/tree && python3 tests/faults/move_lef_pin.py"
command = "cd build/eco/tree && python3 flow/check_lef.py build/views/solofra_isu.lef build/backend/11_final.def build/views/solofra_isu.gds"
says = "lef: FAIL"
needs = ["build/eco/tree/build/views/solofra_isu.lef", "build/eco/tree/build/views/solofra_isu.gds", "build/eco/tree/build/backend/11_final.def"]

[[fault]]
name = "opened_abstract_track"
build = "cd build/eco/tree && python3 tests/faults/open_lef_track.py"
command = "cd build/eco/tree && python3 flow/check_lef.py build/views/solofra_isu.lef build/backend/11_final.def build/views/solofra_isu.gds"
says = "lef: FAIL"
needs = ["build/eco/tree/build/views/solofra_isu.lef", "build/eco/tree/build/views/solofra_isu.gds", "build/eco/tree/build/backend/11_final.def"]

[[fault]]
name = "netlist_master_swapped"
build = "cd build/eco/tree && python3 tests/faults/swap_netlist_master.py"
command = "cd build/eco/tree && python3 flow/check_netlist.py build/views/solofra_isu.v signoff/isu.toml"
says = "netlist: FAIL"
needs = ["build/eco/tree/build/views/solofra_isu.v", "build/eco/tree/build/backend/11_final.def"]

[[fault]]
name = "model_setup_arc_late"
build = "cd build/eco/tree && python3 tests/faults/slow_model_arc.py"
command = "make --no-print-directory -C build/eco/tree check-models"
says = "model fast: FAIL"
needs = ["build/eco/tree/build/views/solofra_isu.v", "build/eco/tree/build/views/solofra_isu.spef", "build/eco/tree/build/views/solofra_isu_slow.lib", "build/eco/tree/build/views/solofra_isu_fast.lib", "build/eco/tree/build/views/solofra_isu_func_slow.sdc", "build/eco/tree/build/views/solofra_isu_func_fast.sdc"]

[[fault]]
name = "handoff_input_delay_changed"
build = "cd build/eco/tree && python3 tests/faults/shift_sdc_delay.py"
command = "make --no-print-directory -C build/eco/tree check-sdc VIEW_MODES=capture"
says = "sdc capture slow: FAIL"
needs = ["build/eco/tree/build/views/solofra_isu.v", "build/eco/tree/build/views/solofra_isu.spef", "build/eco/tree/build/views/solofra_isu_capture_slow.sdc", "build/eco/tree/build/views/solofra_isu_capture_fast.sdc"]
