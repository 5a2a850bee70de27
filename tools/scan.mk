# Scan shift simulation of the final netlist, in Verilator

SCAN_DIR = build/scan_shift
SCAN_BROKEN_CHAIN = 7

.PHONY: scan-shift scan-shift-bad

# Shift a pseudo-random pattern through all 24 chains of the final netlist
scan-shift:
	@test -f $(FINAL_DEF) || { echo "scan-shift: FAIL, no $(FINAL_DEF); run make final"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	TSD_DEF=$(FINAL_DEF) TSD_NETLIST=$(SCAN_DIR)/final.v openroad -no_init -exit scripts/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_DIR)/final.v --work $(SCAN_DIR)/final --threads $(NUM_CORES)

# The same on a copy with one flop of a chain bypassed, which must fail on that chain's length
scan-shift-bad:
	@test -f $(SCAN_DIR)/final.v || { echo "scan-shift-bad: FAIL, no $(SCAN_DIR)/final.v; run make scan-shift"; exit 1; }
	$(PYTHON) scripts/break_chain.py $(SCAN_DIR)/final.v $(SCAN_DIR)/broken.v --chain $(SCAN_BROKEN_CHAIN)
	@$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_DIR)/broken.v --work $(SCAN_DIR)/broken --threads $(NUM_CORES) \
	  | tee $(SCAN_DIR)/broken.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] && grep -q "chain  *$(SCAN_BROKEN_CHAIN) .*FAIL, measured length" $(SCAN_DIR)/broken.log \
	  && [ $$(grep -c "FAIL, measured\|FAIL, scan_out\|FAIL, .*inverted" $(SCAN_DIR)/broken.log) -eq 1 ]; then \
	  echo "scan-shift-bad: PASS, the simulation refused chain $(SCAN_BROKEN_CHAIN) and only it"; \
	else \
	  echo "scan-shift-bad: FAIL, the simulation did not single out the broken chain (exit $$status)"; exit 1; \
	fi
