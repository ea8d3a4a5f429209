# ECO dac_format on release 1.1's routed database. The patched copy of the sources is synthesized with the frozen
# synthesis script for equivalence, and its bench, coverage and mutants run in the ECO's sign-off.
ECO_NAME := dac_format
ECO_DIR := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_CONFIG := signoff/$(TOP)_$(ECO_NAME).toml
ECO_SIGNOFF := build/signoff/$(TOP)_$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_COPIED := design.json $(RTL_FILES) $(sort $(wildcard tb/*.sv tb/macros/*.sv model/*.py)) $(sort $(shell find tests/cases -type f)) \
  $(sort $(wildcard tests/formal/*.sby tests/formal/*.sv tests/formal/*.v tests/formal/*.py))
ECO_SCRIPTS := eco/$(ECO_NAME)/eco_common.tcl eco/$(ECO_NAME)/eco_func.tcl eco/$(ECO_NAME)/eco_repair.tcl
ECO_FINAL_INPUTS := flow/setup.tcl flow/final.tcl flow/report.tcl flow/stream.py constraints/holtite_dpd.sdc constraints/func.sdc

.PHONY: eco-picture eco-function eco-copy eco-synth eco eco-final eco-views eco-signoff eco-signoff-run eco-own-checks eco-model-cross-check \
  eco-formal

eco-copy: $(ECO_SRC)/design.json
eco-synth: $(ECO_FLOW)/synth.v
eco: $(ECO_FLOW)/eco.odb
eco-final: $(ECO_FLOW)/final.gds
eco-views: $(ECO_FLOW)/views/views.done

$(ECO_DIR)/src.hash: FORCE
	$(call stamp,$(ECO_COPIED) $(ECO_PATCHES) eco/$(ECO_NAME)/design.py)
$(ECO_FLOW)/synth.hash: $(ECO_DIR)/src.hash FORCE
	$(call stamp,$(ECO_DIR)/src.hash flow/synth.tcl)
$(ECO_FLOW)/eco.hash: $(BUILD)/final.hash FORCE
	$(call stamp,$(BUILD)/final.hash $(ECO_SCRIPTS) $(ECO_INPUTS))
$(ECO_FLOW)/final.hash: $(ECO_FLOW)/eco.hash FORCE
	$(call stamp,$(ECO_FLOW)/eco.hash $(ECO_FINAL_INPUTS))
$(ECO_FLOW)/views.hash: $(ECO_FLOW)/final.hash FORCE
	$(call stamp,$(ECO_FLOW)/final.hash $(VIEWS_INPUTS))

# the sources copied and patched; file names in the copy's design.json are given from the project's root
$(ECO_SRC)/design.json: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r --parents $(filter-out $(sort $(shell find tests/cases -type f)),$(ECO_COPIED)) $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -B eco/$(ECO_NAME)/design.py $(ECO_SRC)

$(ECO_FLOW)/synth.v: $(ECO_FLOW)/synth.hash $(ECO_SRC)/design.json
	@mkdir -p $(ECO_FLOW)
	BUILD=$(ECO_FLOW) RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')" \
	  yosys -q -c flow/synth.tcl -l $(ECO_FLOW)/synth.log > /dev/null

# the edit, routed incrementally; then repair on the extracted wires in each mode, routed again only where it adds cells
$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.hash $(BUILD)/final.odb
	@mkdir -p $(ECO_FLOW)
	BUILD=$(ECO_FLOW) RELEASE_BUILD=$(BUILD) $(OPENROAD) eco/$(ECO_NAME)/eco_func.tcl > $(ECO_FLOW)/eco_func.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/eco_func.log; rm -f $@; exit 1)
	BUILD=$(ECO_FLOW) ECO_MODE=func ECO_INPUT=eco_func ECO_OUTPUT=eco_func_repair $(OPENROAD) eco/$(ECO_NAME)/eco_repair.tcl \
	  > $(ECO_FLOW)/eco_func_repair.log 2>&1 || (tail -20 $(ECO_FLOW)/eco_func_repair.log; rm -f $@; exit 1)
	BUILD=$(ECO_FLOW) ECO_MODE=shift ECO_INPUT=eco_func_repair ECO_OUTPUT=eco $(OPENROAD) eco/$(ECO_NAME)/eco_repair.tcl \
	  > $(ECO_FLOW)/eco_shift_repair.log 2>&1 || (tail -20 $(ECO_FLOW)/eco_shift_repair.log; rm -f $@; exit 1)
	@grep -hE '^eco(_func|_shift)?: ' $(ECO_FLOW)/eco_func.log $(ECO_FLOW)/eco_func_repair.log $(ECO_FLOW)/eco_shift_repair.log

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.hash $(ECO_FLOW)/eco.odb
	BUILD=$(ECO_FLOW) $(OPENROAD) flow/final.tcl > $(ECO_FLOW)/final.log 2>&1 || (tail -20 $(ECO_FLOW)/final.log; exit 1)
	@grep -E '^final:' $(ECO_FLOW)/final.log

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/stream.py
	BUILD=$(ECO_FLOW) klayout -zz -r flow/stream.py > $(ECO_FLOW)/stream.log 2>&1 || (tail -20 $(ECO_FLOW)/stream.log; exit 1)
	@grep -E '^stream:' $(ECO_FLOW)/stream.log

$(ECO_FLOW)/views/views.done: $(ECO_FLOW)/views.hash $(ECO_FLOW)/final.odb
	$(call views_recipe,$(ECO_FLOW))

# Release 1.1 first, then the ECO, each with its own checks; the release's goals run through its own make call.
eco-signoff: $(ECO_FLOW)/final.gds $(ECO_FLOW)/synth.v
	$(MAKE) -j1 -k eco-views eco-signoff-run eco-own-checks

eco-signoff-run: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) -j $(NUM_THREADS) --out $(ECO_SIGNOFF)

# Own checks on the ECO'd layout. The layout and views are marked old, so that no stamp of the release's chain is
# followed into the ECO's build folder.
eco-own-checks:
	@status=0; \
	$(MAKE) -o $(ECO_FLOW)/final.odb SCAN_DB=$(ECO_FLOW)/final.odb CHECKS_DIR=$(ECO_FLOW)/checks scan-shift || status=1; \
	python3 -B scripts/four_state.py --db $(ECO_FLOW)/final.odb --work $(ECO_FLOW)/checks/four_state --flow-home $(FLOW_HOME) || status=1; \
	$(MAKE) -o $(ECO_FLOW)/final.odb CLOCK_DB=$(ECO_FLOW)/final.odb CLOCK_SIGNOFF=$(ECO_SIGNOFF) CHECKS_DIR=$(ECO_FLOW)/checks clock-check || status=1; \
	$(MAKE) -o $(ECO_FLOW)/final.odb CELL_DB=$(ECO_FLOW)/final.odb CHECKS_DIR=$(ECO_FLOW)/checks cell-mix || status=1; \
	$(MAKE) BUILD=$(ECO_FLOW) VIEWS=$(ECO_FLOW)/views -o $(ECO_FLOW)/views/views.done model-cross-check || status=1; \
	exit $$status

# continuous integration on the patched copy: the model's tests, then the ECO's design and bench checks
eco-function: $(ECO_SRC)/design.json
	python3 -m pytest -q $(ECO_SRC)/model
	signoff run $(ECO_CONFIG) --only lock,design,bench -j 8 --out $(ECO_SIGNOFF).function

# Mutant 103 of the ECO's draw is release mutant 102 on the patched regs. The release proof does not compare
# DAC_FORMAT, so it is proved again with the patched miter.
eco-formal: $(ECO_SRC)/design.json
	python3 tests/formal/mutate.py --root $(ECO_SRC) --out $(ECO_DIR)/formal
	sby -f --prefix $(ECO_DIR)/formal/mutants eco/$(ECO_NAME)/mutants.sby request

# the ECO'd layout, its cells marked in black
eco-picture: $(ECO_FLOW)/final.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$(ECO_FLOW)/final.odb PICTURE_BOXES=$(ECO_FLOW)/final_boxes.txt $(OPENROAD) scripts/layout_picture.tcl > $(ECO_FLOW)/final_picture.log 2>&1
	PICTURE_BOXES=$(ECO_FLOW)/final_boxes.txt PICTURE_PNG=$(ECO_FLOW)/final.png klayout -zz -r scripts/layout_picture.py
