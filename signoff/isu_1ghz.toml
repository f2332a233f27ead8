include = ["signoff/isu_1ghz.limits.toml", "signoff/power-$variant.toml", "signoff/bumps/placement-$placement.toml"]
design = "design.json"
# the timing audits of capture and shift took 58 minutes on one layout, and on the next were
# still at four fifths of the ports after 60, so every time-out is four times the default
patience = 4

# the IR analysis, functional by default; -D variant=shift gives the shift one, and
# -D placement=N the bumps of another placement of the integration notes. placement 5 gave
# the largest functional drop.
[vars]
variant = "func"
placement = "5"

[files]
synth = "build/flow/synth.v"
def = "build/backend/11_final.def"
gds = "build/backend/11_final.gds"

# revision 1.3: the energy of a cycle of the functional workload at most 3% above revision
# 1.2's 57.4 pJ, with +10 ps of setup at SS kept in every mode
[[goal]]
figure = "power_mw"
max = 59.0

[[goal]]
figure = "setup_slack_ns"
min = 0.010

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

# scoreboard rows, fill lookups, resets and counters around a grant, at the ports
[[extra_bench]]
top = "isu_hazard_tb"
files = ["tb/isu_tb_pkg.sv", "tb/isu_tb_ahb.sv", "tests/bench/isu_hazard_tb.sv"]
plusargs = ["+test=row", "+test=fill", "+test=reset", "+test=counters"]

# a full instruction buffer and its refill, bank writes in held read cycles, and counter carries
# and writes among events, at the ports
[[extra_bench]]
top = "isu_grade_tb"
files = ["tb/isu_tb_pkg.sv", "tb/isu_tb_ahb.sv", "tests/bench/isu_grade_tb.sv"]
plusargs = ["+test=buffer", "+test=held", "+test=segments", "+test=collide"]

# bank writes of a register whose read waits in R, the steering that they change and the credit of the port it
# turns to, and a vector writeback and a scalar result of one register committing together, at the ports
[[extra_bench]]
top = "isu_commit_tb"
files = ["tb/isu_tb_pkg.sv", "tb/isu_tb_ahb.sv", "tests/bench/isu_commit_tb.sv"]
plusargs = ["+test=held_write", "+test=held_read", "+test=scalar_vector", "+test=scalar_compressed", "+test=steer",
            "+test=credit"]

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

# damaged hand-off views, each caught by its own check of the views
[[fault]]
name = "moved_abstract_pin"
build = "python3 tests/faults/move_lef_pin.py"
command = "python3 flow/check_lef.py build/views/solofra_isu.lef build/backend/11_final.def build/views/solofra_isu.gds"
says = "lef: FAIL"
needs = ["build/views/solofra_isu.lef", "build/views/solofra_isu.gds", "build/backend/11_final.def"]

[[fault]]
name = "opened_abstract_track"
build = "python3 tests/faults/open_lef_track.py"
command = "python3 flow/check_lef.py build/views/solofra_isu.lef build/backend/11_final.def build/views/solofra_isu.gds"
says = "lef: FAIL"
needs = ["build/views/solofra_isu.lef", "build/views/solofra_isu.gds", "build/backend/11_final.def"]

[[fault]]
name = "netlist_master_swapped"
build = "python3 tests/faults/swap_netlist_master.py"
command = "python3 flow/check_netlist.py build/views/solofra_isu.v signoff/isu_1ghz.toml"
says = "netlist: FAIL"
needs = ["build/views/solofra_isu.v", "build/backend/11_final.def"]

[[fault]]
name = "model_setup_arc_late"
build = "python3 tests/faults/slow_model_arc.py"
command = "make check-models"
says = "model fast: FAIL"
needs = ["build/views/solofra_isu.v", "build/views/solofra_isu.spef", "build/views/solofra_isu_slow.lib", "build/views/solofra_isu_fast.lib", "build/views/solofra_isu_func_slow.sdc", "build/views/solofra_isu_func_fast.sdc"]

[[fault]]
name = "handoff_input_delay_changed"
build = "python3 tests/faults/shift_sdc_delay.py"
command = "make check-sdc VIEW_MODES=capture"
says = "sdc capture slow: FAIL"
needs = ["build/views/solofra_isu.v", "build/views/solofra_isu.spef", "build/views/solofra_isu_capture_slow.sdc", "build/views/solofra_isu_capture_fast.sdc"]
