# Tallapoosa-SD

SHELL := /bin/bash

.PHONY: help
help:
	@echo "make synth [K=8]        synthesis"
	@echo "make count K=16         cells and flops at one K"
	@echo "make place              layout through detailed placement, DEF, paths and picture"
	@echo "make place-repair       timing repair of the placed design, and its paths"
	@echo "make cts                clock tree, macro clock offset and repair"
	@echo "make route              routing, ECO and fill, every mode's paths at both corners"
	@echo "make final              final report, GDS and the final DEF"
	@echo "make check-floorplan    floorplan and scan check of the placed design"
	@echo "make check-layout       the same check on the final DEF, with SLVT share, supplies and routed nets"
	@echo "make check-clock        skew, insertion delay and macro clock offset of the final DEF"
	@echo "make check-clock-bad    the same on the placed DEF, which has no tree and must fail"
	@echo "make routed-gate        routed slack of every mode, constraint gaps and router DRC"
	@echo "make routed-gate-bad    the same on a report with one hold miss, which must fail"
	@echo "make check-floorplan-bad  the same check on a DEF with a flipped macro, which must fail"
	@echo "make lint               lint of the RTL at K = 8, 16 and 24"
	@echo "make bench              the bench's ten runs in Verilator"
	@echo "make kother             the bench at K = 16 and K = 24 against their cases"
	@echo "make xcheck             four-state runs: no control output unknown after reset"
	@echo "make model              the model's self-checks and the cases against their generator"
	@echo "make equivalence        equivalence of the synthesized and placed netlists with the RTL"
	@echo "make equivalence-bad    the same on a netlist with one gate swapped, which must fail"
	@echo "make scan-shift         shift simulation of all scan chains of the placed netlist"
	@echo "make scan-shift-bad     the same with one chain shortened by a flop, which must fail"
	@echo "make signoff-function   sign-off of lock, design, bench, mutants and coverage"
	@echo "make early              sign-off's early checks on the placed DEF"
	@echo "make signoff            the layout to GDS, the whole sign-off run and the own scripts"
	@echo "make handoff            GDS, netlist, LEF abstract, Liberty per corner, SPEF, SDC and BIST map"
	@echo "make ci                 everything that CI runs"

# Flow
include tools/flow.mk

include tools/sim.mk

include tools/equivalence.mk

include tools/scan.mk

include tools/handoff.mk

# Lint
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS = tb/models/tsd_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
LINT_DIR = build/lint

.PHONY: lint
lint:
	@mkdir -p $(LINT_DIR)
	@for k in 8 16 24; do \
	  echo "lint: K=$$k"; \
	  verilator --lint-only -Wall -DTSD_K=$$k --top-module tallapoosa_sd $(DESIGN_FILES) $(SIM_MODELS) \
	    > $(LINT_DIR)/k$$k.log 2>&1 || { cat $(LINT_DIR)/k$$k.log; echo "lint: FAIL at K=$$k"; exit 1; }; \
	done
	@echo "lint: PASS at K = 8, 16 and 24"

# Bench
BENCH_DIR = build/bench
BENCH_RUNS = workload windows framing saturate single reset_traffic reset_repeat backpressure bist_pass bist_fail
VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -j $(NUM_CORES) -f tb/tallapoosa_sd_tb.f tb/models/ICGx1_ASAP7_75t_R.sv \
  --top-module tallapoosa_sd_tb

.PHONY: bench kother
bench:
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building at K=8"
	@$(VERILATOR_BENCH) -Mdir $(BENCH_DIR)/k8 -o sim > $(BENCH_DIR)/k8.build.log 2>&1 || { tail -20 $(BENCH_DIR)/k8.build.log; exit 1; }
	@for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/k8/sim +verilator+quiet +test=$$run > $(BENCH_DIR)/$$run.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)$$" $(BENCH_DIR)/$$run.log | tail -1); \
	  echo "bench: $$run: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	done

# The legal K values that the design does not use run a short case of their own
kother:
	@mkdir -p $(BENCH_DIR)
	@for k in 16 24; do \
	  echo "kother: building at K=$$k"; \
	  $(VERILATOR_BENCH) -DTSD_K=$$k -Mdir $(BENCH_DIR)/k$$k -o sim > $(BENCH_DIR)/k$$k.build.log 2>&1 || { tail -20 $(BENCH_DIR)/k$$k.build.log; exit 1; }; \
	  $(BENCH_DIR)/k$$k/sim +verilator+quiet +test=kother +case=k$$k > $(BENCH_DIR)/kother_k$$k.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)$$" $(BENCH_DIR)/kother_k$$k.log | tail -1); \
	  echo "kother: K=$$k: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	done

# Model
.PHONY: model cases
model:
	$(PYTHON) model/test_model.py
	@rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	@diff -r -q build/cases tests/cases --exclude=README.rst && echo "model: committed cases equal the generator's" \
	  || { echo "model: FAIL, tests/cases differ from model/gen_cases.py"; exit 1; }

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Signoff
SIGNOFF_CONFIG = signoff/tallapoosa_sd.toml

.PHONY: signoff-function early signoff ci tools-check
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(NUM_CORES) --out build/signoff/early

# The whole sign-off run on the final layout, then the own scripts
signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/full
	$(MAKE) --no-print-directory xcheck check-layout check-clock routed-gate equivalence scan-shift

tools-check:
	@$(PYTHON) tools/check_tools.py

# Layout checks of the final design
ROUTED_SPEF = $(RESULTS)/routed.spef
DRC_REPORTS = $(ORFS_WORK)/reports/asap7/tallapoosa_sd/base/5_route_drc.rpt

.PHONY: check-layout check-clock check-clock-bad routed-gate routed-gate-bad
check-layout:
	TSD_DEF=$(FINAL_DEF) TSD_ROUTED=1 openroad -no_init -exit scripts/check_floorplan.tcl

check-clock:
	@for corner in slow fast; do \
	  TSD_DEF=$(FINAL_DEF) TSD_SPEF=$(ROUTED_SPEF) TSD_CORNER=$$corner openroad -no_init -exit scripts/check_clock.tcl \
	    > $(RESULTS)/check_clock_$$corner.txt 2>&1; status=$$?; \
	  grep -E "PASS  |FAIL  |check_clock:" $(RESULTS)/check_clock_$$corner.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-clock-bad:
	@TSD_DEF=$(PLACED_DEF) TSD_SPEF=none TSD_CORNER=slow openroad -no_init -exit scripts/check_clock.tcl > $(RESULTS)/check_clock_bad.txt 2>&1; \
	status=$$?; grep -E "PASS  |FAIL  |check_clock:" $(RESULTS)/check_clock_bad.txt; \
	if [ $$status -ne 0 ] && grep -q "FAIL  tree" $(RESULTS)/check_clock_bad.txt; then \
	  echo "check-clock-bad: PASS, the check refused the placed design, which has no clock tree"; \
	else \
	  echo "check-clock-bad: FAIL, the check did not refuse the design without a tree"; exit 1; \
	fi

routed-gate:
	$(PYTHON) scripts/routed_gate.py $(ROUTED_TIMING) $(DRC_REPORTS) \
	  $$(grep -q "nothing repaired" $(RESULTS)/eco.rpt || echo $(ORFS_WORK)/reports/asap7/tallapoosa_sd/base/5_3_eco_drc.rpt)

routed-gate-bad:
	@sed '0,/^worst hold slack .* ps$$/s//worst hold slack -5.0 ps/' $(ROUTED_TIMING) > $(RESULTS)/routed_timing_bad.txt
	@$(PYTHON) scripts/routed_gate.py $(RESULTS)/routed_timing_bad.txt $(DRC_REPORTS) > $(RESULTS)/routed_gate_bad.txt; \
	status=$$?; grep -E "FAIL|routed_gate:" $(RESULTS)/routed_gate_bad.txt; \
	if [ $$status -ne 0 ] && grep -q "FAIL  hold/func/slow" $(RESULTS)/routed_gate_bad.txt; then \
	  echo "routed-gate-bad: PASS, the gate refused a hold miss that signoff/pending does not list"; \
	else \
	  echo "routed-gate-bad: FAIL, the gate let the hold miss through"; exit 1; \
	fi

# Everything that CI runs, cheapest first
ci: tools-check lint model signoff-function kother xcheck place check-floorplan early final check-layout routed-gate \
  routed-gate-bad check-clock equivalence scan-shift
	@echo "ci: PASS"
