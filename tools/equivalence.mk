# Equivalence of the synthesized and final netlists with the RTL, by eqcheck

EQCHECK_DIR = build/eqcheck
EQCHECK_BUDGET ?= 1800
EQCHECK = $(PYTHON) tools/eqcheck.py --threads $(NUM_CORES) --budget $(EQCHECK_BUDGET)
EQCHECK_SYNTH = $(FLOW_BUILD)/synth/k$(DESIGN_K)
EQCHECK_REFERENCE = $(EQCHECK_DIR)/reference/reference.v

.PHONY: equivalence equivalence-synth equivalence-final equivalence-bad

equivalence: equivalence-synth equivalence-final

# The synthesized netlist against synthesis's own reference
equivalence-synth:
	@$(MAKE) --no-print-directory synth K=$(DESIGN_K)
	$(EQCHECK) --name synth --reference $(EQCHECK_SYNTH)/reference.v --netlist $(EQCHECK_SYNTH)/tallapoosa_sd.v \
	  --stages $(EQCHECK_SYNTH)/stages --work $(EQCHECK_DIR)/synth

# The final netlist in functional mode: scan_en held low, scan_out left out of both designs
# Without the reset the prover found no relation between the registers that timing repair copied, and gave
# no answer after 876 s; from eight cycles of rst_n low (twice the minimum pulse) it proves the netlist in 42 s.
equivalence-final:
	@test -f $(FINAL_DEF) || { echo "equivalence-final: FAIL, no $(FINAL_DEF); run make final"; exit 1; }
	@mkdir -p $(EQCHECK_DIR)/reference
	TSD_DEF=$(FINAL_DEF) TSD_NETLIST=$(EQCHECK_DIR)/final.v openroad -no_init -exit scripts/write_netlist.tcl > $(EQCHECK_DIR)/final_netlist.log 2>&1 \
	  || { tail -5 $(EQCHECK_DIR)/final_netlist.log; exit 1; }
	gatesyn tools/eqcheck_reference.tcl $(DESIGN_K) $(EQCHECK_REFERENCE) $(RTL_FILES) > $(EQCHECK_DIR)/reference/reference.log 2>&1 \
	  || { tail -5 $(EQCHECK_DIR)/reference/reference.log; exit 1; }
	$(EQCHECK) --name final --reference $(EQCHECK_REFERENCE) --netlist $(EQCHECK_DIR)/final.v \
	  --stages $(EQCHECK_SYNTH)/stages --work $(EQCHECK_DIR)/final --constant scan_en=0 --drop-output scan_out \
	  --reset rst_n=0 --reset-cycles 8

# The synthesized netlist with one XOR gate made an XNOR, which must be found unequal (exit 1)
equivalence-bad:
	@test -f $(EQCHECK_SYNTH)/tallapoosa_sd.v || { echo "equivalence-bad: FAIL, no synthesized netlist; run make synth"; exit 1; }
	@mkdir -p $(EQCHECK_DIR)
	$(PYTHON) scripts/swap_gate.py $(EQCHECK_SYNTH)/tallapoosa_sd.v $(EQCHECK_DIR)/swapped.v
	@$(EQCHECK) --name swapped --reference $(EQCHECK_SYNTH)/reference.v --netlist $(EQCHECK_DIR)/swapped.v \
	  --stages $(EQCHECK_SYNTH)/stages --work $(EQCHECK_DIR)/swapped; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "equivalence-bad: PASS, eqcheck found the swapped gate (exit 1, not equivalent)"; \
	else \
	  echo "equivalence-bad: FAIL, eqcheck gave exit $$status on the swapped gate, not 1"; exit 1; \
	fi
