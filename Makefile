# Tallapoosa-SD

SHELL := /bin/bash

.PHONY: help
help:
	@echo "make synth [K=8]        synthesis"
	@echo "make count K=16         cells and flops at one K"
	@echo "make register-census    registers equal to another or constant from reset on [CENSUS_COMMIT=rev]"
	@echo "make place              layout through detailed placement, DEF, paths and picture"
	@echo "make place-repair       timing repair of the placed design, and its paths"
	@echo "make cts                clock tree, macro clock offset and repair"
	@echo "make route              routing, ECO and fill, every mode's paths at both corners"
	@echo "make final              final report, GDS and the final DEF"
	@echo "make check-floorplan    floorplan and scan check of the placed design"
	@echo "make check-layout       the same check on the final DEF, with SLVT share, supplies and routed nets"
	@echo "make check-clock        skew, insertion delay and macro clock offset of the final DEF"
	@echo "make check-clock-bad    the same on the placed DEF, which has no tree and must fail"
	@echo "make slvt-classes       SLVT cells of the final DEF by origin: synthesis, tree, hold and other repair"
	@echo "make clock-extremes     register clock arrivals of the final DEF at both corners, with the paths of the extremes"
	@echo "make routed-gate        routed slack of every mode, constraint gaps and router DRC"
	@echo "make routed-gate-bad    the same on a report with one hold miss, which must fail"
	@echo "make units              picture and table of where each unit's cells sit in the final DEF"
	@echo "make power-classes      workload power by class from a sign-off run's power report (POWER_RUN)"
	@echo "make power-classes-bad  the same on a cut or torn table and on an unknown cell, which must fail"
	@echo "make units-placed       the same on the placed DEF, with half-perimeter wires and an ideal clock"
	@echo "make units-grt          the same on the globally routed design (make grt), with its routes"
	@echo "make check-floorplan-bad  the same check on a DEF with a flipped macro, which must fail"
	@echo "make lint               lint of the RTL at K = 8, 16 and 24"
	@echo "make bench              the bench's fifteen runs in Verilator"
	@echo "make regression         the fifteen runs over ten seeds, SEEDS=\"1 2 ...\" to choose them"
	@echo "make drive-bad          windows driven a quarter period after the edge, which must fail"
	@echo "make skid-fill-bad      backpressure with prior beats eight cycles apart, whose skid entry never fills, which must fail"
	@echo "make prior-ahead-bad    prior_ahead with priors returned after their LLR beats, which must fail"
	@echo "make prior-order-bad    prior_ahead on a prior buffer that writes before a read of the row, which must fail"
	@echo "make prior-ready-bad    prior_ahead on a prior port whose ready stays high with two beats held, which must fail"
	@echo "make bist-start-held-bad  bist_start_held on a BIST controller that clears start_seen in reset, which must fail"
	@echo "make shift-entry-bad    shift_entry on an output queue whose assertions stay on in shift, which must fail"
	@echo "make shift-exit-bad     shift_exit on an output queue whose assertions check the state that shift leaves, which must fail"
	@echo "make kother             the bench at K = 16 and K = 24 against their cases"
	@echo "make close-children-bad close_children on a child sorter that names one child wrong, which must fail"
	@echo "make enable-check-bad   the bench on a vector buffer with an extra read enable, which must fail"
	@echo "make enable-check-gate-bad  the bench with one macro clock gate held open, which must fail"
	@echo "make reset-gate-bad     four-state and reset runs on a write pointer whose gate enable lacks the reset, which must fail"
	@echo "make enable-census      enable registers of the RTL by load enable and its source, into build/census"
	@echo "make xcheck             four-state runs: no control output unknown after reset"
	@echo "make model              the model's self-checks and the cases against their generator"
	@echo "make equivalence        the synthesized netlist against the RTL, the final netlist against the synthesized one"
	@echo "make equivalence-bad    the same on a netlist with one gate swapped, which must fail"
	@echo "make equivalence-final-bad  the final netlist with one gate swapped against the synthesized one, which must fail"
	@echo "make scan-shift         shift simulation of all scan chains of the final netlist"
	@echo "make scan-shift-bad     the same with one chain shortened by a flop, which must fail"
	@echo "make signoff-function   sign-off of lock, design, bench, mutants and coverage"
	@echo "make early              sign-off's early checks on the placed DEF"
	@echo "make early-placed       the same on the placed DEF as it stands, without the flow"
	@echo "make signoff            the layout to GDS, the hand-off views, the whole sign-off run and the own scripts"
	@echo "make handoff            GDS, netlist, LEF abstract, Liberty per corner, SPEF, SDC and BIST map"
	@echo "make handoff-views      the same from the layout in build/flow as it stands, without the flow"
	@echo "make views              the LEF and the Liberty files from build/handoff into views/"
	@echo "make handoff-check      read-back of views/ in a top of two copies: pin edges, models against flat timing in every mode"
	@echo "make handoff-check-bad  the same on broken models and a LEF with one moved pin, and the bound check on the bist model, which must fail"
	@echo "make ci                 everything that CI runs"
	@echo "make ci-layout          CI's layout group alone: give NUM_CORES=8, and it takes EARLY_CORES=4 more"

# Flow
include tools/flow.mk

include tools/sim.mk

include tools/equivalence.mk

include tools/scan.mk

include tools/handoff.mk

# Committed views, copied from the hand-off
VIEW_FILES = tallapoosa_sd.lef $(foreach corner,$(HANDOFF_CORNERS),tallapoosa_sd_$(corner).lib)
READBACK_DIR = $(HANDOFF_DIR)/readback
READBACK_FLAT = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/flat_ports_$(mode)_$(corner).csv))
READBACK = TSD_LEF=views/tallapoosa_sd.lef TSD_TOP=readback/readback_top.v TSD_MODES="$(HANDOFF_MODES)" \
  TSD_SDCS="$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tallapoosa_sd_$(mode).sdc)" TSD_FLAT=$(READBACK_DIR)/flat_ports

.PHONY: views handoff-check handoff-check-bad
views:
	@for view in $(VIEW_FILES); do \
	  [ -f $(HANDOFF_DIR)/$$view ] || { echo "views: FAIL, no $(HANDOFF_DIR)/$$view; run make handoff"; exit 1; }; \
	done
	@mkdir -p views
	@for view in $(VIEW_FILES); do cp $(HANDOFF_DIR)/$$view views/$$view && echo "views: views/$$view"; done

# Port slack of the flat netlist in one mode at one corner (flat_ports_func_slow.csv), with and without the input drivers
$(READBACK_DIR)/flat_ports_%.csv: $(HANDOFF_DIR)/tallapoosa_sd.v $(HANDOFF_DIR)/tallapoosa_sd.spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tallapoosa_sd_$(mode).sdc $(HANDOFF_RAW)/views_$(mode).sdc) \
  readback/flat_ports.tcl scripts/read_kit.tcl
	@mkdir -p $(READBACK_DIR)
	@echo "handoff-check: flat port timing of the routed netlist, $(word 1,$(subst _, ,$*)) mode at the $(word 2,$(subst _, ,$*)) corner, about 3 minutes"
	@TSD_NETLIST=$(HANDOFF_DIR)/tallapoosa_sd.v TSD_SPEF=$(HANDOFF_DIR)/tallapoosa_sd.spef \
	  TSD_SDC=$(HANDOFF_DIR)/tallapoosa_sd_$(word 1,$(subst _, ,$*)).sdc TSD_VIEWS_SDC=$(HANDOFF_RAW)/views_$(word 1,$(subst _, ,$*)).sdc \
	  TSD_CORNER=$(word 2,$(subst _, ,$*)) TSD_OUT=$@.part sta -no_init -exit readback/flat_ports.tcl > $(READBACK_DIR)/flat_ports_$*.log 2>&1 \
	  || { tail -5 $(READBACK_DIR)/flat_ports_$*.log; echo "handoff-check: FAIL, no flat port timing for $*"; exit 1; }
	@grep "^flat_ports:" $(READBACK_DIR)/flat_ports_$*.log
	@mv $@.part $@

# Two copies of the block from its committed LEF and models, read back against the plan and the flat netlist,
# one corner a session and every mode
handoff-check: $(READBACK_FLAT)
	@$(PYTHON) readback/make_top.py views/tallapoosa_sd.lef $(READBACK_DIR)/readback_top.v
	@cmp -s $(READBACK_DIR)/readback_top.v readback/readback_top.v \
	  || { echo "handoff-check: FAIL, readback/readback_top.v is not what make_top.py writes from views/tallapoosa_sd.lef"; exit 1; }
	@failed=; for corner in $(HANDOFF_CORNERS); do \
	  $(READBACK) TSD_CORNER=$$corner TSD_LIB=views/tallapoosa_sd_$$corner.lib TSD_OUT=$(READBACK_DIR)/ports \
	    openroad -no_init -exit readback/readback.tcl > $(READBACK_DIR)/readback_$$corner.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|readback:)|\|" $(READBACK_DIR)/readback_$$corner.log || tail -5 $(READBACK_DIR)/readback_$$corner.log; \
	  [ $$status -eq 0 ] || failed="$$failed $$corner"; \
	done; \
	[ -z "$$failed" ] || { echo "handoff-check: FAIL at the corners:$$failed"; exit 1; }

# Bad views, each of which the read-back or the bound check must refuse
READBACK_BAD = $(READBACK) TSD_MODES=func TSD_SDCS=$(HANDOFF_DIR)/tallapoosa_sd_func.sdc TSD_OUT=$(READBACK_DIR)/bad_ports
handoff-check-bad: $(READBACK_DIR)/flat_ports_func_slow.csv $(READBACK_DIR)/flat_ports_func_fast.csv
	@$(PYTHON) readback/break_views.py drop-arc views/tallapoosa_sd_slow.lib qr_valid hold_rising $(READBACK_DIR)/dropped_arc.lib
	@$(PYTHON) readback/break_views.py move-arc views/tallapoosa_sd_fast.lib llr_ready hold_rising -20 $(READBACK_DIR)/moved_arc.lib
	@$(PYTHON) readback/break_views.py copy-arc views/tallapoosa_sd_slow.lib qr_valid setup_rising rst_n $(READBACK_DIR)/reset_arc.lib
	@$(PYTHON) readback/break_views.py move-pin views/tallapoosa_sd.lef llr_valid $(READBACK_DIR)/moved_pin.lef
	@failed=; while IFS='|' read name corner lib lef expected what; do \
	  $(READBACK_BAD) TSD_CORNER=$$corner TSD_LIB=$$lib TSD_LEF=$$lef \
	    openroad -no_init -exit readback/readback.tcl > $(READBACK_DIR)/$$name.log 2>&1; \
	  status=$$?; grep -E "^FAIL|readback: (PASS|FAIL)" $(READBACK_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL  $$expected" $(READBACK_DIR)/$$name.log; then \
	    echo "handoff-check-bad: PASS, the read-back refused $$what"; \
	  else \
	    echo "handoff-check-bad: FAIL, the read-back took $$what"; failed=1; \
	  fi; \
	done <<< "$$(printf '%s\n' \
	  "dropped_arc|slow|$(READBACK_DIR)/dropped_arc.lib|views/tallapoosa_sd.lef|func slow, arcs: qr_valid has no hold arc|the slow model without qr_valid's hold arc" \
	  "moved_arc|fast|$(READBACK_DIR)/moved_arc.lib|views/tallapoosa_sd.lef|func fast, agree: llr_ready hold|the fast model with llr_ready's hold arc 20 ps less" \
	  "reset_arc|slow|$(READBACK_DIR)/reset_arc.lib|views/tallapoosa_sd.lef|func slow, arcs: the model has an arc on rst_n|the slow model with a setup arc on rst_n" \
	  "moved_pin|slow|views/tallapoosa_sd_slow.lib|$(READBACK_DIR)/moved_pin.lef|pins: llr_valid is on M4 at the west edge|the abstract with llr_valid on the west edge")"; \
	[ -z "$$failed" ] || exit 1
	@$(PYTHON) readback/model_bound.py $(HANDOFF_RAW)/bist_slow.lib $(HANDOFF_RAW)/func_slow.lib; \
	if [ $$? -eq 1 ]; then \
	  echo "handoff-check-bad: PASS, the bound check refused the bist model as a bound of the func model"; \
	else \
	  echo "handoff-check-bad: FAIL, the bound check took the bist model as a bound of the func model"; exit 1; \
	fi
	@$(PYTHON) readback/break_views.py copy-arc $(HANDOFF_RAW)/func_slow.lib qr_valid setup_rising rst_n $(READBACK_DIR)/reset_arc_raw.lib
	@rm -f $(READBACK_DIR)/reset_arc_titled.lib; \
	$(PYTHON) scripts/lib_header.py $(READBACK_DIR)/reset_arc_raw.lib $(HANDOFF_RAW)/views_func.sdc func slow \
	  "$$(cat $(HANDOFF_RAW)/layout.txt)" $(READBACK_DIR)/reset_arc_titled.lib; \
	if [ $$? -eq 1 ] && [ ! -e $(READBACK_DIR)/reset_arc_titled.lib ]; then \
	  echo "handoff-check-bad: PASS, the title step refused a written model with an arc on rst_n"; \
	else \
	  echo "handoff-check-bad: FAIL, the title step took a written model with an arc on rst_n"; exit 1; \
	fi

# Lint
DESIGN_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS = tb/models/tsd_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
LINT_DIR = build/lint

.PHONY: lint
lint:
	@mkdir -p $(LINT_DIR)
	@for k in 8 16 24; do \
	  echo "lint: K=$$k"; \
	  verilator --lint-only -Wall -DTSD_K=$$k --top-module tallapoosa_sd tb/models/lint.vlt $(DESIGN_FILES) $(SIM_MODELS) \
	    > $(LINT_DIR)/k$$k.log 2>&1 || { cat $(LINT_DIR)/k$$k.log; echo "lint: FAIL at K=$$k"; exit 1; }; \
	done
	@echo "lint: PASS at K = 8, 16 and 24"

# Bench
COMMA := ,
BENCH_DIR = build/bench
BENCH_RUNS = workload windows framing saturate single reset_traffic reset_repeat backpressure bist_pass bist_fail \
  close_children prior_ahead bist_start_held shift_entry shift_exit
BENCH_CHECKS = 4
VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -j $(NUM_CORES) -f tb/tallapoosa_sd_tb.f tb/models/ICGx1_ASAP7_75t_R.sv \
  --top-module tallapoosa_sd_tb
# Builds for short runs skip the C++ optimizer: compile time, not run time, sets their cost
QUICK_BUILD = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: bench bench-build kother
bench-build:
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building at K=8"
	@$(VERILATOR_BENCH) -Mdir $(BENCH_DIR)/k8 -o sim > $(BENCH_DIR)/k8.build.log 2>&1 || { tail -20 $(BENCH_DIR)/k8.build.log; exit 1; }

# The legal K values that the design does not use run a short case of their own, and the runs of the BIST start
# and the shift entry and exit, whose faults showed at every K
KOTHER_RUNS = bist_start_held shift_entry shift_exit
kother:
	@mkdir -p $(BENCH_DIR)
	@for k in 16 24; do \
	  echo "kother: building at K=$$k"; \
	  $(VERILATOR_BENCH) $(QUICK_BUILD) -DTSD_K=$$k -Mdir $(BENCH_DIR)/k$$k -o sim > $(BENCH_DIR)/k$$k.build.log 2>&1 \
	    || { tail -20 $(BENCH_DIR)/k$$k.build.log; exit 1; }; \
	  for run in kother $(KOTHER_RUNS); do \
	    $(BENCH_DIR)/k$$k/sim +verilator+quiet +test=$$run +case=k$$k > $(BENCH_DIR)/$${run}_k$$k.log 2>&1; \
	    result=$$(grep -E "^BENCH (PASS|FAIL)$$" $(BENCH_DIR)/$${run}_k$$k.log | tail -1); \
	    echo "kother: K=$$k $$run: $${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || exit 1; \
	  done; \
	done

# Every run must also show the checks bound into the RTL attached
bench: bench-build
	@for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/k8/sim +verilator+quiet +test=$$run > $(BENCH_DIR)/$$run.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)$$" $(BENCH_DIR)/$$run.log | tail -1); \
	  echo "bench: $$run: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || exit 1; \
	  grep -q "checks attached: $(BENCH_CHECKS) (" $(BENCH_DIR)/$$run.log \
	    || { echo "bench: FAIL, $$run did not attach the $(BENCH_CHECKS) checks"; exit 1; }; \
	done

# Every run over several seeds, each seed in a folder of its own, all seeds side by side
SEEDS ?= 1 2 3 4 5 6 7 8 9 10
REGRESSION_DIR = build/regression

.PHONY: regression
regression: bench-build
	@rm -rf $(REGRESSION_DIR) && mkdir -p $(REGRESSION_DIR)
	@echo "regression: runs $(BENCH_RUNS)"
	@echo "regression: seeds $(SEEDS), $(NUM_CORES) at a time, logs in $(REGRESSION_DIR)"
	@for seed in $(SEEDS); do echo $$seed; done | xargs -P $(NUM_CORES) -I SEED sh -c \
	  'mkdir -p $(REGRESSION_DIR)/seed_SEED; for run in $(BENCH_RUNS); do \
	     $(BENCH_DIR)/k8/sim +verilator+quiet +test=$$run +seed=SEED > $(REGRESSION_DIR)/seed_SEED/$$run.log 2>&1; \
	     result=$$(grep -E "^BENCH (PASS|FAIL)$$" $(REGRESSION_DIR)/seed_SEED/$$run.log | tail -1); \
	     echo "SEED $$run $${result:-no verdict}" >> $(REGRESSION_DIR)/seed_SEED/results.txt; \
	   done; echo "regression: seed SEED done"'
	@failed=0; for seed in $(SEEDS); do \
	  while read seed_name run verdict; do \
	    echo "regression: seed $$seed_name $$run: $$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done < $(REGRESSION_DIR)/seed_$$seed/results.txt; \
	done; \
	total=$$(( $(words $(SEEDS)) * $(words $(BENCH_RUNS)) )); \
	found=$$(cat $(REGRESSION_DIR)/seed_*/results.txt | wc -l); \
	[ $$found -eq $$total ] || { echo "regression: FAIL, $$found results for $$total runs"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "regression: FAIL, $$failed of $$total runs did not pass"; exit 1; }; \
	echo "regression: PASS, $$total runs"

# The workload on a copy whose vector buffer enables macros 2 and 3 on a read of the other bank, which must fail
ENABLE_BAD_DIR = $(BENCH_DIR)/enable_bad

.PHONY: enable-check-bad
enable-check-bad:
	@rm -rf $(ENABLE_BAD_DIR) && mkdir -p $(ENABLE_BAD_DIR)
	@cp -r rtl tb tests $(ENABLE_BAD_DIR)/
	@cd $(ENABLE_BAD_DIR) && patch -s -p1 < $(CURDIR)/tests/faults/vector_read_bank_stuck.patch
	@echo "enable-check-bad: building the patched copy in $(ENABLE_BAD_DIR)"
	@cd $(ENABLE_BAD_DIR) && $(VERILATOR_BENCH) $(QUICK_BUILD) -Mdir obj -o sim > build.log 2>&1 || { tail -20 build.log; exit 1; }
	@cd $(ENABLE_BAD_DIR) && obj/sim +verilator+quiet +test=workload > workload.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)$$" workload.log | tail -1); \
	  grep -m 3 "FAIL enable" workload.log; \
	  grep -m 3 "FAIL macro pins" workload.log; \
	  if [ "$$result" = "BENCH FAIL" ] && grep -q "FAIL enable: macro [23] (vector bank 0 row 1" workload.log \
	    && grep -q "FAIL macro pins: vector buffer read enables macro [0-9]* outside group" workload.log; then \
	    echo "enable-check-bad: PASS, the enable check and the macro pin check failed the workload on the extra read enable"; \
	  else \
	    echo "enable-check-bad: FAIL, the run ended in $${result:-no verdict} without both failures"; exit 1; \
	  fi

# The workload on a copy whose macro 2 has its clock gate held open, which must fail on that macro's clock edges
ENABLE_GATE_BAD_DIR = $(BENCH_DIR)/enable_gate_bad

.PHONY: enable-check-gate-bad
enable-check-gate-bad:
	@rm -rf $(ENABLE_GATE_BAD_DIR) && mkdir -p $(ENABLE_GATE_BAD_DIR)
	@cp -r rtl tb tests $(ENABLE_GATE_BAD_DIR)/
	@cd $(ENABLE_GATE_BAD_DIR) && patch -s -p1 < $(CURDIR)/tests/faults/macro_gate_open.patch
	@echo "enable-check-gate-bad: building the patched copy in $(ENABLE_GATE_BAD_DIR)"
	@cd $(ENABLE_GATE_BAD_DIR) && $(VERILATOR_BENCH) $(QUICK_BUILD) -Mdir obj -o sim > build.log 2>&1 || { tail -20 build.log; exit 1; }
	@cd $(ENABLE_GATE_BAD_DIR) && obj/sim +verilator+quiet +test=workload > workload.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)$$" workload.log | tail -1); \
	  grep -m 3 "FAIL enable" workload.log; \
	  grep "enable check: macro 2 (.*clock edges" workload.log; \
	  others=$$(grep "FAIL enable" workload.log | grep -vc "FAIL enable: macro 2 (vector bank 0 row 1 word 0) has a clock edge"); \
	  pins=$$(grep "FAIL macro pins" workload.log | grep -vc "FAIL macro pins: macro 2 has a clock edge with chip enable 0 outside shift"); \
	  if [ "$$result" = "BENCH FAIL" ] && [ "$$others" -eq 0 ] && [ "$$pins" -eq 0 ] \
	    && grep -q "FAIL enable: macro 2 (vector bank 0 row 1 word 0) has a clock edge with chip enable 0 outside shift" workload.log \
	    && grep -q "FAIL macro pins: macro 2 has a clock edge with chip enable 0 outside shift" workload.log; then \
	    echo "enable-check-gate-bad: PASS, the enable check and the macro pin check failed the workload on the clock edges of the open gate"; \
	  else \
	    echo "enable-check-gate-bad: FAIL, the run ended in $${result:-no verdict} without the clock-edge failure on macro 2 alone"; exit 1; \
	  fi

# The reset runs on a copy whose output queue write pointer has lost the reset term of its gate enable, which must fail,
# after the same fault in four states
RESET_BAD_DIR = $(BENCH_DIR)/reset_gate_bad
RESET_BAD_RUNS = reset_traffic reset_repeat

.PHONY: reset-gate-bad
reset-gate-bad: xcheck-reset-gate-bad
	@rm -rf $(RESET_BAD_DIR) && mkdir -p $(RESET_BAD_DIR)
	@cp -r rtl tb tests $(RESET_BAD_DIR)/
	@cd $(RESET_BAD_DIR) && patch -s -p1 < $(CURDIR)/tests/faults/write_pointer_reset_gate.patch
	@echo "reset-gate-bad: building the patched copy in $(RESET_BAD_DIR)"
	@cd $(RESET_BAD_DIR) && $(VERILATOR_BENCH) $(QUICK_BUILD) -Mdir obj -o sim > build.log 2>&1 || { tail -20 build.log; exit 1; }
	@missed=; for run in $(RESET_BAD_RUNS); do \
	  ( cd $(RESET_BAD_DIR) && obj/sim +verilator+quiet +test=$$run > $$run.log 2>&1 ); \
	  result=$$(grep -E "^BENCH (PASS|FAIL)$$" $(RESET_BAD_DIR)/$$run.log | tail -1); \
	  grep -m 2 -E "FAIL|Assertion failed" $(RESET_BAD_DIR)/$$run.log; \
	  if [ "$$result" = "BENCH FAIL" ] && grep -Eq "FAIL [a-z_]+ beat [0-9]+: expected" $(RESET_BAD_DIR)/$$run.log; then \
	    echo "reset-gate-bad: $$run failed on a wrong LLR beat"; \
	  elif [ -z "$$result" ] && grep -q "Assertion failed in tallapoosa_sd_tb.dut.u_output_queue" $(RESET_BAD_DIR)/$$run.log; then \
	    echo "reset-gate-bad: $$run stopped on an assertion of the output queue"; \
	  else \
	    echo "reset-gate-bad: $$run ended in $${result:-no verdict} without a wrong beat or a queue check"; missed="$$missed $$run"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "reset-gate-bad: FAIL, the fault was not caught by$$missed"; exit 1; fi
	@echo "reset-gate-bad: PASS, the four-state run and both reset runs caught the write pointer that the reset missed"

# The close_children run on a copy whose level 5 child sorter names the wrong child in place 6 of lane 0, which must fail
CLOSE_BAD_DIR = $(BENCH_DIR)/close_children_bad

.PHONY: close-children-bad
close-children-bad:
	@rm -rf $(CLOSE_BAD_DIR) && mkdir -p $(CLOSE_BAD_DIR)
	@cp -r rtl tb tests $(CLOSE_BAD_DIR)/
	@cd $(CLOSE_BAD_DIR) && patch -s -p1 < $(CURDIR)/tests/faults/child_sorter_place.patch
	@echo "close-children-bad: building the patched copy in $(CLOSE_BAD_DIR)"
	@cd $(CLOSE_BAD_DIR) && $(VERILATOR_BENCH) $(QUICK_BUILD) -Mdir obj -o sim > build.log 2>&1 || { tail -20 build.log; exit 1; }
	@cd $(CLOSE_BAD_DIR) && obj/sim +verilator+quiet +test=close_children > close_children.log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)$$" close_children.log | tail -1); \
	  grep -m 3 "FAIL" close_children.log; \
	  grep "totals:" close_children.log; \
	  if [ "$$result" = "BENCH FAIL" ] && grep -Eq "FAIL close_children beat [0-9]+: expected" close_children.log; then \
	    echo "close-children-bad: PASS, the case failed the wrong child name on its LLR beats"; \
	  else \
	    echo "close-children-bad: FAIL, the run ended in $${result:-no verdict} without a wrong LLR beat"; exit 1; \
	  fi

# Enable registers of the RTL, by load enable
.PHONY: enable-census
enable-census:
	$(PYTHON) scripts/enable_census.py --out build/census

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

.PHONY: signoff-function early early-placed signoff ci tools-check
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/function

early: place
	@$(MAKE) --no-print-directory early-placed

early-placed:
	@test -f $(PLACED_DEF) || { echo "early-placed: FAIL, no $(PLACED_DEF); run make place"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(NUM_CORES) --out build/signoff/early

# The whole sign-off run on the final layout and its views, then the own scripts
signoff: handoff
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/full
	$(MAKE) --no-print-directory -j $(words $(READBACK_FLAT)) $(READBACK_FLAT)
	$(MAKE) --no-print-directory xcheck check-layout check-clock macro-checks routed-gate equivalence scan-shift handoff-check bench

tools-check:
	@$(PYTHON) tools/check_tools.py

# Layout checks of the final design
ROUTED_SPEF = $(RESULTS)/routed.spef
DRC_REPORTS = $(ORFS_WORK)/reports/asap7/tallapoosa_sd/base/5_route_drc.rpt

.PHONY: routed-gate routed-gate-bad units units-placed units-grt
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

# Workload power by class, from the power report of a whole sign-off run
POWER_RUN ?= build/signoff/full
POWER_DEF ?= $(POWER_RUN)/../../flow/results/final.def
POWER_BAD_DIR = build/power_classes_bad
POWER_BAD_CASES = cut:"lacks" torn:"cut short" unknown:"unknown cell DLYx2"

.PHONY: power-classes power-classes-bad
power-classes:
	$(PYTHON) scripts/power_classes.py $(POWER_RUN) --def $(POWER_DEF)

# The same on copies of the run's report whose instance table lost its last 90,000 lines, ends inside a line, or
# holds a cell of no known family, each of which must fail
power-classes-bad:
	@run=$$(realpath $(POWER_RUN)); failed=0; \
	for entry in $(POWER_BAD_CASES); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; copy=$(POWER_BAD_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy/power $$copy/activity; \
	  ln -s $$run/report.json $$copy/report.json; \
	  ln -s $$run/activity/activity.tcl $$copy/activity/activity.tcl; \
	  for file in $$run/power/clocks.log $$run/power/macro*.lib; do ln -s $$file $$copy/power/; done; \
	  case $$name in \
	    cut) head -n -90000 $$run/power/instances.tsv > $$copy/power/instances.tsv ;; \
	    torn) head -c -100 $$run/power/instances.tsv > $$copy/power/instances.tsv ;; \
	    unknown) sed '0,/\tINVx1_ASAP7_75t_R\t/s//\tDLYx2_ASAP7_75t_R\t/' $$run/power/instances.tsv > $$copy/power/instances.tsv ;; \
	  esac; \
	  $(PYTHON) scripts/power_classes.py $$copy --def $(POWER_DEF) > $$copy.log 2>&1; status=$$?; \
	  tail -1 $$copy.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL, .*$$expected" $$copy.log; then \
	    echo "power-classes-bad: PASS, the $$name table was refused"; \
	  else \
	    echo "power-classes-bad: FAIL, the $$name table was not refused (exit $$status)"; failed=1; \
	  fi; \
	done; exit $$failed

# Units by place: the cells coloured by unit, each unit's place against the plan, the read buses and the pipeline's slack
units:
	@mkdir -p $(RESULTS)
	TSD_DEF=$(FINAL_DEF) TSD_SPEF=$(ROUTED_SPEF) TSD_PICTURE=$(RESULTS)/units.png TSD_REPORT=$(RESULTS)/units.txt \
	  TSD_THREADS=$(NUM_CORES) QT_QPA_PLATFORM=offscreen openroad -python -no_init scripts/unit_picture.py

units-placed:
	TSD_DEF=$(PLACED_DEF) TSD_SPEF=placement TSD_PICTURE=$(RESULTS)/units_placed.png TSD_REPORT=$(RESULTS)/units_placed.txt \
	  TSD_THREADS=$(NUM_CORES) QT_QPA_PLATFORM=offscreen openroad -python -no_init scripts/unit_picture.py

units-grt:
	TSD_DEF=$(GRT_DEF) TSD_SPEF=$(GRT_SPEF) TSD_WIRES=$(GRT_WIRES) TSD_PICTURE=$(RESULTS)/units_grt.png \
	  TSD_REPORT=$(RESULTS)/units_grt.txt TSD_THREADS=$(NUM_CORES) QT_QPA_PLATFORM=offscreen openroad -python -no_init \
	  scripts/unit_picture.py

# Make targets side by side, each given as name:target:threads, with a log each in the folder given
# Every log is printed once all have ended, and the call fails if any target failed.
define run_side_by_side
start=$$(date +%s); pids=""; \
for lane in $(1); do \
  IFS=: read name target cores <<< "$$lane"; \
  ( $(MAKE) --no-print-directory $$target NUM_CORES=$$cores > $(2)/$$name.log 2>&1; status=$$?; \
    echo "$(3): $$name ended (exit $$status) after $$(( $$(date +%s) - start )) s"; exit $$status ) & pids="$$pids $$!"; \
done; \
failed=""; set -- $(foreach lane,$(1),$(firstword $(subst :, ,$(lane)))); \
for pid in $$pids; do wait $$pid || failed="$$failed $$1"; shift; done; \
for lane in $(1); do name=$${lane%%:*}; echo "===== $$name ($(2)/$$name.log)"; cat $(2)/$$name.log; done; \
echo "$(3): all ended after $$(( $$(date +%s) - start )) s"; \
[ -z "$$failed" ] || { echo "$(3): FAIL in$$failed"; exit 1; }
endef

# Everything that CI runs, in four groups side by side
# The layout keeps the pinned thread count of every recorded run, so that it repeats exactly. Sign-off's early run
# goes beside the clock tree and routing on threads of its own. The planted faults build patched copies of the bench,
# so they form a group of their own beside the bench checks.
# The early run times nine mode and corner pairs and then audits three modes, each in a one-thread session of two to
# five minutes. Four threads finish it in about 16 minutes, inside the layout lane beside it; two took 28 and set CI.
# The bench group's four-state runs take seconds, so it also builds one of the three fault copies, and the function
# group, whose mutant run set CI at 32 minutes on two threads (run R24), takes a third.
CI_DIR = build/ci
FUNCTION_CORES = 3
BENCH_CORES = 3
FAULT_CORES = 2
EARLY_CORES = 4
CI_GROUPS = function:signoff-function:$(FUNCTION_CORES) bench:ci-bench:$(BENCH_CORES) faults:ci-faults:$(FAULT_CORES) \
  layout:ci-layout:$(NUM_CORES)

# Layout group: the placement, then the early run beside the rest of the layout
CI_LAYOUT_LANES = early:ci-early:$(EARLY_CORES) layout:ci-final:$(NUM_CORES)

# Checks of the final layout side by side on the layout's threads
# The scan shift build spends most of its time in one thread, so it shares them with equivalence and the layout checks.
SCAN_CORES = $(shell echo $$(( $(NUM_CORES) > 3 ? $(NUM_CORES) / 2 : 1 )))
EQUIVALENCE_CORES = $(shell echo $$(( $(NUM_CORES) - $(SCAN_CORES) > 1 ? $(NUM_CORES) - $(SCAN_CORES) - 1 : 1 )))
CI_FINAL_LANES = scan:scan-shift:$(SCAN_CORES) equivalence:equivalence:$(EQUIVALENCE_CORES) checks:ci-final-checks:1

.PHONY: ci-bench ci-faults ci-layout ci-early ci-final ci-final-checks
ci-bench: lint model kother xcheck drive-bad skid-fill-bad prior-ahead-bad prior-order-bad prior-ready-bad \
  bist-start-held-bad shift-entry-bad shift-exit-bad enable-check-gate-bad

ci-faults: enable-check-bad reset-gate-bad

ci-layout: place
	@mkdir -p $(CI_DIR)/layout
	@echo "ci-layout: $(CI_LAYOUT_LANES) (name:target:threads) side by side, logs in $(CI_DIR)/layout"
	@+$(call run_side_by_side,$(CI_LAYOUT_LANES),$(CI_DIR)/layout,ci-layout)

ci-early: check-floorplan early-placed

ci-final: final
	@mkdir -p $(CI_DIR)/final
	@echo "ci-final: $(CI_FINAL_LANES) (name:target:threads) side by side, logs in $(CI_DIR)/final"
	@+$(call run_side_by_side,$(CI_FINAL_LANES),$(CI_DIR)/final,ci-final)

ci-final-checks: check-layout routed-gate routed-gate-bad check-clock macro-checks macro-checks-bad

ci: tools-check
	@mkdir -p $(CI_DIR)
	@echo "ci: groups $(CI_GROUPS) (name:target:threads) side by side, with $(EARLY_CORES) more in the layout group, logs in $(CI_DIR)"
	@+$(call run_side_by_side,$(CI_GROUPS),$(CI_DIR),ci)
	@echo "ci: PASS"
