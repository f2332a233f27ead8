BUILD := build/flow
TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/common.sdc constraints/func.sdc constraints/capture.sdc constraints/shift.sdc
PARAMETERS ?=
# revision 1.3, the 1 GHz speed grade
LEVEL := isu_1ghz
CONFIG := signoff/$(LEVEL).toml

include tools/tools.mk

.PHONY: all synth floorplan place report picture ci ci-sources ci-flow docs model reset-check check-design check-targets early equivalence scan-sim mutant-proofs FORCE
all: report picture

# content stamps
# a stamp lists the hashes of a stage's inputs and is rewritten only when they change, so a
# stage runs again when the content of its inputs changes, whatever their dates.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(BUILD)
	@{ echo 'parameters: $(PARAMETERS)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(BUILD)/synth.inputs: design.json $(SOURCES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@printf '%s\n' $(SOURCES) > $(BUILD)/sources.txt
	$(call run_logged,$(BUILD)/synth.log,$(SYNTHESIS) $(BUILD) $(TOP) $(BUILD)/sources.txt $(PARAMETERS))
synth: $(BUILD)/synth.v

# layout stages, each from the database of the one before
STAGE_COMMON := flow/common.tcl tools/tools.mk $(CONSTRAINTS)
$(BUILD)/floorplan.inputs: $(BUILD)/synth.v flow/floorplan.tcl $(STAGE_COMMON)
$(BUILD)/macros.inputs: $(BUILD)/1_floorplan.odb flow/macros.tcl $(STAGE_COMMON)
$(BUILD)/pins.inputs: $(BUILD)/2_macros.odb flow/pins.tcl $(STAGE_COMMON)
$(BUILD)/grid.inputs: $(BUILD)/3_pins.odb flow/grid.tcl $(STAGE_COMMON)
$(BUILD)/scan.inputs: $(BUILD)/4_grid.odb flow/scan.tcl $(STAGE_COMMON)
$(BUILD)/global_place.inputs: $(BUILD)/5_scan.odb flow/global_place.tcl $(STAGE_COMMON)
$(BUILD)/groups.inputs: $(BUILD)/6_global.odb flow/groups.tcl $(STAGE_COMMON)
$(BUILD)/stitch.inputs: $(BUILD)/6_1_groups.odb flow/stitch.tcl $(STAGE_COMMON)
$(BUILD)/detail_place.inputs: $(BUILD)/6_2_stitched.odb flow/detail_place.tcl $(STAGE_COMMON)
$(BUILD)/report.inputs: $(BUILD)/7_placed.odb flow/report.tcl $(STAGE_COMMON)

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_logged,$(BUILD)/floorplan.log,$(LAYOUT) flow/floorplan.tcl)
$(BUILD)/2_macros.odb: $(BUILD)/macros.inputs
	$(call run_logged,$(BUILD)/macros.log,$(LAYOUT) flow/macros.tcl)
$(BUILD)/3_pins.odb: $(BUILD)/pins.inputs
	$(call run_logged,$(BUILD)/pins.log,$(LAYOUT) flow/pins.tcl)
$(BUILD)/4_grid.odb: $(BUILD)/grid.inputs
	$(call run_logged,$(BUILD)/grid.log,$(LAYOUT) flow/grid.tcl)
$(BUILD)/5_scan.odb: $(BUILD)/scan.inputs
	$(call run_logged,$(BUILD)/scan.log,$(LAYOUT) flow/scan.tcl)
$(BUILD)/6_global.odb $(BUILD)/6_global.v &: $(BUILD)/global_place.inputs
	$(call run_logged,$(BUILD)/global_place.log,$(LAYOUT) flow/global_place.tcl)
$(BUILD)/6_1_groups.odb: $(BUILD)/groups.inputs
	$(call run_logged,$(BUILD)/groups.log,$(LAYOUT) flow/groups.tcl)
$(BUILD)/6_2_stitched.odb $(BUILD)/scan_chains.txt &: $(BUILD)/stitch.inputs
	$(call run_logged,$(BUILD)/stitch.log,$(LAYOUT) flow/stitch.tcl)
$(BUILD)/7_placed.odb $(BUILD)/7_placed.def $(BUILD)/7_placed.v &: $(BUILD)/detail_place.inputs
	$(call run_logged,$(BUILD)/detail_place.log,$(LAYOUT) flow/detail_place.tcl)
$(BUILD)/7_placed_timing.rpt: $(BUILD)/report.inputs
	$(call run_logged,$(BUILD)/report.log,$(LAYOUT) flow/report.tcl)

floorplan: $(BUILD)/4_grid.odb
place: $(BUILD)/7_placed.odb
report: $(BUILD)/7_placed_timing.rpt

# layout picture
$(BUILD)/picture.inputs: $(BUILD)/7_placed.def flow/picture.tcl flow/common.tcl
$(BUILD)/7_placed.png: $(BUILD)/picture.inputs
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -n 20 $(BUILD)/picture.log; exit 1; }
picture: $(BUILD)/7_placed.png

# front-page picture, committed; a cell is too small to draw at this width, so the full picture is reduced
doc/images/placed.png: $(BUILD)/7_placed.png
	convert $< -resize 600x400 -colors 32 $@

# clock trees, routing, layout stream and the whole sign-off
include flow/backend.mk

# checks for every landing
check-design: $(BUILD)/7_placed.odb
	@failed=0; for mode in func capture shift; do \
	  log=$(BUILD)/check_design_$$mode.log; \
	  MODE=$$mode $(LAYOUT) flow/check_design.tcl > $$log 2>&1 || failed=1; \
	  grep '^check' $$log || { tail -n 20 $$log; failed=1; }; \
	  if grep -E $(UNMATCHED_CONSTRAINT) $$log; then echo "check $$mode constraints: FAIL, names above match nothing"; failed=1; \
	  else echo "check $$mode constraints: pass"; fi; \
	done; exit $$failed

early: $(BUILD)/7_placed.def
	signoff run $(CONFIG) --early $(BUILD)/7_placed.def

check-targets: $(BUILD)/7_placed.odb $(BUILD)/scan_chains.txt
	@$(LAYOUT) flow/check_targets.tcl > $(BUILD)/check_targets.log 2>&1; status=$$?; \
	grep '^target' $(BUILD)/check_targets.log || tail -n 20 $(BUILD)/check_targets.log; exit $$status

# the sources against the netlist of global placement, and that netlist against the placed one,
# which adds the clock gate copies, the chains and the lockup latch. both proofs run, and each
# must pass.
equivalence: $(BUILD)/6_global.v $(BUILD)/7_placed.v
	@status=0; \
	$(EQUIVALENCE) $(BUILD)/6_global.v $(BUILD)/sources.txt $(BUILD)/stages $(BUILD)/equivalence || status=1; \
	$(EQUIVALENCE_NETLISTS) $(BUILD)/6_global.v $(BUILD)/7_placed.v $(BUILD)/equivalence_placed || status=1; \
	exit $$status

# scan shift through every chain, of the placed netlist and its chains unless SCAN_NETLIST and
# SCAN_CHAINS name others
SCAN_NETLIST ?= $(BUILD)/7_placed.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(BUILD)/scan_sim
	@python3 tests/scan/cell_models.py $(SCAN_NETLIST) $(BUILD)/scan_sim/cells.v
	@printf '%s\n' $(BUILD)/scan_sim/cells.v sim/fakeram7_128x64.v sim/fakeregfile_128x64.v $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(BUILD)/scan_sim/files.f
	@$(call NETLIST_SIM,$(BUILD)/scan_sim/files.f,scan_shift_tb,+chains=$(SCAN_CHAINS)) > $(BUILD)/scan_sim/scan_sim.log 2>&1; status=$$?; \
	grep '^scan shift\|passed, ' $(BUILD)/scan_sim/scan_sim.log || tail -n 20 $(BUILD)/scan_sim/scan_sim.log; exit $$status

ci-flow: check-design early check-targets equivalence scan-sim

# documents parse without a warning
docs:
	@for file in doc/*.rst runs/*.rst tools/README.rst; do python3 -m docutils --halt=warning --report=warning $$file /dev/null || exit 1; done

# no control output unknown after reset, in a four-state simulation of the sources
reset-check:
	@mkdir -p build/reset
	@printf '%s\n' $(SOURCES) sim/*.v tb/cells/*.v tests/reset/isu_reset_tb.sv > build/reset/files.f
	$(call FOUR_STATE,build/reset/files.f,isu_reset_tb) > build/reset/reset_check.log 2>&1 || { tail -n 20 build/reset/reset_check.log; exit 1; }
	@grep '^RESET PASS' build/reset/reset_check.log

# the commit bench's credit run at the window depths other than the design's own, which the
# sign-off's benches never override
.PHONY: depth-bench
depth-bench:
	@mkdir -p build/depth
	@printf '%s\n' $(SOURCES) sim/*.v tb/cells/*.v tb/isu_tb_pkg.sv tb/isu_tb_ahb.sv tests/bench/isu_commit_tb.sv > build/depth/files.f
	@for depth in 1 3; do \
	  log=build/depth/credit_depth$$depth.log; \
	  $(call DEFINED_SIM,build/depth/files.f,isu_commit_tb,ISU_COMMIT_TB_DEPTH=$$depth,+test=credit) > $$log 2>&1; \
	  grep -qx "issue window depth $$depth" $$log && tail -n 1 $$log | grep -qx 'BENCH PASS' \
	    || { tail -n 20 $$log; echo "depth $$depth: FAIL, see $$log"; exit 1; }; \
	  echo "depth $$depth: BENCH PASS"; \
	done

# reference model self-test
model:
	python3 model/test_model.py

# sequential equivalence of the sources with the mutants that no port sequence can tell apart
mutant-proofs:
	python3 tests/proofs/prove.py build/proofs

ci-sources:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-sources

# every step runs, whichever fails, and the last line counts them
CI_STEPS = docs model reset-check depth-bench check-design early check-targets equivalence scan-sim mutant-proofs power-proofs grade-proofs-ci ci-sources

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci $$step: pass"; \
	  else failed=$$((failed + 1)); echo "ci $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# revision 1.2's scoreboard and counter clock gates against the next state of the registers
# behind them, the fill lookup against revision 1.1's scoreboard, the grant as that proof
# takes it from the select, and the dispatch credits against the queues. each proof also runs
# on a bad input of its own, which must fail.
.PHONY: power-proofs
power-proofs:
	python3 tests/proofs/power_proofs.py build/power_proofs

# revision 1.3's units against revision 1.2's, at their outputs in every cycle from reset; each
# proof also runs on a bad input of its own, which must fail. the window's proof takes about a
# quarter of an hour, so CI runs the others; the refill lookup's takes 11 to 12 minutes alone, so
# CI's time-out per proof leaves room for the load of the other jobs.
GRADE_PROOFS_CI := operand_hold refill_buffer refill_lookup counters detect dispatch select_loop_select
.PHONY: grade-proofs grade-proofs-ci
grade-proofs:
	python3 tests/proofs/grade_proofs.py build/grade_proofs --jobs 4 --timeout 3600
grade-proofs-ci:
	python3 tests/proofs/grade_proofs.py build/grade_proofs $(GRADE_PROOFS_CI) --jobs 4 --timeout 1800

# setup endpoints by path class, of the placed layout unless SLACK_REPORT names another list,
# such as the sign-off's endpoint slacks. every bad report of tests/slack must fail first, with
# the script's own message rather than a crash.
.PHONY: slack-classes
SLACK_REPORT ?= $(BUILD)/endpoint_slack.tsv
SLACK_THRESHOLD ?= 117.6
$(BUILD)/endpoint_slack.inputs: $(BUILD)/7_placed.odb flow/endpoint_slack.tcl $(STAGE_COMMON)
$(BUILD)/endpoint_slack.tsv: $(BUILD)/endpoint_slack.inputs
	$(call run_logged,$(BUILD)/endpoint_slack.log,SLACK_LAYOUT=$(BUILD)/7_placed.odb SLACK_OUTPUT=$@ $(LAYOUT) flow/endpoint_slack.tcl)
slack-classes: $(SLACK_REPORT)
	@mkdir -p $(BUILD)
	@for report in tests/slack/*.tsv; do \
	  if python3 flow/slack_classes.py $$report > /dev/null 2> $(BUILD)/slack_classes_bad.log; then \
	    echo "slack classes: FAIL, the bad report $$report passed"; exit 1; fi; \
	  grep -q '^slack classes: FAIL, ' $(BUILD)/slack_classes_bad.log || { tail -n 5 $(BUILD)/slack_classes_bad.log; exit 1; }; \
	  echo "slack classes: the bad report $$report is rejected"; \
	done
	@python3 flow/slack_classes.py --threshold $(SLACK_THRESHOLD) $(SLACK_REPORT)
