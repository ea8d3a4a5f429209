TOP := holtite_dpd
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
# every stage runs at this thread count, since placement and routing repeat exactly only at a fixed count
NUM_THREADS := 8
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
EARLY_OUT ?= build/signoff/$(TOP).flow-early
VIEWS ?= $(BUILD)/views

export TOP BUILD NUM_THREADS FLOW_HOME
export TMPDIR := /tmp

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export RTL_FILES

SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS := flow/setup.tcl flow/place.tcl flow/shift.tcl flow/scan_stitch.tcl flow/scan_domains.tcl flow/report.tcl constraints/holtite_dpd.sdc constraints/func.sdc constraints/shift.sdc
CTS_TREE_INPUTS := flow/setup.tcl flow/cts.tcl flow/skew.tcl constraints/holtite_dpd.sdc constraints/func.sdc constraints/skew_schedule.tsv
CTS_INPUTS := flow/setup.tcl flow/cts_schedule.tcl flow/shift.tcl flow/skew.tcl flow/report.tcl flow/report_clock.tcl constraints/holtite_dpd.sdc constraints/func.sdc constraints/shift.sdc constraints/skew_schedule.tsv
GLOBAL_ROUTE_INPUTS := flow/setup.tcl flow/route.tcl flow/report.tcl constraints/holtite_dpd.sdc constraints/func.sdc
ROUTE_INPUTS := flow/setup.tcl flow/detail_route.tcl
ECO_INPUTS := flow/setup.tcl flow/eco.tcl flow/eco_shift.tcl flow/skew.tcl constraints/holtite_dpd.sdc constraints/func.sdc constraints/shift.sdc constraints/skew_schedule.tsv
FINAL_INPUTS := flow/setup.tcl flow/final.tcl flow/report.tcl flow/stream.py constraints/holtite_dpd.sdc constraints/func.sdc
VIEWS_INPUTS := flow/setup.tcl flow/skew.tcl flow/views.tcl flow/views_sdc.tcl flow/views_schedule.tcl flow/views_lef.tcl flow/views_check.tcl scripts/clock_check.tcl constraints/holtite_dpd.sdc constraints/func.sdc constraints/shift.sdc constraints/skew_schedule.tsv

.PHONY: release-signoff model-cross-check own-checks formal fix-formal ci model-test function synth floorplan place ci-place early check-floorplan picture final-picture cts global-route route eco final gds views signoff signoff-run clean-flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

# A stage reruns when the content of its inputs, or of the stage before, changes; dates and paths are ignored.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(1) | cut -d ' ' -f 1 | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(BUILD)/synth.hash: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD)/floorplan.hash: $(BUILD)/synth.hash FORCE
	$(call stamp,$(BUILD)/synth.hash $(FLOORPLAN_INPUTS))
$(BUILD)/place.hash: $(BUILD)/floorplan.hash FORCE
	$(call stamp,$(BUILD)/floorplan.hash $(PLACE_INPUTS))
$(BUILD)/cts_tree.hash: $(BUILD)/place.hash FORCE
	$(call stamp,$(BUILD)/place.hash $(CTS_TREE_INPUTS))
$(BUILD)/cts.hash: $(BUILD)/cts_tree.hash FORCE
	$(call stamp,$(BUILD)/cts_tree.hash $(CTS_INPUTS))
$(BUILD)/global_route.hash: $(BUILD)/cts.hash FORCE
	$(call stamp,$(BUILD)/cts.hash $(GLOBAL_ROUTE_INPUTS))
$(BUILD)/route.hash: $(BUILD)/global_route.hash FORCE
	$(call stamp,$(BUILD)/global_route.hash $(ROUTE_INPUTS))
$(BUILD)/eco.hash: $(BUILD)/route.hash FORCE
	$(call stamp,$(BUILD)/route.hash $(ECO_INPUTS))
$(BUILD)/final.hash: $(BUILD)/eco.hash FORCE
	$(call stamp,$(BUILD)/eco.hash $(FINAL_INPUTS))
$(BUILD)/views.hash: $(BUILD)/final.hash FORCE
	$(call stamp,$(BUILD)/final.hash $(VIEWS_INPUTS))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	yosys -q -c flow/synth.tcl -l $(BUILD)/synth.log > /dev/null

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash $(BUILD)/synth.v
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -20 $(BUILD)/floorplan.log; exit 1)
	@grep -E '^(scan|floorplan|region):' $(BUILD)/floorplan.log

$(BUILD)/place.odb: $(BUILD)/place.hash $(BUILD)/floorplan.odb
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log 2>&1 || (tail -20 $(BUILD)/place.log; rm -f $@; exit 1)
	FLOW_STAGE=place $(OPENROAD) flow/shift.tcl > $(BUILD)/place_shift.log 2>&1 || (tail -20 $(BUILD)/place_shift.log; rm -f $@; exit 1)
	@grep -hE '^(scan|place):' $(BUILD)/place.log $(BUILD)/place_shift.log

cts: $(BUILD)/cts.odb
global-route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/cts_tree.odb: $(BUILD)/cts_tree.hash $(BUILD)/place.odb
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts_tree.log 2>&1 || (tail -20 $(BUILD)/cts_tree.log; exit 1)
	@grep -E '^cts:' $(BUILD)/cts_tree.log

$(BUILD)/cts.odb: $(BUILD)/cts.hash $(BUILD)/cts_tree.odb
	$(OPENROAD) flow/cts_schedule.tcl > $(BUILD)/cts.log 2>&1 || (tail -20 $(BUILD)/cts.log; rm -f $@; exit 1)
	FLOW_STAGE=cts $(OPENROAD) flow/shift.tcl > $(BUILD)/cts_shift.log 2>&1 || (tail -20 $(BUILD)/cts_shift.log; rm -f $@; exit 1)
	@grep -hE '^cts:' $(BUILD)/cts.log $(BUILD)/cts_shift.log

$(BUILD)/global_route.odb: $(BUILD)/global_route.hash $(BUILD)/cts.odb
	$(OPENROAD) flow/route.tcl > $(BUILD)/global_route.log 2>&1 || (tail -20 $(BUILD)/global_route.log; exit 1)
	@grep -E '^global_route' $(BUILD)/global_route.log

$(BUILD)/route.odb: $(BUILD)/route.hash $(BUILD)/global_route.odb
	$(OPENROAD) flow/detail_route.tcl > $(BUILD)/route.log 2>&1 || (tail -20 $(BUILD)/route.log; exit 1)
	@grep -E 'DRT-0199|Number of violations' $(BUILD)/route.log | tail -2

# skew schedule tuned on the routed wires and func hold repaired, then shift hold and clock-pin slew, each
# session routed again
$(BUILD)/eco.odb: $(BUILD)/eco.hash $(BUILD)/route.odb
	$(OPENROAD) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -20 $(BUILD)/eco.log; rm -f $@; exit 1)
	$(OPENROAD) flow/eco_shift.tcl > $(BUILD)/eco_shift.log 2>&1 || (tail -20 $(BUILD)/eco_shift.log; rm -f $@; exit 1)
	@grep -hE '^eco: (before|after|worst|wrote|[0-9])|^eco_shift: ' $(BUILD)/eco.log $(BUILD)/eco_shift.log

$(BUILD)/final.odb: $(BUILD)/final.hash $(BUILD)/eco.odb
	$(OPENROAD) flow/final.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)
	@grep -E '^final:' $(BUILD)/final.log

$(BUILD)/final.gds: $(BUILD)/final.odb flow/stream.py
	klayout -zz -r flow/stream.py > $(BUILD)/stream.log 2>&1 || (tail -20 $(BUILD)/stream.log; exit 1)
	@grep -E '^stream:' $(BUILD)/stream.log

# hand-off views of the database in one build folder, each read back after it is written
define views_recipe
	@rm -rf $(1)/views && mkdir -p $(1)/views/model $(1)/views/checks
	sed -e '/^set_driving_cell/d' -e '/^ *set_load/d' constraints/holtite_dpd.sdc > $(1)/views/model/holtite_dpd.sdc
	sed 's|constraints/holtite_dpd.sdc|$(1)/views/model/holtite_dpd.sdc|' constraints/func.sdc > $(1)/views/model/func.sdc
	@! grep -q -E 'set_driving_cell|set_load' $(1)/views/model/holtite_dpd.sdc && grep -q '$(1)/views/model/holtite_dpd.sdc' $(1)/views/model/func.sdc
	cp $(1)/final.v $(1)/views/$(TOP).v
	BUILD=$(1) $(OPENROAD) flow/views_lef.tcl > $(1)/views/checks/lef.log 2>&1 || (tail -20 $(1)/views/checks/lef.log; exit 1)
	@for corner in SS TT FF; do \
	  BUILD=$(1) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(1)/views/checks/views_$$corner.log 2>&1 || { tail -20 $(1)/views/checks/views_$$corner.log; exit 1; }; \
	  grep -E '^views:' $(1)/views/checks/views_$$corner.log; \
	done
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    for read_back in 0 1; do \
	      log=$(1)/views/checks/sdc_$${mode}_$${corner}_$$read_back.log; \
	      BUILD=$(1) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_READ_BACK=$$read_back $(OPENROAD) flow/views_sdc.tcl > $$log 2>&1 \
	        || { tail -20 $$log; exit 1; }; \
	      grep -E '^views:' $$log; \
	    done; \
	    diff $(1)/views/checks/sdc_$${mode}_$${corner}_source.txt $(1)/views/checks/sdc_$${mode}_$${corner}_written.txt > /dev/null \
	      || { echo "views: $$mode constraints at $$corner time differently once written"; exit 1; }; \
	  done; \
	done
	@{ echo "# generated by make views; arrival in ps at register and macro clock pins, mean over registers, offset of the port budgets' reference register"; \
	  printf '%-5s %-5s %-6s %6s %8s %8s %8s %8s  %s\n' clock mode corner sinks min mean max offset reference; \
	  for mode in func shift; do for corner in SS TT FF; do cat $(1)/views/checks/insertion_$${mode}_$$corner.txt; done; done; \
	} > $(1)/views/clock_insertion.txt
	BUILD=$(1) $(OPENROAD) flow/views_schedule.tcl > $(1)/views/checks/schedule.log 2>&1 || (tail -20 $(1)/views/checks/schedule.log; exit 1)
	@grep -E '^views:' $(1)/views/checks/schedule.log
	BUILD=$(1) $(OPENROAD) flow/views_check.tcl > $(1)/views/checks/views_check.log 2>&1 || (grep -E '^(PASS|FAIL|Error)' $(1)/views/checks/views_check.log; exit 1)
	@grep -E '^(PASS|FAIL|note|views_check)' $(1)/views/checks/views_check.log
	@for corner in SS FF; do \
	  BUILD=$(1) CLOCK_CORNER=$$corner CLOCK_DB=$(1)/final.odb CLOCK_SPEF=$(1)/views/$(TOP)_$$corner.spef \
	    $(OPENROAD) scripts/clock_check.tcl > $(1)/views/checks/clock_check_$$corner.log 2>&1; \
	  test $$? -le 1 || { tail -20 $(1)/views/checks/clock_check_$$corner.log; exit 1; }; \
	  grep -v -E '$(CHECK_NOISE)' $(1)/views/checks/clock_check_$$corner.log > $(1)/views/skew_schedule_$$corner.txt; \
	  grep -E '^clock_check' $(1)/views/skew_schedule_$$corner.txt; \
	done
	@touch $@
endef

# hand-off views, each read back after it is written
# A missed offset of the skew schedule is reported with the views and does not stop the target.
views: $(VIEWS)/views.done

$(VIEWS)/views.done: $(BUILD)/views.hash $(BUILD)/final.odb
	$(call views_recipe,$(BUILD))

# the timing models against the routed block timed whole, on the same plain port constraints, at each corner
model-cross-check: $(VIEWS)/views.done scripts/model_cross_check.tcl
	@mkdir -p $(VIEWS)/checks/cross_check
	@failed=0; for corner in SS TT FF; do \
	  rm -f $(VIEWS)/checks/cross_check/block_$$corner.txt; \
	  for side in block model; do \
	    log=$(VIEWS)/checks/cross_check/$${side}_$$corner.log; \
	    XCHECK_CORNER=$$corner XCHECK_SIDE=$$side XCHECK_OUT=$(VIEWS)/checks/cross_check $(OPENROAD) scripts/model_cross_check.tcl > $$log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|model_cross_check)' $$log; \
	    if [ $$status -ne 0 ]; then \
	      failed=1; grep -q '^model_cross_check' $$log || tail -20 $$log; break; \
	    fi; \
	  done; \
	done; exit $$failed

check-floorplan: $(BUILD)/place.odb
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# the same check on a copy of the placed database grown to about 60%, which must fail on utilization
.PHONY: check-floorplan-fault
GROWN_COPY := $(BUILD)/faults/grown_netlist
check-floorplan-fault: $(BUILD)/place.odb tests/faults/grown_netlist.tcl
	@rm -rf $(GROWN_COPY) && mkdir -p $(GROWN_COPY)
	cp $(BUILD)/place.odb $(BUILD)/scan_chains.txt $(GROWN_COPY)/
	FAULT_DB=$(GROWN_COPY)/place.odb $(OPENROAD) tests/faults/grown_netlist.tcl > $(GROWN_COPY)/fault.log 2>&1 || (tail -20 $(GROWN_COPY)/fault.log; exit 1)
	@CHECK_DB=$(GROWN_COPY)/place.odb $(OPENROAD) scripts/check_floorplan.tcl > $(GROWN_COPY)/check.log 2>&1; status=$$?; \
	  grep -h -E '^(fault|utilization|FAIL|check_floorplan)' $(GROWN_COPY)/fault.log $(GROWN_COPY)/check.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL utilization .*, more than 0.9 points from 52%' $(GROWN_COPY)/check.log; then \
	    echo "check-floorplan-fault: the check did not fail on the grown copy's utilization"; exit 1; \
	  fi

picture: $(BUILD)/place.png
final-picture: $(BUILD)/final.png

# cells coloured by unit, drawn from the placed database
$(BUILD)/place.png: $(BUILD)/place.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$(BUILD)/place.odb PICTURE_BOXES=$(BUILD)/place_boxes.txt $(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
	PICTURE_BOXES=$(BUILD)/place_boxes.txt PICTURE_PNG=$@ klayout -zz -r scripts/layout_picture.py

$(BUILD)/final.png: $(BUILD)/final.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$(BUILD)/final.odb PICTURE_BOXES=$(BUILD)/final_boxes.txt $(OPENROAD) scripts/layout_picture.tcl > $(BUILD)/final_picture.log 2>&1
	PICTURE_BOXES=$(BUILD)/final_boxes.txt PICTURE_PNG=$@ klayout -zz -r scripts/layout_picture.py

early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml -j $(NUM_THREADS) --out $(EARLY_OUT) --early $(BUILD)/place.odb

# continuous integration: the model's self-checks and proofs, the released copy's bench with its mutants and coverage,
# then the flow through global placement, the floorplan check and the early sign-off
ci: model-test formal eco-formal fix-formal fix-function ci-place

# proofs of the crossing reset handshake: safety, a bound on reopening, and a defined state after reset;
# then four mutants of the draw proved equivalent to the design
formal:
	sby -f tests/formal/xreset.sby
	python3 tests/formal/mutate.py --out build/formal
	sby -f tests/formal/mutants.sby

model-test:
	python3 -m pytest -q model

function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/$(TOP).function

ci-place: place check-floorplan check-floorplan-fault early

release-signoff:
	$(MAKE) -j1 -k views signoff-run own-checks path-classes

signoff-run:
	signoff run signoff/$(TOP).toml -j $(NUM_THREADS) --out build/signoff/$(TOP)

own-checks: scan-shift four-state clock-check cell-mix model-cross-check

include scripts/checks_scan.mk
include scripts/checks_clock.mk

clean-flow:
	rm -rf $(BUILD)

# A check called on the ECO's build folder as BUILD leaves the ECO's rules out, since they name the same files.
ifneq ($(BUILD),build/eco/dac_format/flow)
include eco/dac_format/eco.mk
endif

# The speed grade starts from the ECO's final database, and the adapter fix from the grade's, so their rules follow.
ifneq ($(BUILD),build/eco/dac_format/flow)
ifneq ($(BUILD),build/eco/fast_grade/flow)
include eco/fast_grade/eco.mk
ifneq ($(BUILD),build/eco/adapter_fix/flow)
include eco/adapter_fix/eco.mk
endif
endif
endif

# The released layout is the adapter fix on the speed grade, on the dac_format ECO, on release 1.1's routed database.
# Each layout of the chain is built in turn, then the fix's views, sign-off runs and own checks
# (eco/adapter_fix/eco.mk). The sign-off of each earlier layout stays callable on its own (release-signoff,
# eco-signoff, grade-signoff). The rule stands after the includes, because make expands prerequisites where it reads
# them, and the layouts' folders are named in the ECOs' rules.
signoff: $(BUILD)/final.gds $(ECO_FLOW)/final.gds $(GRADE_FLOW)/final.gds
	$(MAKE) -k fix-signoff

# the two mutant proofs whose modules the adapter fix changes, on its patched copy
fix-formal: $(FIX_SRC)/design.json
	python3 tests/formal/mutate.py --root $(FIX_SRC) --out $(FIX_DIR)/formal
	sby -f --prefix $(FIX_DIR)/formal/mutants eco/$(FIX_NAME)/mutants.sby dirty request
