SCAN_DB ?= $(BUILD)/final.odb
SCAN_CHAINS ?=
CHECKS_DIR ?= $(BUILD)/checks
NUM_THREADS ?= 8

.PHONY: scan-shift scan-shift-test four-state

# scan_chains.txt beside the database is compared with the traced chains unless SCAN_CHAINS names another list
scan-shift: $(SCAN_DB)
	python3 -B scripts/scan_shift.py --db $(SCAN_DB) --work $(CHECKS_DIR)/scan_shift --flow-home $(FLOW_HOME) \
	  $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))

# damaged copies of the netlist, each of which scan-shift must reject, and one deeper clock it must accept
scan-shift-test: $(SCAN_DB)
	python3 -B tests/scan/bad_inputs.py --db $(SCAN_DB) --work $(CHECKS_DIR)/scan_shift_test --jobs $(NUM_THREADS) \
	  $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))

four-state: $(BUILD)/synth.v
	python3 -B scripts/four_state.py --netlist $(BUILD)/synth.v --work $(CHECKS_DIR)/four_state --flow-home $(FLOW_HOME)
