# ECO adapter_fix on the grade's routed database: the done toggle of the observation capture leaves with the write of
# the last word, the shift and overflow mask of an LMS pair travel with it, a run arms only on a frame sent without
# bypass, and CAPTURE_OBS stays owned while a done toggle is outstanding. The patched copy is release 1.2's with the
# fix on top, and the layout is signed off at the grade's period and at the release period.
FIX_NAME := adapter_fix
FIX_DIR := build/eco/$(FIX_NAME)
FIX_SRC := $(FIX_DIR)/src
FIX_FLOW := $(FIX_DIR)/flow
FIX_GRADE_SRC := $(FIX_DIR)/fast_grade
FIX_CONFIG := signoff/$(TOP)_$(FIX_NAME).toml
FIX_GRADE_CONFIG := signoff/$(TOP)_$(FIX_NAME)_fast_grade.toml
FIX_SIGNOFF := build/signoff/$(TOP)_$(FIX_NAME)
FIX_GRADE_SIGNOFF := build/signoff/$(TOP)_$(FIX_NAME)_fast_grade
FIX_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(FIX_NAME)/*.patch))
FIX_SCRIPTS := eco/dac_format/eco_common.tcl eco/fast_grade/eco_timing.tcl eco/$(FIX_NAME)/eco_func.tcl

# The fix runs alone after the grade, at 12 threads; the layout is timed at the grade's period.
FIX_THREADS := 12
FIX_OPENROAD := openroad -no_init -exit -threads $(FIX_THREADS)
FIX_ENV := CORE_PERIOD_PS=$(GRADE_PERIOD_PS) NUM_THREADS=$(FIX_THREADS) BUILD=$(FIX_FLOW)

.PHONY: fix-copy fix-synth fix fix-final fix-views fix-signoff fix-signoff-run fix-own-checks fix-clock-check fix-function \
  fix-picture

fix-copy: $(FIX_SRC)/design.json $(FIX_GRADE_SRC)/design.json
fix-synth: $(FIX_FLOW)/synth.v
fix: $(FIX_FLOW)/eco.odb
fix-final: $(FIX_FLOW)/final.gds
fix-views: $(FIX_FLOW)/views/views.done

$(FIX_DIR)/src.hash: FORCE
	$(call stamp,$(ECO_COPIED) $(FIX_PATCHES) eco/dac_format/design.py eco/fast_grade/design.py)
$(FIX_FLOW)/synth.hash: $(FIX_DIR)/src.hash FORCE
	$(call stamp,$(FIX_DIR)/src.hash flow/synth.tcl)
$(FIX_FLOW)/eco.hash: $(GRADE_FLOW)/final.hash FORCE
	$(call stamp,$(GRADE_FLOW)/final.hash $(FIX_SCRIPTS) $(ECO_INPUTS) eco/fast_grade/settings.mk eco/$(FIX_NAME)/eco.mk)
$(FIX_FLOW)/final.hash: $(FIX_FLOW)/eco.hash FORCE
	$(call stamp,$(FIX_FLOW)/eco.hash $(ECO_FINAL_INPUTS))
$(FIX_FLOW)/views.hash: $(FIX_FLOW)/final.hash FORCE
	$(call stamp,$(FIX_FLOW)/final.hash $(VIEWS_INPUTS))

# the sources copied with release 1.2's patches and the fix's, then a design description at each period
$(FIX_SRC)/design.json: $(FIX_DIR)/src.hash
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)/tests
	cp -r --parents $(filter-out $(sort $(shell find tests/cases -type f)),$(ECO_COPIED)) $(FIX_SRC)/
	cp -r tests/cases $(FIX_SRC)/tests/
	@for patch in $(FIX_PATCHES); do \
	  echo "patch $$patch"; patch -s -p1 -d $(FIX_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -B eco/dac_format/design.py $(FIX_SRC)

$(FIX_GRADE_SRC)/design.json: $(FIX_SRC)/design.json eco/fast_grade/design.py
	python3 -B eco/fast_grade/design.py $(FIX_SRC)/design.json $@ $(GRADE_PERIOD_PS)

$(FIX_FLOW)/synth.v: $(FIX_FLOW)/synth.hash $(FIX_SRC)/design.json
	@mkdir -p $(FIX_FLOW)
	BUILD=$(FIX_FLOW) RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(FIX_SRC)/design.json"))["files"]))')" \
	  yosys -q -c flow/synth.tcl -l $(FIX_FLOW)/synth.log > /dev/null

# The edit, routed incrementally, then hold repaired in each mode by the grade's session without swaps, on the nets of
# failing endpoints alone and routed again only where it adds cells. The resizer cannot buffer a net whose loads are
# held, and a new flop's scan output feeds a start cell.
$(FIX_FLOW)/eco.odb: $(FIX_FLOW)/eco.hash $(GRADE_FLOW)/final.odb $(GRADE_FLOW)/scan_chains.txt
	@mkdir -p $(FIX_FLOW)
	$(FIX_ENV) START_BUILD=$(GRADE_FLOW) $(FIX_OPENROAD) eco/$(FIX_NAME)/eco_func.tcl > $(FIX_FLOW)/eco_func.log 2>&1 \
	  || (tail -20 $(FIX_FLOW)/eco_func.log; rm -f $@; exit 1)
	$(FIX_ENV) ECO_PREFIX=eco_fix_ GRADE_MODE=func GRADE_INPUT=$(FIX_FLOW)/eco_func.odb GRADE_OUTPUT=$(FIX_FLOW)/eco_func_repair.odb \
	  GRADE_HOLD_MARGIN=$(GRADE_HOLD_MARGIN) $(FIX_OPENROAD) eco/fast_grade/eco_timing.tcl > $(FIX_FLOW)/eco_func_repair.log 2>&1 \
	  || (tail -20 $(FIX_FLOW)/eco_func_repair.log; rm -f $@; exit 1)
	$(FIX_ENV) ECO_PREFIX=eco_fix_ GRADE_MODE=shift GRADE_INPUT=$(FIX_FLOW)/eco_func_repair.odb GRADE_OUTPUT=$@ \
	  GRADE_HOLD_MARGIN=$(GRADE_HOLD_MARGIN) $(FIX_OPENROAD) eco/fast_grade/eco_timing.tcl > $(FIX_FLOW)/eco_shift_repair.log 2>&1 \
	  || (tail -20 $(FIX_FLOW)/eco_shift_repair.log; rm -f $@; exit 1)
	@grep -hE '^eco(_fix)?(_func|_shift)?: ' $(FIX_FLOW)/eco_func.log $(FIX_FLOW)/eco_func_repair.log $(FIX_FLOW)/eco_shift_repair.log \
	  | grep -v ' in chain '

$(FIX_FLOW)/final.odb: $(FIX_FLOW)/final.hash $(FIX_FLOW)/eco.odb
	$(FIX_ENV) $(FIX_OPENROAD) flow/final.tcl > $(FIX_FLOW)/final.log 2>&1 || (tail -20 $(FIX_FLOW)/final.log; exit 1)
	@grep -E '^final:' $(FIX_FLOW)/final.log

$(FIX_FLOW)/final.gds: $(FIX_FLOW)/final.odb flow/stream.py
	BUILD=$(FIX_FLOW) klayout -zz -r flow/stream.py > $(FIX_FLOW)/stream.log 2>&1 || (tail -20 $(FIX_FLOW)/stream.log; exit 1)
	@grep -E '^stream:' $(FIX_FLOW)/stream.log

# The hand-off constraints and timing models take the grade's period from the SDC, which reads it from the environment.
$(FIX_FLOW)/views/views.done: private export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
$(FIX_FLOW)/views/views.done: private export NUM_THREADS := $(FIX_THREADS)
$(FIX_FLOW)/views/views.done: private OPENROAD := $(FIX_OPENROAD)
$(FIX_FLOW)/views/views.done: $(FIX_FLOW)/views.hash $(FIX_FLOW)/final.odb
	$(call views_recipe,$(FIX_FLOW))

# The layout comes first, then the views, then both sign-off runs (8 and 4 threads) beside the own checks (3), and
# last the clock check, which reads the grade's sign-off report. Each step runs whatever the one before gave.
fix-signoff: $(FIX_FLOW)/final.gds $(FIX_FLOW)/synth.v $(FIX_SRC)/design.json $(FIX_GRADE_SRC)/design.json
	@status=0; \
	$(MAKE) -j1 fix-views || status=1; \
	$(MAKE) -j2 -k fix-signoff-run fix-own-checks || status=1; \
	$(MAKE) fix-clock-check || status=1; \
	exit $$status

fix-signoff-run: $(FIX_SRC)/design.json $(FIX_GRADE_SRC)/design.json
	@status=0; \
	signoff run $(FIX_GRADE_CONFIG) -j 8 --out $(FIX_GRADE_SIGNOFF) > $(FIX_DIR)/signoff_fast_grade.log 2>&1 & grade=$$!; \
	signoff run $(FIX_CONFIG) -j 4 --out $(FIX_SIGNOFF) > $(FIX_DIR)/signoff.log 2>&1 || status=1; \
	wait $$grade || status=1; \
	tail -3 $(FIX_DIR)/signoff.log $(FIX_DIR)/signoff_fast_grade.log; \
	exit $$status

# Own checks on the fixed layout, each run whatever the one before gave. The layout and views are marked old, so that
# no stamp of the chain before it is followed into the fix's build folder.
FIX_CHECK_THREADS := 3

fix-own-checks: private export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
fix-own-checks: private export NUM_THREADS := $(FIX_CHECK_THREADS)
fix-own-checks:
	@mkdir -p $(FIX_FLOW)/checks
	@status=0; \
	$(MAKE) NUM_THREADS=$(FIX_CHECK_THREADS) -o $(FIX_FLOW)/final.odb SCAN_DB=$(FIX_FLOW)/final.odb CHECKS_DIR=$(FIX_FLOW)/checks scan-shift || status=1; \
	python3 -B scripts/four_state.py --db $(FIX_FLOW)/final.odb --work $(FIX_FLOW)/checks/four_state --flow-home $(FLOW_HOME) || status=1; \
	$(MAKE) NUM_THREADS=$(FIX_CHECK_THREADS) -o $(FIX_FLOW)/final.odb CELL_DB=$(FIX_FLOW)/final.odb CHECKS_DIR=$(FIX_FLOW)/checks cell-mix || status=1; \
	CHECK_DB=$(FIX_FLOW)/final.odb openroad -no_init -exit -threads $(FIX_CHECK_THREADS) scripts/check_floorplan.tcl \
	  > $(FIX_FLOW)/checks/check_floorplan.log 2>&1 || status=1; \
	grep -v -E '$(CHECK_NOISE)' $(FIX_FLOW)/checks/check_floorplan.log; \
	$(MAKE) NUM_THREADS=$(FIX_CHECK_THREADS) BUILD=$(FIX_FLOW) VIEWS=$(FIX_FLOW)/views -o $(FIX_FLOW)/views/views.done model-cross-check || status=1; \
	$(MAKE) NUM_THREADS=$(FIX_CHECK_THREADS) -o $(FIX_FLOW)/final.odb PATH_DB=$(FIX_FLOW)/final.odb PATH_SPEF=$(FIX_FLOW)/final.spef \
	  CHECKS_DIR=$(FIX_FLOW)/checks path-classes || status=1; \
	exit $$status

fix-clock-check: private export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
fix-clock-check: private export NUM_THREADS := $(FIX_THREADS)
fix-clock-check:
	$(MAKE) NUM_THREADS=$(FIX_THREADS) -o $(FIX_FLOW)/final.odb CLOCK_DB=$(FIX_FLOW)/final.odb CLOCK_SIGNOFF=$(FIX_GRADE_SIGNOFF) \
	  CHECKS_DIR=$(FIX_FLOW)/checks clock-check

# continuous integration on the fixed copy: the model's tests, the bench with its mutants and coverage at the release
# period, and the bench at the grade's
fix-function: $(FIX_SRC)/design.json $(FIX_GRADE_SRC)/design.json
	python3 -m pytest -q $(FIX_SRC)/model
	signoff run $(FIX_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out $(FIX_SIGNOFF).function
	signoff run $(FIX_GRADE_CONFIG) --only lock,design,bench -j 8 --out $(FIX_GRADE_SIGNOFF).function

# the fixed layout, its cells marked in black
fix-picture: $(FIX_FLOW)/final.odb scripts/layout_picture.tcl scripts/layout_picture.py
	PICTURE_DB=$(FIX_FLOW)/final.odb PICTURE_BOXES=$(FIX_FLOW)/final_boxes.txt $(FIX_OPENROAD) scripts/layout_picture.tcl > $(FIX_FLOW)/final_picture.log 2>&1
	PICTURE_BOXES=$(FIX_FLOW)/final_boxes.txt PICTURE_PNG=$(FIX_FLOW)/final.png klayout -zz -r scripts/layout_picture.py
