# Release 1.1: the IRQ_MASK register, added by a functional ECO on each outline's final database

ECO1_PATCHES ?= eco/irq_mask_rtl.patch eco/irq_mask_tb.patch
ECO1_SCRIPT := eco/irq_mask.tcl
ECO1_COPY_DIR ?= build/eco1
ECO1_SRC = $(ECO1_COPY_DIR)/src
ECO1_NETLIST = $(ECO1_COPY_DIR)/synth.v
ECO1_BASE_DIR := build/$(DESIGN)_eco1
ECO1_REVISION_DIR := build/$(REVISION)_eco1

# The base's rules for the final stage, views and checks run again in the ECO folders below,
# and there these rules must not stand beside theirs.
ifeq ($(filter $(abspath $(BUILD_DIR)),$(abspath $(ECO1_BASE_DIR) $(ECO1_REVISION_DIR))),)

.PHONY: eco1-copy eco1-copy-bad eco1-synth eco-bench four-state-eco1 eco-faults eco-faults-bad eco1 final_eco1 views_eco1 signoff-eco1 \
  eco1_b final_eco1_b views_eco1_b signoff-eco1-b

# patched copy of the sources
# The copy's design.json names the copy's RTL and bench files. Bench data stays in tests/cases,
# because the bench reads it from the project's root.
ECO1_SOURCES := $(sort $(wildcard rtl/*.v)) $(sort $(shell find tb -type f)) design.json

define ECO1_DESIGN_JSON
import json, os, sys

staging, copy = sys.argv[1:]
path = os.path.join(staging, "design.json")
with open(path) as file:
    design = json.load(file)

for part in (design, design["bench"]):
    for key in ("files", "inc"):
        missing = [name for name in part[key] if not os.path.exists(os.path.join(staging, name))]
        if missing:
            sys.exit(f"eco1-copy: design.json names {missing[0]}, which is not in the copy")
        part[key] = [f"{copy}/{name}" for name in part[key]]

with open(path, "w") as file:
    json.dump(design, file, indent=1)
endef
export ECO1_DESIGN_JSON

eco1-copy: $(ECO1_SRC)/design.json

$(ECO1_COPY_DIR)/src.stamp: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO1_SOURCES) $(sort $(wildcard eco/*.patch $(ECO1_PATCHES))),ECO1_PATCHES=$(ECO1_PATCHES))

# Patches apply in order and without fuzz. One that does not apply stops the copy, and the old
# copy is gone by then, so nothing stale is left to synthesize or simulate.
$(ECO1_SRC)/design.json: $(ECO1_COPY_DIR)/src.stamp
	rm -rf $(ECO1_SRC) $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cp -r rtl tb design.json $(ECO1_SRC).new
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC).new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch || { echo "eco1-copy: $$patch does not apply"; exit 1; }; \
	done
	$(PYTHON_EXE) -c "$$ECO1_DESIGN_JSON" $(ECO1_SRC).new $(ECO1_SRC)
	ln -s $(abspath flow) $(ECO1_SRC).new/flow
	mv $(ECO1_SRC).new $(ECO1_SRC)

# Expected to fail: a patch written against a sequencer whose register map ends at word 9
ECO1_BAD_DIR = $(ECO1_COPY_DIR)/copy_bad
eco1-copy-bad:
	rm -rf $(ECO1_BAD_DIR)
	mkdir -p $(ECO1_BAD_DIR)
	! $(MAKE) --no-print-directory $(ECO1_BAD_DIR)/src/design.json ECO1_COPY_DIR=$(ECO1_BAD_DIR) \
	  ECO1_PATCHES=tests/cases/eco_copy/stale.patch > $(ECO1_BAD_DIR)/copy.log 2>&1
	grep -q 'eco1-copy: tests/cases/eco_copy/stale.patch does not apply' $(ECO1_BAD_DIR)/copy.log
	test ! -e $(ECO1_BAD_DIR)/src
	@echo "eco1-copy-bad: the copy stopped on a patch that does not apply and left no sources"

# synthesis of the copy
# The frozen script globs rtl/*.v and sources the flow's settings from its working folder, so
# it runs in the copy, whose flow link reaches the project's. The netlist is the reference of
# both ECOs.
ECO1_COPY_PATH = $(abspath $(ECO1_COPY_DIR))

eco1-synth: $(ECO1_NETLIST)

$(ECO1_COPY_DIR)/synth.stamp: $(ECO1_SRC)/design.json FORCE
	$(call stamp,$(ECO1_SRC)/rtl/*.v $(SETUP) flow/scripts/synth.tcl,LANES=$(LANES))

$(ECO1_NETLIST): $(ECO1_COPY_DIR)/synth.stamp
	cd $(ECO1_SRC) && BUILD_DIR=$(ECO1_COPY_PATH) $(YOSYS) -c flow/scripts/synth.tcl > $(ECO1_COPY_PATH)/synth.log 2>&1 \
	  || { tail -20 $(ECO1_COPY_PATH)/synth.log; exit 1; }
	@cat $(ECO1_COPY_DIR)/synth_report.txt

# bench and four-state simulation of the patched RTL
eco-bench: $(ECO1_SRC)/design.json
	signoff run signoff/$(DESIGN)_eco1.toml --only design,bench -j $(NUM_THREADS) --out build/signoff/eco1_bench

four-state-eco1: $(ECO1_SRC)/design.json
	DESIGN_JSON=$(ECO1_SRC)/design.json scripts/four_state.sh $(ECO1_COPY_DIR)/four_state

# Faults in the new logic (eco/faults/), each of which must fail a bench run of the patched
# copy. It builds the bench 21 times and takes about 20 minutes, so it runs outside CI.
eco-faults:
	eco/faults.sh $(ECO1_COPY_DIR)/faults

# Expected to fail: a fault patch that lacks its first line and does not apply is not judged.
eco-faults-bad:
	@mkdir -p $(ECO1_COPY_DIR)/faults_bad
	! eco/faults.sh $(ECO1_COPY_DIR)/faults_bad tests/cases/eco_copy/stale.patch > $(ECO1_COPY_DIR)/faults_bad.log 2>&1
	grep -q 'faults: 1 faults, 0 caught, 0 survived, 1 not judged' $(ECO1_COPY_DIR)/faults_bad.log
	@echo "eco-faults-bad: the fault runs refused a patch that cannot be judged"

# ECO stage on an outline's final database, $(1) the ECO's folder and $(2) the outline's. It
# may route again, so it runs on the routing threads.
ECO1_INPUTS = $(ECO1_NETLIST) $(ECO1_SCRIPT) $(SETUP) flow/$(DESIGN)/clock.tcl $(SDC)

define eco1_run
	BUILD_DIR=$(1) START_DB=$(2)/final.odb START_CHAINS=$(2)/scan_chains.tsv REFERENCE_NETLIST=$(ECO1_NETLIST) \
	  NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init $(ECO1_SCRIPT) 2>&1 | tee $(1)/eco.log | sed "/^\[INFO/d"
endef

# Final stage, GDS and views are the base's rules and scripts in the ECO's folder. The sub-make
# takes the ECO's database as made, so it never looks for earlier stages there.
ECO1_BASE_FLAGS = --no-print-directory BUILD_DIR=$(ECO1_BASE_DIR) -o $(ECO1_BASE_DIR)/eco.odb
ECO1_REVISION_FLAGS = --no-print-directory BUILD_DIR=$(ECO1_REVISION_DIR) -o $(ECO1_REVISION_DIR)/eco.odb

# base outline
eco1: $(ECO1_BASE_DIR)/eco.odb

$(ECO1_BASE_DIR)/eco.stamp: $(BASE_DIR)/final.odb $(ECO1_NETLIST) FORCE
	@mkdir -p $(@D)
	$(call stamp,$(BASE_DIR)/final.odb $(BASE_DIR)/scan_chains.tsv $(ECO1_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(ECO1_BASE_DIR)/eco.odb $(ECO1_BASE_DIR)/eco.spef $(ECO1_BASE_DIR)/scan_chains.tsv &: $(ECO1_BASE_DIR)/eco.stamp
	$(call eco1_run,$(ECO1_BASE_DIR),$(BASE_DIR))

final_eco1: $(ECO1_BASE_DIR)/eco.odb
	$(MAKE) $(ECO1_BASE_FLAGS) final

views_eco1: $(ECO1_BASE_DIR)/eco.odb
	$(MAKE) $(ECO1_BASE_FLAGS) views

# outline revision
eco1_b: $(ECO1_REVISION_DIR)/eco.odb

$(ECO1_REVISION_DIR)/eco.stamp: final_b $(ECO1_NETLIST) FORCE
	@mkdir -p $(@D)
	$(call stamp,$(REVISION_DIR)/final.odb $(REVISION_DIR)/scan_chains.tsv $(ECO1_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(ECO1_REVISION_DIR)/eco.odb $(ECO1_REVISION_DIR)/eco.spef $(ECO1_REVISION_DIR)/scan_chains.tsv &: \
    $(ECO1_REVISION_DIR)/eco.stamp
	$(call eco1_run,$(ECO1_REVISION_DIR),$(REVISION_DIR))

final_eco1_b: $(ECO1_REVISION_DIR)/eco.odb
	$(MAKE) $(ECO1_REVISION_FLAGS) final

views_eco1_b: $(ECO1_REVISION_DIR)/eco.odb
	$(MAKE) $(ECO1_REVISION_FLAGS) views

# Sign-off of each ECO after its outline's: the ECO, final stage and views, the sign-off
# command, the project's own checks on the ECO's database, and then the sign-off command again
# at the release bars, which compare the figures with runs/signoff.csv as the first run wrote
# it (a release run cannot record). Every part runs even after a failure. On the revision,
# check-revision stands in for check-layout, as in signoff-b: it runs the floorplan check with
# the revision's outline and utilization.
signoff-eco1: final_eco1 views_eco1
	@status=0; \
	signoff run signoff/$(DESIGN)_eco1.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(ECO1_BASE_FLAGS) -k timing-reports bumps-check check-layout scan-shift \
	  SCAN_DB=$(ECO1_BASE_DIR)/final.odb SCAN_CHAINS=$(ECO1_BASE_DIR)/scan_chains.tsv \
	  SIMS_DIR=$(ECO1_BASE_DIR)/sims || status=1; \
	$(MAKE) --no-print-directory -k ir-maps four-state-eco1 SIGNOFF_DIR=build/signoff/$(DESIGN)_eco1 \
	  IR_MAP_DIR=$(ECO1_BASE_DIR)/ir || status=1; \
	signoff run signoff/$(DESIGN)_eco1.toml --release -j $(NUM_THREADS) \
	  --out build/signoff/$(DESIGN)_eco1_release || status=1; \
	exit $$status

signoff-eco1-b: final_eco1_b views_eco1_b
	@status=0; \
	signoff run signoff/$(REVISION)_eco1.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(ECO1_REVISION_FLAGS) -k timing-reports || status=1; \
	$(MAKE) --no-print-directory ir-maps SIGNOFF_DIR=build/signoff/$(REVISION)_eco1 \
	  IR_MAP_DIR=$(ECO1_REVISION_DIR)/ir || status=1; \
	$(MAKE) --no-print-directory -k bumps-b-check check-revision scan-shift REVISION_DIR=$(ECO1_REVISION_DIR) \
	  REVISION_DB=$(ECO1_REVISION_DIR)/final.odb SCAN_DB=$(ECO1_REVISION_DIR)/final.odb \
	  SCAN_CHAINS=$(ECO1_REVISION_DIR)/scan_chains.tsv SIMS_DIR=$(ECO1_REVISION_DIR)/sims || status=1; \
	signoff run signoff/$(REVISION)_eco1.toml --release -j $(NUM_THREADS) \
	  --out build/signoff/$(REVISION)_eco1_release || status=1; \
	exit $$status

endif
