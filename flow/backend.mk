BACKEND := build/backend
BACKEND_COMMON := flow/backend.tcl flow/common.tcl tools/tools.mk $(CONSTRAINTS)

.PHONY: cts route gds images signoff signoff-shift clock-report

$(BACKEND)/%.inputs: FORCE
	@mkdir -p $(BACKEND)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# clock trees and timing repair with the trees
$(BACKEND)/cts.inputs: $(BUILD)/7_placed.odb flow/cts.tcl $(BACKEND_COMMON)
$(BACKEND)/8_cts.odb: $(BACKEND)/cts.inputs
	$(call run_logged,$(BACKEND)/cts.log,$(LAYOUT) flow/cts.tcl)
cts: $(BACKEND)/8_cts.odb

# global route, detailed route, fill
$(BACKEND)/route.inputs: $(BACKEND)/8_cts.odb flow/route.tcl $(BACKEND_COMMON)
$(BACKEND)/detail_route.inputs: $(BACKEND)/9_global.odb flow/detail_route.tcl $(BACKEND_COMMON)
$(BACKEND)/finish.inputs: $(BACKEND)/10_routed.odb flow/finish.tcl $(BACKEND_COMMON)

$(BACKEND)/9_global.odb: $(BACKEND)/route.inputs
	$(call run_logged,$(BACKEND)/route.log,$(LAYOUT) flow/route.tcl)
$(BACKEND)/10_routed.odb: $(BACKEND)/detail_route.inputs
	$(call run_logged,$(BACKEND)/detail_route.log,$(LAYOUT) flow/detail_route.tcl)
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
clock-report: $(BACKEND)/11_final.odb
	@$(LAYOUT) flow/clock_report.tcl > $(BACKEND)/clock_report.log 2>&1; status=$$?; \
	grep -E '^(clock network|insertion|groups|slew)' $(BACKEND)/clock_report.log || tail -n 20 $(BACKEND)/clock_report.log; exit $$status

# the whole sign-off, then the shift IR analysis in a folder of its own, then the project's
# own clock measurement; each runs whatever the others gave
signoff-shift: $(BACKEND)/11_final.gds
	signoff run signoff/isu.toml -D variant=shift --only power,ir --out build/signoff/isu-shift

signoff: gds
	@status=0; signoff run signoff/isu.toml || status=1; \
	$(MAKE) signoff-shift || status=1; \
	$(MAKE) clock-report || status=1; exit $$status
