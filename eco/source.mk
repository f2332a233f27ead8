# revision 1.1 sources: release 1.0.1 with eco/freeze.patch applied, in a copy
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_COPIED := doc/interface.rst $(wildcard rtl/*.sv tb/*.sv tb/cells/*.v sim/*.v model/*.py tests/cases/*.mem constraints/*.sdc)

.PHONY: eco-source ci-freeze

$(ECO_BUILD)/source.inputs: eco/freeze.patch eco/source.mk design.json $(ECO_COPIED) FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# signoff reads every path of design.json from the project's root, so the copy's design.json
# names its files under build/eco/source. The flow settings stay those of the release.
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	cd $(ECO_SOURCE) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/eco/freeze.patch \
	  || { echo "eco/freeze.patch does not apply to the release sources"; rm -rf $(CURDIR)/$(ECO_SOURCE); exit 1; }
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  prefix = lambda name: sys.argv[1] + "/" + name; \
	  design["files"] = [prefix(name) for name in design["files"]]; \
	  design["bench"]["files"] = [prefix(name) for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix(name) for name in design["bench"]["data"]]; \
	  design["spec"] = prefix(design["spec"]); \
	  design["model"] = prefix(design["model"]); \
	  design["flow"]["sdc"] = [prefix(name) for name in design["flow"]["sdc"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

ci-freeze: eco-source
	signoff run signoff/isu_freeze.toml --only lock,design,bench -j 8 --out build/signoff/ci-freeze
