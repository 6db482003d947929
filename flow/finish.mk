# Final stage, GDS and hand-off views, from the routed database after its ECO

.PHONY: final views timing-reports check-stream-gds

VIEWS_DIR = $(BUILD_DIR)/views
CORNER_NAMES = ss tt ff
MODE_NAMES = func shift
# macros that have no layout and stay black boxes in the GDS
BLACK_BOXES = fake.*

FINAL_INPUTS = $(BUILD_DIR)/eco.odb $(SETUP) flow/scripts/final.tcl flow/scripts/layout_image.py
GDS_INPUTS = $(BUILD_DIR)/final.def flow/scripts/stream_gds.py
LAYOUT_VIEW_INPUTS = $(BUILD_DIR)/final.odb $(SETUP) flow/scripts/views_layout.tcl
TIMING_VIEW_INPUTS = $(BUILD_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(BUILD_DIR)/model.sdc $(SETUP) \
  flow/scripts/views_timing.tcl
SDC_VIEW_INPUTS = $(BUILD_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(SETUP) flow/scripts/views_constraints.tcl

TIMING_STAMPS = $(foreach corner,$(CORNER_NAMES),$(BUILD_DIR)/timing_$(corner).stamp)
SDC_STAMPS = $(foreach mode,$(MODE_NAMES),$(BUILD_DIR)/sdc_$(mode).stamp)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .spef) \
  $(foreach corner,$(CORNER_NAMES),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(MODE_NAMES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
views: $(VIEW_FILES)

# final stage
$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp,$(FINAL_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/final.stamp
	$(OPENROAD) -exit -no_init flow/scripts/final.tcl 2>&1 | tee $(BUILD_DIR)/final.log | sed "/^\[INFO/d"

# GDS
$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.def FORCE
	$(call stamp,$(GDS_INPUTS),BLACK_BOXES=$(BLACK_BOXES))

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	$(PYTHON_EXE) flow/scripts/stream_gds.py $(BUILD_DIR)/final.def $@ --top $(DESIGN) \
	  --black-box '$(BLACK_BOXES)' 2>&1 | tee $(BUILD_DIR)/gds.log

# The stream check must refuse this DEF, which names a via that nothing defines and a macro
# that has no layout, and must report both.
check-stream-gds:
	@mkdir -p $(BUILD_DIR)
	! $(PYTHON_EXE) flow/scripts/stream_gds.py tests/cases/stream_gds/lost_via.def \
	  $(BUILD_DIR)/lost_via.gds --top lost_via > $(BUILD_DIR)/lost_via.log 2>&1
	grep -q 'via VIA12_LOST: 1 in the DEF, 0 in the GDS' $(BUILD_DIR)/lost_via.log
	grep -q 'cell fakeram7_128x64 has no layout' $(BUILD_DIR)/lost_via.log
	! grep -q 'via VIA12:' $(BUILD_DIR)/lost_via.log
	test ! -e $(BUILD_DIR)/lost_via.gds

# hand-off views
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(BUILD_DIR)/layout_views.stamp: $(BUILD_DIR)/final.odb FORCE
	$(call stamp,$(LAYOUT_VIEW_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).spef &: $(BUILD_DIR)/layout_views.stamp
	$(OPENROAD) -exit -no_init flow/scripts/views_layout.tcl 2>&1 | tee $(BUILD_DIR)/layout_views.log \
	  | sed "/^\[INFO/d"

# The timing models are written from a copy of the functional SDC without its driving cell,
# which write_timing_model would add to every arc. The copy must lose exactly one line.
$(BUILD_DIR)/model.sdc: constraints/$(DESIGN)_func.sdc
	@mkdir -p $(BUILD_DIR)
	test "$$(grep -c '^set_driving_cell' $<)" = 1
	sed '/^set_driving_cell/d' $< > $@

$(TIMING_STAMPS): $(BUILD_DIR)/timing_%.stamp: $(VIEWS_DIR)/$(DESIGN).spef $(BUILD_DIR)/model.sdc FORCE
	$(call stamp,$(TIMING_VIEW_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/timing_%.stamp
	CORNER=$* MODEL_SDC=$(BUILD_DIR)/model.sdc $(OPENROAD) -exit -no_init flow/scripts/views_timing.tcl 2>&1 \
	  | tee $(BUILD_DIR)/timing_$*.log | sed "/^\[INFO/d"

$(SDC_STAMPS): $(BUILD_DIR)/sdc_%.stamp: $(VIEWS_DIR)/$(DESIGN).spef FORCE
	$(call stamp,$(SDC_VIEW_INPUTS) constraints/$(DESIGN)_$*.sdc,NUM_THREADS=$(NUM_THREADS))

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(BUILD_DIR)/sdc_%.stamp
	MODE=$* $(OPENROAD) -exit -no_init flow/scripts/views_constraints.tcl 2>&1 \
	  | tee $(BUILD_DIR)/sdc_$*.log | sed "/^\[INFO/d"

# Timing of each mode at each corner on the final layout, one session each as sign-off times
# it, with the worst paths and a summary line apiece. Shift mode goes through
# timing_report_shift.tcl, which leaves the clock gates' test enables free.
TIMING_REPORT_DIR = $(BUILD_DIR)/timing
TIMING_REPORT_INPUTS = $(BUILD_DIR)/final.odb $(VIEWS_DIR)/$(DESIGN).spef $(SETUP) $(SDC) flow/scripts/timing_report.tcl \
  flow/scripts/timing_report_shift.tcl

timing-reports: $(TIMING_REPORT_DIR)/summary.txt

$(BUILD_DIR)/timing_reports.stamp: $(VIEWS_DIR)/$(DESIGN).spef FORCE
	$(call stamp,$(TIMING_REPORT_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(TIMING_REPORT_DIR)/summary.txt: $(BUILD_DIR)/timing_reports.stamp
	@mkdir -p $(TIMING_REPORT_DIR)
	for mode in $(MODE_NAMES); do \
	  for corner in SS TT FF; do \
	    REPORT_DB=$(BUILD_DIR)/final.odb REPORT_SPEF=$(VIEWS_DIR)/$(DESIGN).spef MODE=$$mode CORNER=$$corner \
	      REPORT_OUT=$(TIMING_REPORT_DIR)/$${mode}_$$corner.txt \
	      $(OPENROAD) -exit -no_init flow/scripts/$$(test $$mode = shift && echo timing_report_shift.tcl || echo timing_report.tcl) \
	      > $(TIMING_REPORT_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(TIMING_REPORT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	grep -h '^summary' $(TIMING_REPORT_DIR)/*_*.txt > $@.part
	test "$$(wc -l < $@.part)" = 6
	mv $@.part $@
	@cat $@
