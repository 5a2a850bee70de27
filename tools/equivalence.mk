# Equivalence of the synthesized and final netlists with the RTL, by eqcheck

EQCHECK_DIR = build/eqcheck
EQCHECK_BUDGET ?= 1800
EQCHECK = $(PYTHON) tools/eqcheck.py --threads $(NUM_CORES) --budget $(EQCHECK_BUDGET)
EQCHECK_SYNTH = $(FLOW_BUILD)/synth/k$(DESIGN_K)

.PHONY: equivalence equivalence-synth equivalence-final equivalence-bad equivalence-final-bad

equivalence: equivalence-synth equivalence-final

# The synthesized netlist against synthesis's own reference
equivalence-synth:
	@$(MAKE) --no-print-directory synth K=$(DESIGN_K)
	$(EQCHECK) --name synth --reference $(EQCHECK_SYNTH)/reference.v --netlist $(EQCHECK_SYNTH)/tallapoosa_sd.v \
	  --stages $(EQCHECK_SYNTH)/stages --work $(EQCHECK_DIR)/synth

# The final netlist in functional mode against the synthesized one, register by register: scan_en held low,
# scan_out left out of both designs. With equivalence-synth this proves the final netlist equal to the RTL.
# Against the RTL's reference directly, with free registers from eight cycles of rst_n low, the search proved
# the layout of R10 in 2 minutes but found no relation between the registers of R11 (chains by clock leaf)
# within its 1,800 s; paired against the synthesized netlist, R11 is proved in under a minute.
equivalence-final:
	@test -f $(FINAL_DEF) || { echo "equivalence-final: FAIL, no $(FINAL_DEF); run make final"; exit 1; }
	@mkdir -p $(EQCHECK_DIR)
	@$(MAKE) --no-print-directory synth K=$(DESIGN_K)
	TSD_DEF=$(FINAL_DEF) TSD_NETLIST=$(EQCHECK_DIR)/final.v openroad -no_init -exit scripts/write_netlist.tcl > $(EQCHECK_DIR)/final_netlist.log 2>&1 \
	  || { tail -5 $(EQCHECK_DIR)/final_netlist.log; exit 1; }
	$(EQCHECK) --name final --reference $(EQCHECK_SYNTH)/tallapoosa_sd.v --boxes $(EQCHECK_SYNTH)/reference.v.boxes \
	  --netlist $(EQCHECK_DIR)/final.v --stages $(EQCHECK_SYNTH)/stages --work $(EQCHECK_DIR)/final \
	  --paired --constant scan_en=0 --drop-output scan_out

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

# The final netlist with one XOR gate made an XNOR, which must be found unequal to the synthesized one (exit 1)
equivalence-final-bad:
	@test -f $(EQCHECK_DIR)/final.v || { echo "equivalence-final-bad: FAIL, no final netlist; run make equivalence-final"; exit 1; }
	$(PYTHON) scripts/swap_gate.py $(EQCHECK_DIR)/final.v $(EQCHECK_DIR)/final_swapped.v
	@$(EQCHECK) --name final_swapped --reference $(EQCHECK_SYNTH)/tallapoosa_sd.v --boxes $(EQCHECK_SYNTH)/reference.v.boxes \
	  --netlist $(EQCHECK_DIR)/final_swapped.v --stages $(EQCHECK_SYNTH)/stages --work $(EQCHECK_DIR)/final_swapped \
	  --paired --constant scan_en=0 --drop-output scan_out; \
	status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "equivalence-final-bad: PASS, eqcheck found the swapped gate in the final netlist (exit 1)"; \
	else \
	  echo "equivalence-final-bad: FAIL, eqcheck gave exit $$status on the swapped gate, not 1"; exit 1; \
	fi
