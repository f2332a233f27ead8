# revision 1.1 as a functional ECO on release 1.0.1's routed database
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_TREE := $(ECO_BUILD)/tree
ECO_UNIT := u_control.
RELEASE_DEF_SHA256 := 67a5dbf58d4d88ed9e35890928e9930d0266b580c01f577dc5356793ff3c8c1f

.PHONY: eco-synth eco-layout eco-tree eco-views eco-paths signoff-freeze

$(ECO_BUILD)/%.inputs: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis of the revision, the reference of the ECO's equivalence
$(ECO_SYNTH)/synth.inputs: $(ECO_SOURCE)/design.json $(ECO_BUILD)/source.inputs tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.inputs
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE)/design.json > $(ECO_SYNTH)/sources.txt
	$(call run_logged,$(ECO_SYNTH)/synth.log,$(SYNTHESIS) $(ECO_SYNTH) $(TOP) $(ECO_SYNTH)/sources.txt $(PARAMETERS))
eco-synth: $(ECO_SYNTH)/synth.v

# the ECO starts only from release 1.0.1's final layout
$(ECO_LAYOUT)/release.ok: $(BACKEND)/11_final.def
	@mkdir -p $(ECO_LAYOUT)
	@echo "$(RELEASE_DEF_SHA256)  $<" | sha256sum --check --quiet \
	  || { echo "eco: $< is not release 1.0.1's final layout (sha256 $(RELEASE_DEF_SHA256))"; exit 1; }
	@touch $@

# edits found in the layout's netlist against the revision's, then one stage a session. the
# changed nets of a stage are routed in a scratch layout in which every other net is held as
# special wires, and their wires are spliced into the stage's layout.
ECO_COMMON := flow/backend.tcl flow/common.tcl flow/eco_common.tcl tools/tools.mk $(CONSTRAINTS)
$(ECO_LAYOUT)/plan.inputs: $(ECO_LAYOUT)/release.ok $(BACKEND)/11_final.v $(ECO_SYNTH)/synth.v flow/eco_plan.py
$(ECO_LAYOUT)/edit.inputs: $(ECO_LAYOUT)/plan.tcl $(BACKEND)/11_final.odb $(BUILD)/scan_chains.txt flow/eco_edit.tcl $(ECO_COMMON)
$(ECO_LAYOUT)/route.inputs: $(ECO_LAYOUT)/1_edit.def $(ECO_LAYOUT)/1_changed_nets.txt $(ECO_LAYOUT)/dont_touch.txt flow/eco_nets.py flow/eco_route.tcl flow/eco_import.tcl flow/common.tcl flow/eco_common.tcl
$(ECO_LAYOUT)/repair.inputs: $(ECO_LAYOUT)/2_routed.odb flow/eco_repair.tcl $(ECO_COMMON)
$(ECO_LAYOUT)/reroute.inputs: $(ECO_LAYOUT)/3_padded.def $(ECO_LAYOUT)/3_changed_nets.txt flow/eco_nets.py flow/eco_route.tcl flow/eco_import.tcl flow/common.tcl flow/eco_common.tcl
$(ECO_LAYOUT)/fill.inputs: $(ECO_LAYOUT)/3_repaired.odb flow/eco_fill.tcl $(ECO_COMMON)

# route_held LAYOUT, CHANGED NETS, RESULT
route_held = python3 flow/eco_nets.py hold $(1).def $(2) $(1)_held.def > $(1)_route.log 2>&1 \
	  && ECO_HELD=$(1)_held.def ECO_ROUTED=$(1)_held_routed.def $(LAYOUT) flow/eco_route.tcl >> $(1)_route.log 2>&1 \
	  && python3 flow/eco_nets.py splice $(1).def $(1)_held_routed.def $(2) $(3).def >> $(1)_route.log 2>&1 \
	  && ECO_DEF=$(3).def ECO_ODB=$(3).odb $(LAYOUT) flow/eco_import.tcl >> $(1)_route.log 2>&1 \
	  || { tail -n 40 $(1)_route.log; echo "failed: see $(1)_route.log"; exit 1; }

$(ECO_LAYOUT)/plan.tcl: $(ECO_LAYOUT)/plan.inputs
	$(call run_logged,$(ECO_LAYOUT)/plan.log,python3 flow/eco_plan.py $(BACKEND)/11_final.v $(ECO_SYNTH)/synth.v $@ $(ECO_UNIT))
	@grep '^eco plan' $(ECO_LAYOUT)/plan.log
$(ECO_LAYOUT)/1_edit.odb $(ECO_LAYOUT)/1_edit.def $(ECO_LAYOUT)/1_changed_nets.txt $(ECO_LAYOUT)/scan_chains.txt $(ECO_LAYOUT)/dont_touch.txt &: $(ECO_LAYOUT)/edit.inputs
	$(call run_logged,$(ECO_LAYOUT)/edit.log,$(LAYOUT) flow/eco_edit.tcl)
	@grep '^eco' $(ECO_LAYOUT)/edit.log
$(ECO_LAYOUT)/2_routed.odb: $(ECO_LAYOUT)/route.inputs
	@$(call route_held,$(ECO_LAYOUT)/1_edit,$(ECO_LAYOUT)/1_changed_nets.txt,$(ECO_LAYOUT)/2_routed)
	@grep '^eco nets\|violations = ' $(ECO_LAYOUT)/1_edit_route.log | tail -n 3
$(ECO_LAYOUT)/3_padded.def $(ECO_LAYOUT)/3_changed_nets.txt &: $(ECO_LAYOUT)/repair.inputs
	$(call run_logged,$(ECO_LAYOUT)/repair.log,$(LAYOUT) flow/eco_repair.tcl)
	@grep '^eco\|^timing' $(ECO_LAYOUT)/repair.log
$(ECO_LAYOUT)/3_repaired.odb: $(ECO_LAYOUT)/reroute.inputs
	@$(call route_held,$(ECO_LAYOUT)/3_padded,$(ECO_LAYOUT)/3_changed_nets.txt,$(ECO_LAYOUT)/3_repaired)
	@grep '^eco nets\|violations = ' $(ECO_LAYOUT)/3_padded_route.log | tail -n 3
$(ECO_LAYOUT)/4_final.odb $(ECO_LAYOUT)/4_final.def $(ECO_LAYOUT)/4_final.v &: $(ECO_LAYOUT)/fill.inputs
	$(call run_logged,$(ECO_LAYOUT)/fill.log,$(LAYOUT) flow/eco_fill.tcl)
	@grep '^router\|^timing\|^cells\|^hold\|^slvt' $(ECO_LAYOUT)/fill.log
eco-layout: $(ECO_LAYOUT)/4_final.def

# the release's view, check and IR targets run unchanged in a tree of the revision: the patched
# sources, the project's scripts, and copies of the ECO's layout as the final one and of its chain
# description. make takes those copies as up to date (-o), which it does not pass on to a make
# that a recipe calls, so the checks of the views are called one by one here; a make below them
# would rebuild the whole layout from the patched sources.
ECO_FINAL := build/backend/11_final.odb build/backend/11_final.def build/backend/11_final.v build/flow/scan_chains.txt
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) $(addprefix -o ,$(ECO_FINAL))
$(ECO_LAYOUT)/tree.inputs: $(ECO_LAYOUT)/4_final.odb $(ECO_LAYOUT)/4_final.def $(ECO_LAYOUT)/4_final.v \
  $(ECO_LAYOUT)/scan_chains.txt $(BUILD)/1_floorplan.txt $(ECO_SOURCE)/design.json flow/eco.mk
$(ECO_TREE)/build/backend/11_final.def: $(ECO_LAYOUT)/tree.inputs
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/build/backend $(ECO_TREE)/build/flow
	for path in Makefile flow constraints tools tests sim signoff eco design.json; do ln -s $(CURDIR)/$$path $(ECO_TREE)/$$path; done
	for path in rtl tb model doc; do ln -s ../source/$$path $(ECO_TREE)/$$path; done
	for suffix in odb def v; do cp $(ECO_LAYOUT)/4_final.$$suffix $(ECO_TREE)/build/backend/11_final.$$suffix; done
	cp $(ECO_LAYOUT)/scan_chains.txt $(ECO_TREE)/build/flow/scan_chains.txt
	cp $(BUILD)/1_floorplan.txt $(ECO_TREE)/build/flow/1_floorplan.txt
eco-tree: $(ECO_TREE)/build/backend/11_final.def

eco-views: eco-tree
	$(ECO_MAKE) gds view-files

# the revision's whole sign-off with the project's checks on the ECO's layout, as make signoff does
# for the release
signoff-freeze: eco-views
	@mkdir -p build/signoff; status=0; \
	$(ECO_MAKE) -k -j 3 ir-placements > build/signoff/freeze-ir-placements.log 2>&1 & placements=$$!; \
	signoff run signoff/isu_freeze.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$placements || status=1; cat build/signoff/freeze-ir-placements.log; \
	$(ECO_MAKE) clock-report || status=1; \
	$(ECO_MAKE) check-final || status=1; \
	$(ECO_MAKE) views || status=1; \
	for check in check-lef check-netlist check-sdc check-models; do \
	  $(ECO_MAKE) $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	$(ECO_MAKE) scan-sim SCAN_NETLIST=build/views/solofra_isu.v SCAN_CHAINS=build/views/solofra_isu_chains.txt \
	  || { echo "scan-sim-final: FAIL"; status=1; }; \
	$(ECO_MAKE) model-compare || status=1; exit $$status

# worst setup and hold through the ECO's cells, in every mode at both corners
eco-paths: $(ECO_LAYOUT)/4_final.odb
	@$(LAYOUT) flow/eco_paths.tcl > $(ECO_LAYOUT)/paths.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/paths.log; exit 1; }; \
	grep '^eco' $(ECO_LAYOUT)/paths.log
