BUILD ?= build/flow
TOP ?= holtite_dpd
NUM_THREADS ?= 8
OPENROAD ?= openroad -no_init -exit -threads $(NUM_THREADS)

CHECKS_DIR ?= $(BUILD)/checks
CLOCK_DB ?= $(BUILD)/final.odb
CELL_DB ?= $(BUILD)/final.odb
CLOCK_CORNERS ?= SS FF
CLOCK_SCHEDULE ?= constraints/skew_schedule.tsv
CLOCK_SIGNOFF ?= build/signoff/$(TOP)
PATH_DB ?= $(BUILD)/final.odb
PATH_SPEF ?= $(BUILD)/final.spef

# OpenROAD's banner and messages stay in the log, the figures go to the report
CHECK_NOISE := ^(\[(INFO|WARNING) |OpenROAD |Features included|This program is licensed|Components of this program)

.PHONY: clock-check cell-mix path-classes

# one session for each corner, so that the corners' clock latencies never mix; every corner runs before the verdict
clock-check: $(CLOCK_DB) scripts/clock_check.tcl $(CLOCK_SCHEDULE)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(CLOCK_DB) CLOCK_SCHEDULE=$(CLOCK_SCHEDULE) CLOCK_SIGNOFF=$(CLOCK_SIGNOFF) \
	    $(OPENROAD) scripts/clock_check.tcl > $(CHECKS_DIR)/clock_check_$$corner.log 2>&1 || status=1; \
	  grep -v -E '$(CHECK_NOISE)' $(CHECKS_DIR)/clock_check_$$corner.log > $(CHECKS_DIR)/clock_check_$$corner.txt; \
	  grep -E '^(PASS|FAIL|parasitics|note|clock_check|Error)' $(CHECKS_DIR)/clock_check_$$corner.txt; \
	done; \
	exit $$status

cell-mix: $(CELL_DB) scripts/cell_mix.tcl
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	CELL_DB=$(CELL_DB) $(OPENROAD) scripts/cell_mix.tcl > $(CHECKS_DIR)/cell_mix.log 2>&1 || status=1; \
	grep -v -E '$(CHECK_NOISE)' $(CHECKS_DIR)/cell_mix.log > $(CHECKS_DIR)/cell_mix.txt; \
	cat $(CHECKS_DIR)/cell_mix.txt; \
	exit $$status

# worst path of each class, setup at SS and hold at FF in both modes, one session for each corner and mode
path-classes: $(PATH_DB) $(PATH_SPEF) scripts/path_classes.tcl $(CLOCK_SCHEDULE)
	@mkdir -p $(CHECKS_DIR) && rm -f $(CHECKS_DIR)/path_classes*.tsv
	@status=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    PATH_MODE=$$mode PATH_CORNER=$$corner PATH_DB=$(PATH_DB) PATH_SPEF=$(PATH_SPEF) PATH_SCHEDULE=$(CLOCK_SCHEDULE) \
	      PATH_TABLE=$(CHECKS_DIR)/path_classes_$${mode}_$$corner.tsv \
	      $(OPENROAD) scripts/path_classes.tcl > $(CHECKS_DIR)/path_classes_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -v -E '$(CHECK_NOISE)' $(CHECKS_DIR)/path_classes_$${mode}_$$corner.log > $(CHECKS_DIR)/path_classes_$${mode}_$$corner.txt; \
	    sed -n '/^parasitics/,/^$$/p' $(CHECKS_DIR)/path_classes_$${mode}_$$corner.txt; \
	    grep -E '^(FAIL cannot run|path_classes|Error)' $(CHECKS_DIR)/path_classes_$${mode}_$$corner.txt; \
	  done; \
	done; \
	cat $(CHECKS_DIR)/path_classes_*_*.tsv 2> /dev/null | awk 'NR == 1 || $$1 != "mode"' > $(CHECKS_DIR)/path_classes.tsv; \
	exit $$status
