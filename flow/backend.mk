BACKEND := build/backend
VIEWS := build/views
BACKEND_COMMON := flow/backend.tcl flow/common.tcl tools/tools.mk $(CONSTRAINTS)

.PHONY: cts route gds images view-files views check-views check-lef check-netlist check-sdc check-models model-compare model-interpolation model-probe signoff signoff-shift clock-report bumps ir-placements check-final scan-sim-final

$(BACKEND)/%.inputs: FORCE
	@mkdir -p $(BACKEND)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# clock trees and timing repair with the trees
$(BACKEND)/cts.inputs: $(BUILD)/7_placed.odb flow/cts.tcl $(BACKEND_COMMON)
$(BACKEND)/8_cts.odb: $(BACKEND)/cts.inputs
	$(call run_logged,$(BACKEND)/cts.log,$(LAYOUT) flow/cts.tcl)
cts: $(BACKEND)/8_cts.odb

# global route, detailed route, power recovery, fill
$(BACKEND)/route.inputs: $(BACKEND)/8_cts.odb flow/route.tcl $(BACKEND_COMMON)
$(BACKEND)/detail_route.inputs: $(BACKEND)/9_global.odb flow/detail_route.tcl $(BACKEND_COMMON)
$(BACKEND)/recover.inputs: $(BACKEND)/10_routed.odb flow/recover.tcl $(BACKEND_COMMON)
$(BACKEND)/finish.inputs: $(BACKEND)/10_2_recovered.odb flow/finish.tcl $(BACKEND_COMMON)

$(BACKEND)/9_global.odb: $(BACKEND)/route.inputs
	$(call run_logged,$(BACKEND)/route.log,$(LAYOUT) flow/route.tcl)
$(BACKEND)/10_routed.odb: $(BACKEND)/detail_route.inputs
	$(call run_logged,$(BACKEND)/detail_route.log,$(LAYOUT) flow/detail_route.tcl)
$(BACKEND)/10_2_recovered.odb: $(BACKEND)/recover.inputs
	$(call run_logged,$(BACKEND)/recover.log,$(LAYOUT) flow/recover.tcl)
$(BACKEND)/11_final.odb $(BACKEND)/11_final.def $(BACKEND)/11_final.v &: $(BACKEND)/finish.inputs
	$(call run_logged,$(BACKEND)/finish.log,$(LAYOUT) flow/finish.tcl)
route: $(BACKEND)/11_final.def

# layout stream with the kit's cells
$(BACKEND)/gds.inputs: $(BACKEND)/11_final.def flow/gds.py
$(BACKEND)/11_final.gds: $(BACKEND)/gds.inputs
	$(call run_logged,$(BACKEND)/gds.log,klayout -zz -rd def_file=$(BACKEND)/11_final.def -rd out_file=$@ -r flow/gds.py)

# routed layout and congestion pictures
$(BACKEND)/images.inputs: $(BACKEND)/11_final.def flow/images.tcl flow/common.tcl
$(BACKEND)/11_final.png $(BACKEND)/11_congestion.png &: $(BACKEND)/images.inputs
	$(call run_logged,$(BACKEND)/images.log,QT_QPA_PLATFORM=offscreen timeout 900 openroad -gui -no_init -no_splash -exit flow/images.tcl)
images: $(BACKEND)/11_final.png

gds: $(BACKEND)/11_final.gds images

# clock skew, insertion delay and clock slew on the final layout
clock_report = $(LAYOUT) flow/clock_report.tcl > $(BACKEND)/clock_report.log 2>&1; status=$$?; \
	grep -E '^(clock network|insertion|groups|slew|scan enable)' $(BACKEND)/clock_report.log || tail -n 20 $(BACKEND)/clock_report.log; exit $$status
clock-report: $(BACKEND)/11_final.odb
	@$(clock_report)

# the floorplan, scan and cell targets on the final layout, and the scan shift simulation of
# the netlist and chain description of the views
check-final: $(BACKEND)/11_final.odb $(BUILD)/scan_chains.txt
	@TARGETS_LAYOUT=$(BACKEND)/11_final.odb $(LAYOUT) flow/check_targets.tcl > $(BACKEND)/check_targets.log 2>&1; status=$$?; \
	grep '^target' $(BACKEND)/check_targets.log || tail -n 20 $(BACKEND)/check_targets.log; exit $$status
scan-sim-final: $(VIEWS)/solofra_isu.v $(VIEWS)/solofra_isu_chains.txt
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(VIEWS)/solofra_isu.v SCAN_CHAINS=$(VIEWS)/solofra_isu_chains.txt

# hand-off views: timing models at both corners, parasitics, abstract, constraints of each mode,
# and copies of the layout stream, netlist and chain description
VIEW_MODES := func capture shift
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEWS)/solofra_isu_$(mode)_$(corner).sdc))
VIEW_FILES := $(addprefix $(VIEWS)/solofra_isu,.gds .lef .v .spef _slow.lib _fast.lib _chains.txt) $(VIEW_SDC)
$(BACKEND)/views.inputs: $(BACKEND)/11_final.odb flow/views.tcl $(BACKEND_COMMON)
$(BACKEND)/written_model_slow.lib $(VIEWS)/solofra_isu.spef $(BACKEND)/abstract.lef &: $(BACKEND)/views.inputs
	@mkdir -p $(VIEWS)
	$(call run_logged,$(VIEWS)/slow.log,VIEW_CORNER=slow $(LAYOUT) flow/views.tcl)
# the router's abstract leaves free tracks between the block's shapes, so M1 to M7 are closed
# over the whole outline but for the pin access
$(VIEWS)/solofra_isu.lef: $(BACKEND)/abstract.lef $(BACKEND)/11_final.gds flow/abstract.py
	@mkdir -p $(VIEWS)
	python3 flow/abstract.py $(BACKEND)/abstract.lef $(BACKEND)/11_final.gds $@
$(BACKEND)/written_model_fast.lib: $(BACKEND)/views.inputs
	@mkdir -p $(VIEWS)
	$(call run_logged,$(VIEWS)/fast.log,VIEW_CORNER=fast $(LAYOUT) flow/views.tcl)

# timing models measured with the timer, a session a corner
$(BACKEND)/model.inputs: $(BACKEND)/11_final.odb flow/timing_model.tcl $(BACKEND_COMMON)
$(BACKEND)/model_slow.tables $(BACKEND)/model_fast.tables: $(BACKEND)/model_%.tables: $(BACKEND)/model.inputs
	$(call run_logged,$(BACKEND)/model_$*.log,MODEL_CORNER=$* MODEL_TABLES=$@ $(LAYOUT) flow/timing_model.tcl)
$(VIEWS)/solofra_isu_slow.lib $(VIEWS)/solofra_isu_fast.lib: $(VIEWS)/solofra_isu_%.lib: $(BACKEND)/model_%.tables flow/timing_model.py
	@mkdir -p $(VIEWS)
	python3 flow/timing_model.py $< $@
$(VIEW_SDC): $(VIEWS)/solofra_isu_%.sdc: $(BACKEND)/views.inputs
	@mkdir -p $(VIEWS)
	$(call run_logged,$(VIEWS)/sdc_$*.log,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(LAYOUT) flow/views.tcl)
$(VIEWS)/solofra_isu.gds: $(BACKEND)/11_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/solofra_isu.v: $(BACKEND)/11_final.v
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/solofra_isu_chains.txt: $(BUILD)/scan_chains.txt
	@mkdir -p $(VIEWS)
	cp $< $@

# IR reports at the worst bump placement of each analysis, from the runs of make ir-placements;
# they are written every time, so that a missing or outdated run always stops the target
IR_REPORTS := $(VIEWS)/solofra_isu_ir_func.txt $(VIEWS)/solofra_isu_ir_shift.txt
$(IR_REPORTS) &: FORCE
	@mkdir -p $(VIEWS)
	python3 flow/ir_report.py $(CONFIG) build/signoff $(VIEWS)

view-files: $(VIEW_FILES)
views: $(VIEW_FILES) $(IR_REPORTS)

# checks of the views, each on the files as they stand, so that every one runs whatever the
# others gave
VIEW_CHECKS := $(VIEWS)/check
VIEW_TIMING = TIMING_VIEWS=$(VIEWS) TIMING_CORNER=$(1) TIMING_DESIGN=$(2) TIMING_CONSTRAINTS=$(3) TIMING_OUTPUT=$(4).txt $(LAYOUT) flow/view_timing.tcl > $(4).log 2>&1

check-lef:
	@python3 flow/check_lef.py $(VIEWS)/solofra_isu.lef $(BACKEND)/11_final.def $(VIEWS)/solofra_isu.gds

check-netlist:
	@python3 flow/check_netlist.py $(VIEWS)/solofra_isu.v $(CONFIG)

# each hand-off constraints file against the project's, in the same session on the views'
# netlist and parasitics
check-sdc:
	@mkdir -p $(VIEW_CHECKS); status=0; \
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	  project=$(VIEW_CHECKS)/sdc_$${mode}_$${corner}_project; handoff=$(VIEW_CHECKS)/sdc_$${mode}_$${corner}_handoff; \
	  rm -f $$project.txt $$handoff.txt; \
	  $(call VIEW_TIMING,$$corner,netlist,constraints/$$mode.sdc,$$project) || { tail -n 20 $$project.log; status=1; }; \
	  $(call VIEW_TIMING,$$corner,netlist,$(VIEWS)/solofra_isu_$${mode}_$$corner.sdc,$$handoff) || { tail -n 20 $$handoff.log; status=1; }; \
	  if grep -E $(UNMATCHED_CONSTRAINT) $$handoff.log; then echo "sdc $$mode: FAIL, names above match nothing"; status=1; fi; \
	  python3 flow/compare_timing.py sdc $$mode $$corner $(VIEW_CHECKS) $(VIEWS)/solofra_isu_$${mode}_$$corner.sdc || status=1; \
	done; done; exit $$status

# each timing model against the block at its ports, under the functional hand-off constraints
# with the port delays counted from the clock ports
check-models:
	@mkdir -p $(VIEW_CHECKS); status=0; \
	python3 flow/compare_timing.py shell $(VIEWS)/solofra_isu.v $(VIEWS)/solofra_isu_func_slow.sdc $(VIEW_CHECKS) || exit 1; \
	for corner in slow fast; do \
	  for design in netlist model; do \
	    result=$(VIEW_CHECKS)/model_$${corner}_$$design; rm -f $$result.txt; \
	    $(call VIEW_TIMING,$$corner,$$design,$(VIEW_CHECKS)/boundary.sdc,$$result) || { tail -n 20 $$result.log; status=1; }; \
	  done; \
	  python3 flow/compare_timing.py model $$corner $(VIEW_CHECKS) $(VIEWS)/solofra_isu_func_$$corner.sdc || status=1; \
	done; exit $$status

# the measured models against the written ones, arc by arc at their common index points
model-compare: $(VIEWS)/solofra_isu_slow.lib $(VIEWS)/solofra_isu_fast.lib $(BACKEND)/written_model_slow.lib $(BACKEND)/written_model_fast.lib
	@status=0; for corner in slow fast; do \
	  python3 flow/compare_models.py $(BACKEND)/written_model_$$corner.lib $(VIEWS)/solofra_isu_$$corner.lib || status=1; \
	done; exit $$status

# interpolation error of the models' tables, from a second measurement at the points midway
# between their index points
MIDWAY_SLEWS := 2.5 7.5 15 30 60 120 240
MIDWAY_LOADS := 0.5 1.75 3.75 7.5 15 30 60
model-interpolation: $(BACKEND)/model_slow.tables $(BACKEND)/model_fast.tables
	@status=0; for corner in slow fast; do \
	  MODEL_CORNER=$$corner MODEL_SLEWS="$(MIDWAY_SLEWS)" MODEL_LOADS="$(MIDWAY_LOADS)" MODEL_TABLES=$(BACKEND)/model_$$corner.midway \
	    $(LAYOUT) flow/timing_model.tcl > $(BACKEND)/model_$$corner.midway.log 2>&1 || { tail -n 20 $(BACKEND)/model_$$corner.midway.log; status=1; continue; }; \
	  python3 flow/model_interpolation.py $(BACKEND)/model_$$corner.tables $(BACKEND)/model_$$corner.midway || status=1; \
	done; exit $$status

# the models' hold arcs at the AHB inputs, or at every data input, against the timer, under one
# change of the writer's session at a time; each run writes a model of its own, four side by side
PROBE_RUNS := fast:ahb_hready:base fast:ahb_hready:no_parasitics fast:ahb_hready:no_derate \
	fast:ahb_hready:no_uncertainty fast:ahb_hready:no_scan_en_case fast:ahb_hready:plain_input_delay \
	fast:ahb_hready:false_path_to_registers fast:ahb_hready:disabled_register_inputs \
	fast:all:base slow:all:base fast:all:error_register_x4 slow:all:error_register_x4 \
	fast:ahb_hready:error_gate_x2 fast:ahb_hready:error_gate_slvt slow:ahb_hready:base \
	slow:ahb_hready:error_gate_x2
model-probe: $(BACKEND)/11_final.odb
	@mkdir -p build/model_probe; \
	echo $(PROBE_RUNS) | tr ' ' '\n' | xargs -P 4 -I @ sh -c \
	  'set -- $$(echo @ | tr : " "); PROBE_CORNER=$$1 PROBE_PORT=$$2 PROBE_SETTING=$$3 $(LAYOUT) flow/model_probe.tcl > build/model_probe/$$3_$$1_$$2.log 2>&1 || { tail -n 5 build/model_probe/$$3_$$1_$$2.log; exit 1; }'; \
	status=$$?; for run in $(PROBE_RUNS); do set -- $$(echo $$run | tr : ' '); \
	  grep '^probe' build/model_probe/$$3_$$1_$$2.log || { echo "probe $$run: no result"; status=1; }; done; exit $$status

check-views: views
	@failed=0; for check in check-lef check-netlist check-sdc check-models scan-sim-final; do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; failed=1; }; \
	done; exit $$failed

# routed picture for the README, reduced like the placed one
doc/images/routed.png: $(BACKEND)/11_final.png
	convert $< -resize 600x400 -colors 32 $@

# feed points of the IR analyses, a file for each bump placement of the integration notes
bumps: $(BACKEND)/11_final.def
	python3 flow/bumps.py $< signoff/bumps

# both IR analyses at every bump placement, each in a folder of its own; make -j 4 runs four
# at a time
IR_RUNS := $(foreach variant,func shift,$(foreach placement,1 2 3 4 5 6 7 8,ir-$(variant)-$(placement)))
$(IR_RUNS): $(BACKEND)/11_final.gds
	@mkdir -p build/signoff
	@signoff run $(CONFIG) -v -D variant=$(word 2,$(subst -, ,$@)) -D placement=$(word 3,$(subst -, ,$@)) \
	  --only power,ir --out build/signoff/$(LEVEL)-$@ > build/signoff/$(LEVEL)-$@.log 2>&1; status=$$?; \
	  grep -E 'drop/V|^SIGNOFF' build/signoff/$(LEVEL)-$@.log | sed 's/^/$@: /'; exit $$status
.PHONY: $(IR_RUNS)
ir-placements: $(IR_RUNS)

# the shift IR analysis alone, at the configured placement
signoff-shift: $(BACKEND)/11_final.gds
	signoff run $(CONFIG) -D variant=shift --only power,ir --out build/signoff/$(LEVEL)-shift

# the view files, which the sign-off's faults damage, then the whole sign-off, both IR analyses
# at every bump placement, the project's own clock measurement and targets on the final layout,
# the IR reports and checks of the views with the scan shift simulation, and the measured timing
# models against the written ones; each runs whatever the others gave. SIGNOFF_FLAGS passes
# --record after a change that moves the figures, or --release for a release.
# memory: the sign-off alone peaks at about 30 GB of the machine's 48, and with the IR runs beside
# it the kernel ended it once, so the IR runs follow it, IR_JOBS at a time (about 2.5 GB each).
# the memory in use on the machine is sampled every 10 s into build/signoff/memory.log.
SIGNOFF_FLAGS ?=
IR_JOBS ?= 3
MEMORY_LOG := build/signoff/memory.log
signoff: gds view-files
	@mkdir -p build/signoff; status=0; \
	while :; do echo "$$(date +%s) $$(awk '/^MemTotal/ { total = $$2 } /^MemAvailable/ { free = $$2 } END { print int((total - free) / 1024) }' /proc/meminfo)"; sleep 10; done > $(MEMORY_LOG) & sampler=$$!; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k -j $(IR_JOBS) ir-placements > build/signoff/ir-placements.log 2>&1 || status=1; \
	cat build/signoff/ir-placements.log; \
	( $(clock_report) ) || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory model-compare || status=1; \
	kill $$sampler; \
	awk '{ if ($$2 > peak) peak = $$2 } END { printf "memory in use: peak %d MB over %d samples\n", peak, NR }' $(MEMORY_LOG); \
	exit $$status

# power by part and by unit of a sign-off run, and against an earlier run where POWER_BEFORE
# and POWER_BEFORE_NETLIST name one
POWER_RUN ?= build/signoff/$(LEVEL)
POWER_NETLIST ?= $(BACKEND)/11_final.v
POWER_CONFIG ?= signoff/power-func.toml
POWER_BEFORE ?=
POWER_BEFORE_NETLIST ?=
POWER_BEFORE_CONFIG ?= $(POWER_CONFIG)
.PHONY: power-report
power-report:
	@mkdir -p build/power
	python3 flow/power_report.py $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST) --config $(POWER_CONFIG) \
	  $(if $(POWER_BEFORE),--compare $(POWER_BEFORE)/power/instances.tsv $(POWER_BEFORE_NETLIST) --compare-config $(POWER_BEFORE_CONFIG)) \
	  --output build/power/$(notdir $(POWER_RUN)).rst

# setup slack at SS of the enables of the scoreboard row and counter clock gates
.PHONY: gate-slack
gate-slack: $(BACKEND)/11_final.odb
	@$(LAYOUT) flow/gate_slack.tcl > $(BACKEND)/gate_slack.log 2>&1; status=$$?; \
	grep '^gate slack' $(BACKEND)/gate_slack.log || tail -n 20 $(BACKEND)/gate_slack.log; exit $$status
