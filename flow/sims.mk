# Four-state simulation of the RTL and scan shift simulation of the stitched layout

SIMS_DIR ?= build/sims
SCAN_DB ?= $(BUILD_DIR)/final.odb
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.tsv

.PHONY: four-state four-state-bad scan-shift scan-shift-bad random-start random-start-bad bench-two-lanes \
  bench-queue-error bench-queue-error-bad bench-cap-write-bad bench-bclose-reset-bad bench-mach-read-bad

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

# Testbench in Verilator from random and all-ones register and memory values
RANDOM_START_TESTS ?= workload reset_min
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_START_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RANDOM_START_BENCH = $(wildcard tb/models/*.v) tb/cells/ICGx1_ASAP7_75t_R.v tb/nsol_tile_tb.sv

# A run passes on BENCH PASS with no failed assertion, no error line and a clean exit.
define random_start
	verilator --binary --timing --assert -Wno-fatal --x-assign unique --x-initial unique -j 4 \
	  -Mdir $(1)/obj --top-module nsol_tile_tb -o nsol_tile_tb $(2) $(RANDOM_START_BENCH) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	@passed=0; failed=0; \
	for test in $(RANDOM_START_TESTS); do \
	  for start in $(RANDOM_START_SEEDS) ones; do \
	    if [ $$start = ones ]; then init="+verilator+rand+reset+1"; else init="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	    log=$(1)/$${test}_$$start.log; \
	    status=0; \
	    timeout 120 $(1)/obj/nsol_tile_tb $$init +test=$$test +period_ns=1.176 > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && \
	       ! grep -q -E 'Assertion failed|BENCH FAIL|^ERROR|%Error' $$log; then \
	      passed=$$((passed + 1)); echo "random-start: $$test from $$start: pass"; \
	    else \
	      failed=$$((failed + 1)); echo "random-start: $$test from $$start: FAIL (exit $$status), log in $$log"; \
	      grep -m 3 -E 'Assertion failed|BENCH FAIL|^ERROR|%Error' $$log || true; \
	    fi; \
	  done; \
	done; \
	echo "random-start: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

random-start:
	@mkdir -p $(SIMS_DIR)/random_start
	$(call random_start,$(SIMS_DIR)/random_start,$(RANDOM_START_RTL))

# Expected to fail: the lane's twelve-cycle check looks one cycle too early, so it fires at
# the first row close after reset.
random-start-bad: RANDOM_START_SEEDS = 1
random-start-bad:
	@mkdir -p $(SIMS_DIR)/random_start_bad
	sed 's/== last_issue_history\[7\]/== last_issue_history[6]/' rtl/nsol_lane.v > $(SIMS_DIR)/random_start_bad/nsol_lane.v
	grep -q '== last_issue_history\[6\]' $(SIMS_DIR)/random_start_bad/nsol_lane.v
	$(call random_start,$(SIMS_DIR)/random_start_bad,$(subst rtl/nsol_lane.v,$(SIMS_DIR)/random_start_bad/nsol_lane.v,$(RANDOM_START_RTL)))

# Testbench at two lanes, for tests that only a two-lane build can run. Verilator sets the
# parameters of the top module alone, which is the testbench, so the build takes a copy of
# nsol_tile.v with LANES at 2. A test passes on BENCH PASS with no failed assertion, no error
# line and a clean exit.
TWO_LANES_DIR = $(SIMS_DIR)/two_lanes
TWO_LANES_TESTS ?= pass_turn

bench-two-lanes:
	@mkdir -p $(TWO_LANES_DIR)
	sed 's/^  parameter LANES = 1$$/  parameter LANES = 2/' rtl/nsol_tile.v > $(TWO_LANES_DIR)/nsol_tile.v
	grep -q '^  parameter LANES = 2$$' $(TWO_LANES_DIR)/nsol_tile.v
	verilator --binary --timing --assert -Wno-fatal -j 4 -Mdir $(TWO_LANES_DIR)/obj --top-module nsol_tile_tb \
	  -o nsol_tile_tb $(subst rtl/nsol_tile.v,$(TWO_LANES_DIR)/nsol_tile.v,$(RANDOM_START_RTL)) $(RANDOM_START_BENCH) \
	  > $(TWO_LANES_DIR)/build.log 2>&1 \
	  || { grep -m 10 '^%Error' $(TWO_LANES_DIR)/build.log || tail -20 $(TWO_LANES_DIR)/build.log; exit 1; }
	@failed=0; \
	for test in $(TWO_LANES_TESTS); do \
	  log=$(TWO_LANES_DIR)/$$test.log; \
	  status=0; \
	  timeout 120 $(TWO_LANES_DIR)/obj/nsol_tile_tb +test=$$test +period_ns=1.176 > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && \
	     ! grep -q -E 'Assertion failed|BENCH FAIL|^ERROR|%Error' $$log; then \
	    echo "bench-two-lanes: $$test: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "bench-two-lanes: $$test: FAIL (exit $$status), log in $$log"; \
	    grep -m 12 -E 'Assertion failed|BENCH FAIL|^ERROR|%Error' $$log || true; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# Testbench run irq_mask with QUEUE_ERROR forced inside the injection unit. The bench names an
# RTL net for it, which no netlist has, so only this build defines TB_FORCE_QUEUE_ERROR, and
# sign-off's bench, gate-level and mutant runs leave the force out. The run must also report
# both forces, so that a build without the define fails.
QUEUE_ERROR_DIR = $(SIMS_DIR)/queue_error

define queue_error_run
	verilator --binary --timing --assert -Wno-fatal -j 4 -DTB_FORCE_QUEUE_ERROR -Mdir $(1)/obj \
	  --top-module nsol_tile_tb -o nsol_tile_tb $(2) $(RANDOM_START_BENCH) > $(1)/build.log 2>&1 \
	  || { grep -m 10 '^%Error' $(1)/build.log || tail -20 $(1)/build.log; exit 1; }
	@log=$(1)/irq_mask.log; \
	status=0; \
	timeout 120 $(1)/obj/nsol_tile_tb +test=irq_mask +period_ns=1.176 > $$log 2>&1 || status=$$?; \
	forces=$$(grep -c '^INFO QUEUE_ERROR forced' $$log || true); \
	if [ $$status -eq 0 ] && [ $$forces -eq 2 ] && grep -q '^BENCH PASS' $$log && \
	   ! grep -q -E 'Assertion failed|BENCH FAIL|^ERROR|%Error' $$log; then \
	  echo "bench-queue-error: irq_mask with $$forces forces: pass"; \
	else \
	  echo "bench-queue-error: irq_mask with $$forces forces: FAIL (exit $$status), log in $$log"; \
	  grep -m 12 -E 'Assertion failed|BENCH FAIL|^ERROR|%Error' $$log || true; \
	  exit 1; \
	fi
endef

bench-queue-error:
	@mkdir -p $(QUEUE_ERROR_DIR)
	$(call queue_error_run,$(QUEUE_ERROR_DIR),$(RANDOM_START_RTL))

# Expected to fail: the sequencer's copy leaves IRQ_MASK[4] out of the interrupt request.
bench-queue-error-bad:
	@mkdir -p $(QUEUE_ERROR_DIR)_bad
	sed 's/{irq_mask\[7:2\], irq_mask\[1\] || irq_enable}/{irq_mask[7:5], 1'"'"'b0, irq_mask[3:2], irq_mask[1] || irq_enable}/' \
	  rtl/nsol_sequencer.v > $(QUEUE_ERROR_DIR)_bad/nsol_sequencer.v
	grep -q "{irq_mask\[7:5\], 1'b0, irq_mask\[3:2\]" $(QUEUE_ERROR_DIR)_bad/nsol_sequencer.v
	$(call queue_error_run,$(QUEUE_ERROR_DIR)_bad,$(subst rtl/nsol_sequencer.v,$(QUEUE_ERROR_DIR)_bad/nsol_sequencer.v,$(RANDOM_START_RTL)))

# The testbench run limits must fail on a sequencer that compares the cap and takes the inbound
# count in every cycle instead of at the snapshot: the cap flag of the held end word and the
# stop disagree, CAP_END disagrees with the last end word, and EXCHANGE_ERROR is set although
# the partner sent the count that the iteration took. The target passes only on those failures.
CAP_WRITE_DIR = $(SIMS_DIR)/cap_write_bad

bench-cap-write-bad:
	@mkdir -p $(CAP_WRITE_DIR)
	sed 's/^      if (snapshot) begin$$/      if (1'"'"'b1) begin/' rtl/nsol_sequencer.v > $(CAP_WRITE_DIR)/nsol_sequencer.v
	grep -q "^      if (1'b1) begin$$" $(CAP_WRITE_DIR)/nsol_sequencer.v
	! grep -q '^      if (snapshot) begin$$' $(CAP_WRITE_DIR)/nsol_sequencer.v
	verilator --binary --timing --assert -Wno-fatal -j 4 -Mdir $(CAP_WRITE_DIR)/obj --top-module nsol_tile_tb \
	  -o nsol_tile_tb $(subst rtl/nsol_sequencer.v,$(CAP_WRITE_DIR)/nsol_sequencer.v,$(RANDOM_START_RTL)) \
	  $(RANDOM_START_BENCH) > $(CAP_WRITE_DIR)/build.log 2>&1 \
	  || { grep -m 10 '^%Error' $(CAP_WRITE_DIR)/build.log || tail -20 $(CAP_WRITE_DIR)/build.log; exit 1; }
	@log=$(CAP_WRITE_DIR)/limits.log; \
	status=0; \
	timeout 120 $(CAP_WRITE_DIR)/obj/nsol_tile_tb +test=limits +period_ns=1.176 > $$log 2>&1 || status=$$?; \
	grep -E '^ERROR|^BENCH' $$log | head -12; \
	missing=0; \
	for message in 'with INBOUND_COUNT 0: the tile did not stop' 'with INBOUND_COUNT 0: the tile stopped' \
	  'CAP_END is 1, expected 0' 'CAP_END is 0, expected 1' 'EXCHANGE_ERROR set although'; do \
	  grep -q -F "$$message" $$log || { echo "bench-cap-write-bad: no error line with '$$message'"; missing=1; }; \
	done; \
	if [ $$status -eq 0 ] && [ $$missing -eq 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "bench-cap-write-bad: limits fails on the sequencer without the snapshot gate, as it must"; \
	else \
	  echo "bench-cap-write-bad: FAIL (exit $$status), log in $$log"; \
	  exit 1; \
	fi

# The testbench run core_reset must fail on a lane whose reset leaves bclose_we as it was. A
# backward close held over the reset then reaches the injection unit when the reset ends, and a
# boundary word leaves before the next START. The target passes only on that failure.
BCLOSE_RESET_DIR = $(SIMS_DIR)/bclose_reset_bad

bench-bclose-reset-bad:
	@mkdir -p $(BCLOSE_RESET_DIR)
	sed 's/^      bclose_we        <= 1'"'"'b0;$$/      ;/' rtl/nsol_lane.v > $(BCLOSE_RESET_DIR)/nsol_lane.v
	! grep -q "^      bclose_we        <= 1'b0;$$" $(BCLOSE_RESET_DIR)/nsol_lane.v
	[ $$(diff rtl/nsol_lane.v $(BCLOSE_RESET_DIR)/nsol_lane.v | grep -c '^[<>]') -eq 2 ]
	[ $$(grep -c '^      ;$$' $(BCLOSE_RESET_DIR)/nsol_lane.v) -eq 1 ]
	verilator --binary --timing --assert -Wno-fatal -j 4 -Mdir $(BCLOSE_RESET_DIR)/obj --top-module nsol_tile_tb \
	  -o nsol_tile_tb $(subst rtl/nsol_lane.v,$(BCLOSE_RESET_DIR)/nsol_lane.v,$(RANDOM_START_RTL)) \
	  $(RANDOM_START_BENCH) > $(BCLOSE_RESET_DIR)/build.log 2>&1 \
	  || { grep -m 10 '^%Error' $(BCLOSE_RESET_DIR)/build.log || tail -20 $(BCLOSE_RESET_DIR)/build.log; exit 1; }
	@log=$(BCLOSE_RESET_DIR)/core_reset.log; \
	status=0; \
	timeout 120 $(BCLOSE_RESET_DIR)/obj/nsol_tile_tb +test=core_reset +period_ns=1.176 > $$log 2>&1 || status=$$?; \
	grep -E '^ERROR|^BENCH' $$log | head -12; \
	message='reset trial [0-9]+ of [0-9]+ \(rst_n fell at START \+ [0-9]+\): bnd_out_valid is high after the core reset and before the next START'; \
	missing=0; \
	grep -q -E "^ERROR cycle [0-9]+: $$message" $$log || { echo "bench-bclose-reset-bad: no error line matching '$$message'"; missing=1; }; \
	if [ $$status -eq 0 ] && [ $$missing -eq 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "bench-bclose-reset-bad: core_reset fails on the lane without the bclose_we reset, as it must"; \
	else \
	  echo "bench-bclose-reset-bad: FAIL (exit $$status), log in $$log"; \
	  exit 1; \
	fi

# The testbench run directed must fail on a next-injection copy that reads the machine memory
# every other cycle while the pipeline is idle, once the coefficient word of the last close
# marks a generator. The drained report waits for an idle machine memory port, so in case
# root_generator the decision, and with it the first result word, comes one cycle late. The
# target passes only on that failure.
MACH_READ_DIR = $(SIMS_DIR)/mach_read_bad

bench-mach-read-bad:
	@mkdir -p $(MACH_READ_DIR)
	sed 's/^  assign mach_read = valid2 && !second && coefficients\[62\];$$/  assign mach_read = valid2 || !second \&\& coefficients[62];/' \
	  rtl/nsol_next_injection.v > $(MACH_READ_DIR)/nsol_next_injection.v
	grep -q '^  assign mach_read = valid2 || !second && coefficients\[62\];$$' $(MACH_READ_DIR)/nsol_next_injection.v
	test $$(diff rtl/nsol_next_injection.v $(MACH_READ_DIR)/nsol_next_injection.v | grep -c '^[<>]') -eq 2
	verilator --binary --timing --assert -Wno-fatal -j 4 -Mdir $(MACH_READ_DIR)/obj --top-module nsol_tile_tb \
	  -o nsol_tile_tb $(subst rtl/nsol_next_injection.v,$(MACH_READ_DIR)/nsol_next_injection.v,$(RANDOM_START_RTL)) \
	  $(RANDOM_START_BENCH) > $(MACH_READ_DIR)/build.log 2>&1 \
	  || { grep -m 10 '^%Error' $(MACH_READ_DIR)/build.log || tail -20 $(MACH_READ_DIR)/build.log; exit 1; }
	@log=$(MACH_READ_DIR)/directed.log; \
	status=0; \
	timeout 120 $(MACH_READ_DIR)/obj/nsol_tile_tb +test=directed +period_ns=1.176 > $$log 2>&1 || status=$$?; \
	grep -E '^ERROR|^BENCH' $$log | head -12; \
	message='taken 3478 cycles after the handshake of the inbound end word, expected 3477'; \
	missing=0; \
	grep -q -F "$$message" $$log || { echo "bench-mach-read-bad: no error line with '$$message'"; missing=1; }; \
	if [ $$status -eq 0 ] && [ $$missing -eq 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^BENCH PASS' $$log; then \
	  echo "bench-mach-read-bad: directed fails on the next-injection copy with the idle machine memory reads, as it must"; \
	else \
	  echo "bench-mach-read-bad: FAIL (exit $$status), log in $$log"; \
	  exit 1; \
	fi
