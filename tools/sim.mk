# Four-state simulation of the bench

POPPY_RUNS ?= windows bist_pass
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
	done
	@echo "xcheck: PASS"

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
