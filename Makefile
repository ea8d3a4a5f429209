TOP := holtite_dpd
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
NUM_THREADS ?= 4
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
EARLY_OUT ?= build/signoff/$(TOP).flow-early

export TOP BUILD NUM_THREADS FLOW_HOME
export TMPDIR := /tmp

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

SYNTH_INPUTS := design.json $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_domains.tcl flow/report.tcl constraints/holtite_dpd.sdc constraints/func.sdc

.PHONY: ci model-test function synth floorplan place ci-place early check-floorplan picture cts route final signoff clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

# A stage reruns when the content of its inputs, or of the stage before, changes; dates are ignored.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD)/floorplan.hash: $(BUILD)/synth.hash FORCE
	$(call stamp,$(BUILD)/synth.hash $(FLOORPLAN_INPUTS))
$(BUILD)/place.hash: $(BUILD)/floorplan.hash FORCE
	$(call stamp,$(BUILD)/floorplan.hash $(PLACE_INPUTS))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log > /dev/null

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash $(BUILD)/synth.v
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
	@grep -E '^(scan|floorplan|region):' $(BUILD)/floorplan.log

$(BUILD)/place.odb: $(BUILD)/place.hash $(BUILD)/floorplan.odb
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; exit 1)
	@grep -E '^(scan|place):' $(BUILD)/place.log

check-floorplan: $(BUILD)/place.odb
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

picture: $(BUILD)/place.png

# cells coloured by unit, drawn from the placed database
$(BUILD)/place.png: $(BUILD)/place.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$(BUILD)/place.odb PICTURE_BOXES=$(BUILD)/place_boxes.txt $(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
	PICTURE_BOXES=$(BUILD)/place_boxes.txt PICTURE_PNG=$@ klayout -zz -r scripts/layout_picture.py

early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml -j $(NUM_THREADS) --out $(EARLY_OUT) --early $(BUILD)/place.odb

# continuous integration: the model's self-checks, the bench and its mutants, then the flow through global
# placement, the floorplan check and the early sign-off
ci: model-test function ci-place

model-test:
	python3 -m pytest -q model

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j 8 --out build/signoff/$(TOP).function

ci-place: place check-floorplan early

# second round: clock tree, routing and the final views
cts route final signoff:
	@echo "make $@: this stage is not in the flow yet" >&2
	@exit 1

clean-flow:
	rm -rf $(BUILD)
