# Layout, floorplan and scan targets on a database of any stage

LAYOUT_DB ?= $(BUILD_DIR)/final.odb
LAYOUT_BAD_DIR ?= $(BUILD_DIR)/layout_checks
LAYOUT_CASES := tests/cases/layout_checks

.PHONY: check-layout check-layout-bad

check-layout:
	CHECK_DB=$(LAYOUT_DB) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD_DIR)/check_layout.log | sed "/^\[INFO/d"

# Damaged copies of LAYOUT_DB, which must be a clock tree or later stage with its chain list
# beside it. The check must fail on each copy with every FAIL line that the case expects.
check-layout-bad:
	@mkdir -p $(LAYOUT_BAD_DIR)
	@status=0; \
	for bad_case in damaged unstaged; do \
	  log=$(LAYOUT_BAD_DIR)/$$bad_case.log; \
	  GOOD_DB=$(LAYOUT_DB) BAD_DIR=$(LAYOUT_BAD_DIR) BAD_CASE=$$bad_case \
	    $(OPENROAD) -exit -no_init $(LAYOUT_CASES)/make_bad.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  if CHECK_DB=$(LAYOUT_BAD_DIR)/$$bad_case/$(notdir $(LAYOUT_DB)) $(OPENROAD) -exit -no_init \
	      scripts/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "$$bad_case: check_floorplan passed a damaged database"; \
	    status=1; \
	  fi; \
	  while read -r pattern; do \
	    case "$$pattern" in "#"* | "") continue ;; esac; \
	    if grep -qE "^FAIL  $$pattern" $$log; then \
	      echo "$$bad_case: fails as expected: $$pattern"; \
	    else \
	      echo "$$bad_case: no FAIL line for: $$pattern"; \
	      status=1; \
	    fi; \
	  done < $(LAYOUT_CASES)/$$bad_case.expected; \
	done; \
	exit $$status

# Hold buffers by path class (at FF) and clock arrivals by group (at FF and SS) on a database
# with clock trees, one corner a session. A report, not a check; it fails if a section cannot
# be computed.
BREAKDOWN_DB ?= $(BUILD_DIR)/cts.odb
BREAKDOWN_DIR ?= $(BUILD_DIR)/breakdown
.PHONY: hold-breakdown
hold-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	for corner in FF SS; do \
	  CORNER=$$corner BREAKDOWN_DB=$(BREAKDOWN_DB) \
	    BREAKDOWN_OUT=$(BREAKDOWN_DIR)/$(basename $(notdir $(BREAKDOWN_DB)))_$$corner.txt \
	    $(OPENROAD) -exit -no_init -threads 2 scripts/hold_breakdown.tcl \
	    > $(BREAKDOWN_DIR)/$(basename $(notdir $(BREAKDOWN_DB)))_$$corner.log 2>&1 \
	    || { tail -5 $(BREAKDOWN_DIR)/$(basename $(notdir $(BREAKDOWN_DB)))_$$corner.log; exit 1; }; \
	done
	grep -h '^hold_class\|^skew_group clk \(all\|macro_pins\|register_pins\|gated_registers\|ungated_registers\)\|^skew_group aclk all' \
	  $(BREAKDOWN_DIR)/$(basename $(notdir $(BREAKDOWN_DB)))_*.txt

# Static IR drop maps from the sign-off command's IR analysis (its voltage files, at TT, 0.7 V),
# one PNG and one summary line a rail. SIGNOFF_DIR is that command's output folder.
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
IR_MAP_DIR ?= $(BUILD_DIR)/ir
IR_SUPPLY_V ?= 0.7
.PHONY: ir-maps ir-map-bad
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	$(PYTHON_EXE) scripts/ir_map.py $(SIGNOFF_DIR)/ir/VDD.voltage.csv --net VDD --supply $(IR_SUPPLY_V) \
	  --png $(IR_MAP_DIR)/VDD.png | tee $(IR_MAP_DIR)/summary.txt
	$(PYTHON_EXE) scripts/ir_map.py $(SIGNOFF_DIR)/ir/VSS.voltage.csv --net VSS --supply $(IR_SUPPLY_V) --ground \
	  --png $(IR_MAP_DIR)/VSS.png | tee -a $(IR_MAP_DIR)/summary.txt

# The map must refuse a voltage file with a row that does not parse, and write no picture.
ir-map-bad:
	@mkdir -p $(IR_MAP_DIR)
	rm -f $(IR_MAP_DIR)/unparsed.png
	! $(PYTHON_EXE) scripts/ir_map.py tests/cases/ir_map/unparsed.csv --net VDD --supply $(IR_SUPPLY_V) \
	  --png $(IR_MAP_DIR)/unparsed.png > $(IR_MAP_DIR)/unparsed.log 2>&1
	grep -q 'cannot parse' $(IR_MAP_DIR)/unparsed.log
	test ! -e $(IR_MAP_DIR)/unparsed.png

# The flow's setup and hold slack at every endpoint that sign-off timed, beside sign-off's, by
# path class (input port, output port, register), each mode and corner in a session of its
# own. RESIDUAL_DB and RESIDUAL_SPEF name the flow's database and its extraction (default the
# final layout; the routed database before the ECO with route.spef shows what the ECO's route
# moves); SIGNOFF_DIR is the sign-off command's output folder of the final layout. A report,
# not a check: it fails if a session, an endpoint or a line cannot be read.
RESIDUAL_DB ?= $(BUILD_DIR)/final.odb
RESIDUAL_SPEF ?= $(BUILD_DIR)/views/$(DESIGN).spef
RESIDUAL_DIR ?= $(BUILD_DIR)/residual/$(basename $(notdir $(RESIDUAL_DB)))
.PHONY: slack-residual slack-residual-bad
slack-residual:
	@mkdir -p $(RESIDUAL_DIR)
	rm -f $(RESIDUAL_DIR)/summary.txt
	for mode in $(MODE_NAMES); do \
	  for corner in SS TT FF; do \
	    REPORT_DB=$(RESIDUAL_DB) REPORT_SPEF=$(RESIDUAL_SPEF) MODE=$$mode CORNER=$$corner \
	      REPORT_OUT=$(RESIDUAL_DIR)/$${mode}_$$corner.txt SIGNOFF_TSV=$(SIGNOFF_DIR)/timing/$$mode/$$corner/sta.tsv \
	      ENDPOINTS_OUT=$(RESIDUAL_DIR)/$${mode}_$$corner.tsv \
	      $(OPENROAD) -exit -no_init flow/scripts/endpoint_slacks.tcl > $(RESIDUAL_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(RESIDUAL_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    $(PYTHON_EXE) scripts/slack_residual.py $(SIGNOFF_DIR)/timing/$$mode/$$corner/sta.tsv \
	      $(RESIDUAL_DIR)/$${mode}_$$corner.tsv --label $${mode}_$$corner >> $(RESIDUAL_DIR)/summary.txt || exit 1; \
	  done; \
	done
	cat $(RESIDUAL_DIR)/summary.txt

# The residual script on hand-written tables: the good pair gives its known differences, and a
# missing endpoint or a slack that is no number stops it.
SLACK_CASES := tests/cases/slack_residual
slack-residual-bad:
	@mkdir -p $(BUILD_DIR)/residual
	$(PYTHON_EXE) scripts/slack_residual.py $(SLACK_CASES)/signoff.tsv $(SLACK_CASES)/flow.tsv --label case \
	  > $(BUILD_DIR)/residual/case.txt
	grep -q 'check hold class register endpoints 1 flow_kinder_ps 1.50 largest_abs_ps 1.50' $(BUILD_DIR)/residual/case.txt
	grep -q 'check setup class input_port endpoints 1 flow_kinder_ps -1.00 largest_abs_ps 1.00' $(BUILD_DIR)/residual/case.txt
	$(PYTHON_EXE) scripts/slack_residual.py $(SLACK_CASES)/signoff.tsv $(SLACK_CASES)/flow.tsv --label case --below 10 \
	  > $(BUILD_DIR)/residual/case_below.txt
	grep -q 'below_ps 10 check hold class register endpoints 1 flow_kinder_ps 1.50' $(BUILD_DIR)/residual/case_below.txt
	test "$$(wc -l < $(BUILD_DIR)/residual/case_below.txt)" = 1
	! $(PYTHON_EXE) scripts/slack_residual.py $(SLACK_CASES)/signoff.tsv $(SLACK_CASES)/flow_missing.tsv \
	  > $(BUILD_DIR)/residual/missing.log 2>&1
	grep -q 'endpoint u_c.q_reg/D has no slack' $(BUILD_DIR)/residual/missing.log
	! grep -q '^residual' $(BUILD_DIR)/residual/missing.log
	! $(PYTHON_EXE) scripts/slack_residual.py $(SLACK_CASES)/signoff_unparsed.tsv $(SLACK_CASES)/flow.tsv \
	  > $(BUILD_DIR)/residual/unparsed.log 2>&1
	grep -q 'slack is not a number: nan-ish' $(BUILD_DIR)/residual/unparsed.log
	@echo "slack-residual-bad: the residual script gave the known figures and stopped on both bad inputs"
