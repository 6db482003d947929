# nsol_tile implementation flow

DESIGN ?= nsol_tile
LANES ?= 1
NUM_THREADS ?= 8
# Detailed routing is most of the run time and scales with threads, so it gets more.
ROUTE_THREADS ?= 12
BUILD_DIR ?= build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

export DESIGN LANES NUM_THREADS BUILD_DIR FLOW_HOME PYTHON_EXE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts grt route eco ci-flow FORCE

# stage inputs
SETUP := flow/$(DESIGN)/setup.tcl flow/scripts/flow.tcl
SDC := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
SYNTH_INPUTS := $(sort $(wildcard rtl/*.v)) $(SETUP) flow/scripts/synth.tcl
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth.v $(SETUP) $(SDC) flow/scripts/floorplan.tcl \
  flow/scripts/scan_swap.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/$(DESIGN)/pins.tsv
GLOBAL_PLACE_INPUTS := $(BUILD_DIR)/floorplan.odb $(SETUP) $(SDC) flow/scripts/global_place.tcl
CTS_INPUTS := $(BUILD_DIR)/place.odb $(SETUP) $(SDC) flow/scripts/cts.tcl flow/$(DESIGN)/clock.tcl \
  flow/scripts/scan_reorder.tcl flow/scripts/timing_report.tcl
GRT_INPUTS := $(BUILD_DIR)/cts.odb $(SETUP) $(SDC) flow/scripts/grt.tcl flow/$(DESIGN)/clock.tcl \
  flow/scripts/timing_report.tcl
ROUTE_INPUTS := $(BUILD_DIR)/grt.odb $(SETUP) $(SDC) flow/scripts/route.tcl
ECO_INPUTS := $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(SETUP) $(SDC) flow/scripts/eco.tcl \
  flow/$(DESIGN)/eco.tcl
PLACE_INPUTS := $(BUILD_DIR)/global_place.odb $(SETUP) $(SDC) flow/scripts/place.tcl flow/$(DESIGN)/place.tcl \
  flow/scripts/scan_stitch.tcl \
  flow/scripts/path_summary.tcl flow/scripts/layout_image.py

# A stage's stamp holds the sha256 of its inputs and settings, and is rewritten only when that
# changes. Stages therefore rerun on content, never on file dates.
define stamp
	@mkdir -p $(BUILD_DIR)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Clock slew at TT and the insertion of both trees after a stage, in a session of its own
define clock_report
	REPORT_DB=$(BUILD_DIR)/$(1).odb MODE=func CORNER=TT REPORT_OUT=$(BUILD_DIR)/$(1)_func_tt.txt \
	  $(OPENROAD) -exit -no_init flow/scripts/timing_report.tcl > $(BUILD_DIR)/$(1)_func_tt.log 2>&1
	@grep '^summary' $(BUILD_DIR)/$(1)_func_tt.txt
endef

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(YOSYS) -c flow/scripts/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@cat $(BUILD_DIR)/synth_report.txt

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) -exit -no_init flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log | sed "/^\[INFO/d"

$(BUILD_DIR)/global_place.stamp: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.stamp
	$(OPENROAD) -exit -no_init flow/scripts/global_place.tcl 2>&1 | tee $(BUILD_DIR)/global_place.log | sed "/^\[INFO/d"

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/global_place.odb FORCE
	$(call stamp,$(PLACE_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(OPENROAD) -exit -no_init flow/scripts/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log | sed "/^\[INFO/d"

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$(CTS_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(OPENROAD) -exit -no_init flow/scripts/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log | sed "/^\[INFO/d"
	$(call clock_report,cts)

$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$(GRT_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.stamp
	$(OPENROAD) -exit -no_init flow/scripts/grt.tcl 2>&1 | tee $(BUILD_DIR)/grt.log | sed "/^\[INFO/d"
	$(call clock_report,grt)

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef &: $(BUILD_DIR)/route.stamp
	NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init flow/scripts/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log | sed "/^\[INFO/d"

# The ECO may route the die again, so it runs on the routing threads.
$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$(ECO_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init flow/scripts/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log | sed "/^\[INFO/d"

# Through global placement, then the checks: constraints that match nothing, unconstrained
# endpoints, illegal macros, open supplies, and the floorplan and scan targets.
ci-flow: $(BUILD_DIR)/global_place.odb
	$(OPENROAD) -exit -no_init flow/scripts/ci_checks.tcl 2>&1 | tee $(BUILD_DIR)/ci_checks.log | sed "/^\[INFO/d"
	CHECK_DB=$(BUILD_DIR)/global_place.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD_DIR)/check_floorplan.log | sed "/^\[INFO/d"

FORCE:

# reference model and generated cases
.PHONY: model test-model test ci signoff-function signoff-early

model:
	python3 model/generate.py --out tests/cases

test-model:
	python3 model/test_model.py

# sign-off of the sources: bench, coverage and mutants
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) \
	  --out build/signoff/function

# constraints and taps on the placed database
signoff-early: $(BUILD_DIR)/global_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/global_place.odb -j $(NUM_THREADS)

# the test command: model, sign-off of the sources, flow through global placement with its checks
test: test-model signoff-function random-start bench-two-lanes bench-queue-error bench-cap-write-bad \
  bench-bclose-reset-bad bench-mach-read-bad pin-table-bad ir-map-bad slack-residual-bad ci-flow signoff-early

ci: test

# final stage, GDS, hand-off views, and the project's own checks and simulations
include flow/finish.mk
include flow/checks.mk
include flow/sims.mk
include flow/revision.mk

# Power sources for the IR analysis, at the bump sites over the final layout
.PHONY: bumps bumps-check signoff
bumps:
	BUMP_DB=$(BUILD_DIR)/final.odb $(OPENROAD) -exit -no_init scripts/bump_sources.tcl 2>&1 | sed "/^\[INFO/d"

bumps-check:
	BUMP_DB=$(BUILD_DIR)/final.odb BUMP_TOML=$(BUILD_DIR)/bumps.toml $(OPENROAD) -exit -no_init scripts/bump_sources.tcl 2>&1 \
	  | sed "/^\[INFO/d"
	diff signoff/$(DESIGN).bumps.toml $(BUILD_DIR)/bumps.toml

# The base outline's sign-off: every stage from this checkout to GDS and the views, the sign-off
# command, the project's own checks on the base's database, and the release bars. It takes hours
# and runs outside CI. Every part runs even after a failure, and the target fails if any part
# did. The sign-off command writes the run's figures to runs/signoff.csv (SIGNOFF_FLAGS), which
# the release run then compares with.
SIGNOFF_FLAGS ?= --record
.PHONY: signoff-all
signoff: final views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k timing-reports ir-maps bumps-check check-layout four-state scan-shift || status=1; \
	signoff run signoff/$(DESIGN).toml --release -j $(NUM_THREADS) --out build/signoff/$(DESIGN)_release || status=1; \
	exit $$status

# Both outlines: the base's sign-off, then the revision's (signoff-b), which starts from the
# base's final database. About seven hours on this machine.
signoff-all:
	@status=0; \
	$(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	exit $$status
