# Outline revision: the base's final database in an outline narrowed from the east

REVISION = $(DESIGN)_b
BASE_DIR ?= build/$(DESIGN)
REVISION_DIR ?= build/$(REVISION)
REVISION_DB ?= $(REVISION_DIR)/final.odb
REVISION_BAD_DIR ?= $(REVISION_DIR)/revision_checks
REVISION_CASES := tests/cases/revision_checks

.PHONY: floorplan_b place_b grt_b route_b eco_b final_b views_b signoff-early-b check-revision \
  check-revision-bad bumps-b bumps-b-check pin-tables pin-table-bad signoff-b

# The base's rules for routing and later stages run again in the revision's folder below, and
# there these rules must not stand beside theirs.
ifneq ($(abspath $(BUILD_DIR)),$(abspath $(REVISION_DIR)))

REVISION_SETUP := flow/$(REVISION)/setup.tcl $(SETUP)
FLOORPLAN_B_INPUTS := $(BASE_DIR)/final.odb $(BASE_DIR)/scan_chains.tsv $(REVISION_SETUP) \
  flow/$(REVISION)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/scripts/layout_image.py
PLACE_B_INPUTS := $(REVISION_DIR)/floorplan.odb $(REVISION_SETUP) $(SDC) flow/$(REVISION)/place.tcl \
  flow/$(REVISION)/cell_changes.tcl flow/$(DESIGN)/clock.tcl flow/scripts/layout_image.py
GRT_B_INPUTS := $(REVISION_DIR)/place.odb $(REVISION_SETUP) $(SDC) flow/$(REVISION)/grt.tcl \
  flow/$(REVISION)/cell_changes.tcl flow/$(DESIGN)/clock.tcl flow/scripts/layout_image.py
REVISION_RUN = BUILD_DIR=$(REVISION_DIR) BASE_DIR=$(BASE_DIR) $(OPENROAD) -exit -no_init

floorplan_b: $(REVISION_DIR)/floorplan.odb
place_b: $(REVISION_DIR)/place.odb
grt_b: $(REVISION_DIR)/grt.odb

$(REVISION_DIR)/floorplan.stamp: $(BASE_DIR)/final.odb FORCE
	@mkdir -p $(REVISION_DIR)
	$(call stamp,$(FLOORPLAN_B_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(REVISION_DIR)/floorplan.odb: $(REVISION_DIR)/floorplan.stamp
	$(REVISION_RUN) flow/$(REVISION)/floorplan.tcl 2>&1 | tee $(REVISION_DIR)/floorplan.log | sed "/^\[INFO/d"

$(REVISION_DIR)/place.stamp: $(REVISION_DIR)/floorplan.odb FORCE
	$(call stamp,$(PLACE_B_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(REVISION_DIR)/place.odb: $(REVISION_DIR)/place.stamp
	$(REVISION_RUN) flow/$(REVISION)/place.tcl 2>&1 | tee $(REVISION_DIR)/place.log | sed "/^\[INFO/d"

$(REVISION_DIR)/grt.stamp: $(REVISION_DIR)/place.odb FORCE
	$(call stamp,$(GRT_B_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(REVISION_DIR)/grt.odb: $(REVISION_DIR)/grt.stamp
	$(REVISION_RUN) flow/$(REVISION)/grt.tcl 2>&1 | tee $(REVISION_DIR)/grt.log | sed "/^\[INFO/d"

# Detailed routing, ECO, final stage and views are the base's rules and scripts in the
# revision's folder. The sub-make takes the revision's global route as made, so it never looks
# for a clock tree stage there.
REVISION_FLAGS = --no-print-directory BUILD_DIR=$(REVISION_DIR) -o $(REVISION_DIR)/grt.odb

route_b: $(REVISION_DIR)/grt.odb
	$(MAKE) $(REVISION_FLAGS) route

eco_b: $(REVISION_DIR)/grt.odb
	$(MAKE) $(REVISION_FLAGS) eco

final_b: $(REVISION_DIR)/grt.odb
	$(MAKE) $(REVISION_FLAGS) final

views_b: $(REVISION_DIR)/grt.odb
	$(MAKE) $(REVISION_FLAGS) views

# constraints and taps on the revision's placed database
signoff-early-b:
	signoff run signoff/$(REVISION).toml --early $(REVISION_DIR)/place.odb -j $(NUM_THREADS)

# outline targets against the base
check-revision:
	REVISION_DB=$(REVISION_DB) BASE_DB=$(BASE_DIR)/final.odb $(OPENROAD) -exit -no_init scripts/check_revision.tcl 2>&1 \
	  | tee $(REVISION_DIR)/check_revision.log | sed "/^\[INFO/d"

# A damaged copy of REVISION_DB, which needs its chain list beside it, and a missing base. The
# check must fail on each with every FAIL line that the case expects.
check-revision-bad:
	@mkdir -p $(REVISION_BAD_DIR)
	@status=0; \
	for bad_case in damaged no_base; do \
	  log=$(REVISION_BAD_DIR)/$$bad_case.log; \
	  revision_db=$(REVISION_DB); \
	  base_db=$(BASE_DIR)/final.odb; \
	  if [ $$bad_case = damaged ]; then \
	    GOOD_DB=$(REVISION_DB) BAD_DIR=$(REVISION_BAD_DIR)/damaged \
	      $(OPENROAD) -exit -no_init $(REVISION_CASES)/make_bad.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    revision_db=$(REVISION_BAD_DIR)/damaged/$(notdir $(REVISION_DB)); \
	  else \
	    base_db=$(REVISION_BAD_DIR)/no_base/final.odb; \
	    : > $$log; \
	  fi; \
	  if REVISION_DB=$$revision_db BASE_DB=$$base_db $(OPENROAD) -exit -no_init scripts/check_revision.tcl >> $$log 2>&1; then \
	    echo "$$bad_case: check_revision passed a damaged case"; \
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
	  done < $(REVISION_CASES)/$$bad_case.expected; \
	done; \
	exit $$status

# Power sources for the revision's IR analysis, at the bump sites over its final layout
bumps-b:
	BUMP_DB=$(REVISION_DIR)/final.odb BUMP_TOML=signoff/$(REVISION).bumps.toml $(OPENROAD) -exit -no_init \
	  scripts/bump_sources.tcl 2>&1 | sed "/^\[INFO/d"

bumps-b-check:
	BUMP_DB=$(REVISION_DIR)/final.odb BUMP_TOML=$(REVISION_DIR)/bumps.toml $(OPENROAD) -exit -no_init \
	  scripts/bump_sources.tcl 2>&1 | sed "/^\[INFO/d"
	diff signoff/$(REVISION).bumps.toml $(REVISION_DIR)/bumps.toml

# Pin tables of both revisions, from their views. The views are not prerequisites, so that a
# table never starts a flow stage.
pin-tables:
	$(PYTHON_EXE) scripts/pin_table.py $(BASE_DIR)/views/$(DESIGN).lef doc/pins_base.rst \
	  --title "$(DESIGN) pins, base revision"
	$(PYTHON_EXE) scripts/pin_table.py $(REVISION_DIR)/views/$(DESIGN).lef doc/pins_b.rst \
	  --title "$(DESIGN) pins, revision b"

# The table must refuse this LEF, whose pin stray stands inside the outline, and write nothing.
pin-table-bad:
	@mkdir -p $(REVISION_BAD_DIR)
	rm -f $(REVISION_BAD_DIR)/off_edge.rst
	! $(PYTHON_EXE) scripts/pin_table.py tests/cases/pin_table/off_edge.lef $(REVISION_BAD_DIR)/off_edge.rst \
	  --title off_edge > $(REVISION_BAD_DIR)/off_edge.log 2>&1
	grep -q 'stray is on no edge' $(REVISION_BAD_DIR)/off_edge.log
	test ! -e $(REVISION_BAD_DIR)/off_edge.rst

# The revision's sign-off, after the base's: every stage to the views, the sign-off command,
# the project's own checks, and the release bars. Every part runs even after a failure.
signoff-b: final_b views_b
	@status=0; \
	signoff run signoff/$(REVISION).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(REVISION_FLAGS) -k timing-reports || status=1; \
	$(MAKE) --no-print-directory ir-maps SIGNOFF_DIR=build/signoff/$(REVISION) IR_MAP_DIR=$(REVISION_DIR)/ir || status=1; \
	$(MAKE) --no-print-directory -k bumps-b-check check-revision scan-shift SCAN_DB=$(REVISION_DIR)/final.odb \
	  SCAN_CHAINS=$(REVISION_DIR)/scan_chains.tsv SIMS_DIR=$(REVISION_DIR)/sims || status=1; \
	signoff run signoff/$(REVISION).toml --release -j $(NUM_THREADS) --out build/signoff/$(REVISION)_release || status=1; \
	exit $$status

endif
