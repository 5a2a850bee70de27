# Four-state simulation of the bench

# Every run of the bench, with the checks bound into the RTL attached
POPPY_RUNS ?= $(BENCH_RUNS)
XCHECK_DIR = build/xcheck

.PHONY: xcheck xcheck-bad xcheck-reset-gate-bad

# Run the bench in four states: every control output must be known after reset
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@for run in $(POPPY_RUNS); do \
	  echo "xcheck: four-state run $$run"; \
	  poppy sim -f tb/tallapoosa_sd_tb.f tb/models/ICGx1_ASAP7_75t_R.sv --top tallapoosa_sd_tb +test=$$run \
	    > $(XCHECK_DIR)/$$run.log 2>&1; \
	  status=$$?; \
	  tail -1 $(XCHECK_DIR)/$$run.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 $(XCHECK_DIR)/$$run.log)" != "BENCH PASS" ]; then \
	    echo "xcheck: FAIL in $$run (exit $$status), see $(XCHECK_DIR)/$$run.log"; exit 1; \
	  fi; \
	  grep -q "checks attached: $(BENCH_CHECKS) (" $(XCHECK_DIR)/$$run.log \
	    || { echo "xcheck: FAIL, $$run did not attach the $(BENCH_CHECKS) checks"; exit 1; }; \
	done
	@echo "xcheck: PASS, $(words $(POPPY_RUNS)) runs"

# The same run on a copy whose LLR valid flop has lost its reset, which must fail
xcheck-bad:
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad
	@cp -r rtl tb tests $(XCHECK_DIR)/bad/
	@cd $(XCHECK_DIR)/bad && patch -s -p1 < $(CURDIR)/tests/faults/llr_valid_no_reset.patch
	@cd $(XCHECK_DIR)/bad && poppy sim -f tb/tallapoosa_sd_tb.f tb/models/ICGx1_ASAP7_75t_R.sv --top tallapoosa_sd_tb +test=windows \
	  > ../bad.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "unknown" ../bad.log; then \
	    echo "xcheck-bad: PASS, the four-state run failed on the unknown llr_valid"; \
	  else \
	    echo "xcheck-bad: FAIL, the four-state run did not catch it (exit $$status)"; exit 1; \
	  fi

# reset_traffic in four states on a copy whose write pointer gate has lost its reset term, which must fail
# The beats before the block's reset must match and those after it must not.
xcheck-reset-gate-bad:
	@rm -rf $(XCHECK_DIR)/reset_gate_bad && mkdir -p $(XCHECK_DIR)/reset_gate_bad
	@cp -r rtl tb tests $(XCHECK_DIR)/reset_gate_bad/
	@cd $(XCHECK_DIR)/reset_gate_bad && patch -s -p1 < $(CURDIR)/tests/faults/write_pointer_reset_gate.patch
	@echo "xcheck-reset-gate-bad: four-state run reset_traffic on the patched copy"
	@cd $(XCHECK_DIR)/reset_gate_bad && poppy sim -f tb/tallapoosa_sd_tb.f tb/models/ICGx1_ASAP7_75t_R.sv --top tallapoosa_sd_tb \
	  +test=reset_traffic > ../reset_gate_bad.log 2>&1; status=$$?; \
	  grep -m 1 "checked before the reset" ../reset_gate_bad.log; grep -m 2 "FAIL" ../reset_gate_bad.log; tail -1 ../reset_gate_bad.log; \
	  before=$$(sed -n 's/.* FAIL reset_pre beat.*/x/p' ../reset_gate_bad.log | wc -l); \
	  if [ $$status -ne 0 ] && [ $$before -eq 0 ] && grep -q "FAIL reset_post beat" ../reset_gate_bad.log; then \
	    echo "xcheck-reset-gate-bad: PASS, every beat before the reset matched and reset_post failed after it"; \
	  else \
	    echo "xcheck-reset-gate-bad: FAIL, the four-state run did not catch the pointer that the reset missed (exit $$status)"; exit 1; \
	  fi

# Four-state runs moved off the bench's stated drive or prior traffic, each of which must fail
# Given as name, plusargs and the failure line that must appear.
define poppy_bench_bad
@mkdir -p $(XCHECK_DIR)/bad_runs
@echo "$(1): four-state run $(2)"
@poppy sim -f tb/tallapoosa_sd_tb.f tb/models/ICGx1_ASAP7_75t_R.sv --top tallapoosa_sd_tb $(2) \
  > $(XCHECK_DIR)/bad_runs/$(1).log 2>&1; \
  grep -m 3 "FAIL" $(XCHECK_DIR)/bad_runs/$(1).log; \
  if [ "$$(tail -1 $(XCHECK_DIR)/bad_runs/$(1).log)" = "BENCH FAIL" ] && grep -q "$(3)" $(XCHECK_DIR)/bad_runs/$(1).log; then \
    echo "$(1): PASS, the run failed as it must"; \
  else \
    echo "$(1): FAIL, the run did not end in BENCH FAIL with the line '$(3)'"; exit 1; \
  fi
endef

.PHONY: drive-bad skid-fill-bad prior-ahead-bad prior-order-bad prior-ready-bad bist-start-held-bad shift-entry-bad \
  shift-exit-bad
drive-bad:
	$(call poppy_bench_bad,drive-bad,+test=windows +drive_ns=0.1785,FAIL drive: a stream input changed 0.179 ns after the rising edge)

skid-fill-bad:
	$(call poppy_bench_bad,skid-fill-bad,+test=backpressure +prior_spacing=8,FAIL prior port: this run must fill the skid entry)

prior-ahead-bad:
	$(call poppy_bench_bad,prior-ahead-bad,+test=prior_ahead +prior_return=after,prior port check: FAIL$(COMMA) this run must hold a beat for the producing pass's read)

# A run in four states on a patched copy, which must fail on the named check
# Given as name, patch, run and the failure line that must appear. The run fails when it ends in BENCH FAIL or
# poppy exits with an error, as it does on a failed assertion.
define poppy_patch_bad
@rm -rf $(XCHECK_DIR)/$(1) && mkdir -p $(XCHECK_DIR)/$(1)
@cp -r rtl tb tests $(XCHECK_DIR)/$(1)/
@cd $(XCHECK_DIR)/$(1) && patch -s -p1 < $(CURDIR)/tests/faults/$(2)
@echo "$(1): four-state run $(3) on the copy patched with $(2)"
@cd $(XCHECK_DIR)/$(1) && poppy sim -f tb/tallapoosa_sd_tb.f tb/models/ICGx1_ASAP7_75t_R.sv --top tallapoosa_sd_tb \
  +test=$(3) > $(3).log 2>&1; status=$$?; \
  grep -m 3 -E "FAIL|ERROR" $(3).log; \
  echo "$(1): exit $$status, last line: $$(tail -1 $(3).log)"; \
  if { [ $$status -ne 0 ] || [ "$$(tail -1 $(3).log)" = "BENCH FAIL" ]; } && grep -q "$(4)" $(3).log; then \
    echo "$(1): PASS, $(3) failed on the check"; \
  else \
    echo "$(1): FAIL, $(3) did not fail with the line '$(4)'"; exit 1; \
  fi
endef

prior-order-bad:
	$(call poppy_patch_bad,prior_order_bad,prior_write_first.patch,prior_ahead,FAIL prior read: the write of vector)

prior-ready-bad:
	$(call poppy_patch_bad,prior_ready_bad,prior_ready_two_held.patch,prior_ahead,FAIL prior port: pri_ready is 1 while the skid buffer holds two beats)

# bist_start_held on a controller that clears start_seen in reset, so a start held across the reset starts a run
bist-start-held-bad:
	$(call poppy_patch_bad,bist_start_held_bad,start_seen_reset.patch,bist_start_held,FAIL bist_start_held: bist_done 1)

# shift_entry on an output queue whose assertions only a reset turns off, so that one fires in shift
shift-entry-bad:
	$(call poppy_patch_bad,shift_entry_bad,queue_checks_in_shift.patch,shift_entry,ERROR: rtl/tsd_output_queue.sv:[0-9]*: \[ProcAssertFail\])

# shift_exit on an output queue whose assertions wake when shift ends, before the reset has reached the queue
shift-exit-bad:
	$(call poppy_patch_bad,shift_exit_bad,queue_checks_after_shift.patch,shift_exit,ERROR: rtl/tsd_output_queue.sv:[0-9]*: \[ProcAssertFail\])
