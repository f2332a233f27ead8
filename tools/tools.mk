# synthesis: build folder, top, file of sources, then NAME=VALUE parameters
SYNTHESIS = gatesyn tools/synth.tcl

# place and route: one stage script of flow/ a session
LAYOUT = laypnr -exit -no_splash -no_init

# simulation: file list, top, seed
SIMULATION = poppy sim

# equivalence of a netlist with the sources: netlist, file of sources, stages of synthesis, work folder
EQUIVALENCE = python3 tools/equivalence.py

# equivalence of a later netlist of the layout with an earlier one: earlier netlist, later netlist,
# work folder
EQUIVALENCE_NETLISTS = python3 tools/equivalence.py --netlists

# Each command writes its log beside its results and shows the end of the log when it fails.
# run_logged LOG, COMMAND
run_logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }

# a warning of the timer on a constraint whose object or list matches nothing
UNMATCHED_CONSTRAINT = '\[WARNING STA-[0-9]+\] .*(not found|does nothing)'

# the installed commands the flow and its checks call
REQUIRED_COMMANDS = gatesyn laypnr poppy eqcheck signoff openroad verilator yosys z3 python3

check-tools:
	@for command in $(REQUIRED_COMMANDS); do command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; done
	@echo "tools: all present"

# four-state simulation of a file list with one top: list, top
FOUR_STATE = poppy sim -f $(1) --top $(2) --seed 1

# simulation of a file list with one top and one define: list, top, define NAME=VALUE, plusargs
DEFINED_SIM = poppy sim -f $(1) --top $(2) --seed 1 --threads 1 +define+$(3) $(4)

# four-state simulation of a netlist with the kit's cell models, their timing checks off: list,
# top, plusargs
NETLIST_SIM = poppy sim -nospecify -f $(1) --top $(2) --seed 1 $(3)
