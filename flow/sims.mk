# Four-state simulation of the RTL and scan shift simulation of the stitched layout

SIMS_DIR ?= build/sims
SCAN_DB ?= $(BUILD_DIR)/final.odb
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.tsv

.PHONY: four-state four-state-bad scan-shift scan-shift-bad

four-state:
	scripts/four_state.sh $(SIMS_DIR)/four_state

# Expected to fail: without a reset the control outputs stay unknown.
four-state-bad:
	scripts/four_state.sh $(SIMS_DIR)/four_state_bad +skip_reset

# The database is not a prerequisite, so that the check never starts a flow stage.
scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(SCAN_CHAINS) $(SIMS_DIR)/scan_shift

# Expected to fail: the chain file has chain 3 one flop shorter than the netlist.
scan-shift-bad:
	mkdir -p $(SIMS_DIR)/scan_shift_bad
	awk -F '\t' 'NR == FNR { if ($$1 == 3) last = FNR; next } FNR != last' \
	  $(SCAN_CHAINS) $(SCAN_CHAINS) > $(SIMS_DIR)/scan_shift_bad/scan_chains.tsv
	scripts/scan_shift.sh $(SCAN_DB) $(SIMS_DIR)/scan_shift_bad/scan_chains.tsv \
	  $(SIMS_DIR)/scan_shift_bad
