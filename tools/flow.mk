# Flow targets: synthesis, cell counts, layout through routing, floorplan and layout checks

PYTHON ?= python3
K ?= 8
DESIGN_K = 8
# Threads for every tool; 8 for real runs, 4 while others share the machine
NUM_CORES ?= 4
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell $(PYTHON) tools/rtl_files.py)

# Kit folder
# Every layout step and script reads the kit under FLOW_HOME, so make stops here when it is unset or wrong
# rather than assume an install path. Only help runs without it.
ifneq ($(filter-out help,$(MAKECMDGOALS)),)
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set (the flow's install folder, which holds platforms/asap7))
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7/.),)
$(error FLOW_HOME is $(FLOW_HOME), which has no platforms/asap7 folder)
endif
endif
export FLOW_HOME

SYNTH_DIR = $(FLOW_BUILD)/synth/k$(K)
NETLIST = $(SYNTH_DIR)/tallapoosa_sd.v
SYNTH_INPUTS = tools/synth.tcl constraints/flow.sdc constraints/common.sdc $(RTL_FILES)
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/tallapoosa_sd/base
RESULTS = $(FLOW_BUILD)/results
PLACED_DEF = $(RESULTS)/placed.def
PLACED_PICTURE = $(RESULTS)/placed.png
PLACED_TIMING = $(RESULTS)/placed_timing.txt
GRT_DEF = $(RESULTS)/grt.def
GRT_SPEF = $(RESULTS)/grt.spef
GRT_WIRES = $(RESULTS)/grt_wires.txt
GRT_TIMING = $(RESULTS)/grt_timing.txt
GRT_LOG = $(ORFS_WORK)/logs/asap7/tallapoosa_sd/base/5_1_grt.log
ROUTED_DEF = $(RESULTS)/routed.def
ROUTED_PICTURE = $(RESULTS)/routed.png
ROUTED_TIMING = $(RESULTS)/routed_timing.txt
FINAL_ODB = $(RESULTS)/final.odb
FINAL_DEF = $(RESULTS)/final.def
FINAL_GDS = $(RESULTS)/final.gds
STAMP = $(PYTHON) tools/stamp.py

# Cells barred in layout: no flop without a scan twin, and no plain flop once the swap is done
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFHQN* DFFASRHQN* DFFL* DHL* DLL*

.PHONY: synth count place place-repair cts grt route final check-floorplan check-floorplan-bad check-layout slvt-classes \
  check-clock check-clock-bad clock-extremes macro-checks macro-checks-bad

# Synthesis, redone when the RTL, the SDC, the script or K change
synth:
	@mkdir -p $(SYNTH_DIR)
	@if $(STAMP) check $(SYNTH_DIR)/inputs.sha256 --text "K=$(K)" $(SYNTH_INPUTS) && [ -f $(NETLIST) ]; then \
	  echo "synth: K=$(K) is up to date in $(SYNTH_DIR)"; \
	else \
	  echo "synth: K=$(K), $(words $(RTL_FILES)) files, $(NUM_CORES) threads, log in $(SYNTH_DIR)/synth.log"; \
	  rm -f $(SYNTH_DIR)/inputs.sha256; \
	  /usr/bin/time -f "synth: %e s, %M kB" gatesyn tools/synth.tcl -k $(K) -out $(SYNTH_DIR) -threads $(NUM_CORES) -- $(RTL_FILES) \
	    2>&1 | tee $(SYNTH_DIR)/synth.log | grep -E "^synth|ERROR|FLOW-04[0-6]"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; \
	  $(STAMP) write $(SYNTH_DIR)/inputs.sha256 --text "K=$(K)" $(SYNTH_INPUTS); \
	fi
	@if [ $(K) -eq $(DESIGN_K) ]; then mkdir -p $(RESULTS) && cmp -s $(NETLIST) $(RESULTS)/synth.v || cp $(NETLIST) $(RESULTS)/synth.v; fi

# Cell and flop counts of one K, as in make count K=16
count: synth
	@cat $(SYNTH_DIR)/counts.txt

# Registers equal to another or constant from reset on: synthesis with and without the keep policy, compared
# by name. CENSUS_COMMIT takes the RTL of a commit, CENSUS_SUMMARY also writes the table to that file.
.PHONY: register-census
register-census:
	$(PYTHON) tools/register_census.py --threads $(NUM_CORES) --out build/census \
	  $(if $(CENSUS_COMMIT),--commit $(CENSUS_COMMIT)) $(if $(CENSUS_SUMMARY),--summary $(CENSUS_SUMMARY))

# Layout through detailed placement, then the DEF, the slow-corner paths and a picture
place: synth
	@mkdir -p $(RESULTS)
	$(PYTHON) tools/orfs.py place --work $(ORFS_WORK) --netlist $(NETLIST) --cores $(NUM_CORES) --dont-use '$(LAYOUT_DONT_USE)'
	rm -f $(PLACED_TIMING)
	TSD_PLACED_ODB=$(ORFS_RESULTS)/3_place.odb TSD_DEF=$(PLACED_DEF) TSD_SDC=constraints/func.sdc TSD_REPORT=$(PLACED_TIMING) \
	  laypnr -exit -threads $(NUM_CORES) tools/place_report.tcl
	TSD_PLACED_ODB=$(ORFS_RESULTS)/3_place.odb TSD_SDC=constraints/bist.sdc TSD_REPORT=$(PLACED_TIMING) \
	  laypnr -exit -threads $(NUM_CORES) tools/place_report.tcl
	TSD_DEF=$(PLACED_DEF) TSD_PICTURE=$(PLACED_PICTURE) QT_QPA_PLATFORM=offscreen openroad -no_init -exit tools/picture.tcl

# Timing repair on the placed design, ahead of the clock tree, for a view of what repair recovers
place-repair: place
	$(PYTHON) tools/orfs.py place_repair_timing --work $(ORFS_WORK) --netlist $(NETLIST) --cores $(NUM_CORES) --dont-use '$(LAYOUT_DONT_USE)'
	rm -f $(RESULTS)/repaired_timing.txt
	TSD_PLACED_ODB=$(ORFS_RESULTS)/3_6_place_repair_timing.odb TSD_SDC=constraints/func.sdc TSD_REPORT=$(RESULTS)/repaired_timing.txt \
	  laypnr -exit -threads $(NUM_CORES) tools/place_report.tcl

# Clock tree from the unrepaired placement, with the macro clock offset and the repair of both corners
cts: synth
	@mkdir -p $(RESULTS)
	/usr/bin/time -f "cts: %e s, %M kB" $(PYTHON) tools/orfs.py cts --work $(ORFS_WORK) --netlist $(NETLIST) --cores $(NUM_CORES) --dont-use '$(LAYOUT_DONT_USE)'
	cp $(ORFS_WORK)/reports/asap7/tallapoosa_sd/base/4_clock_tree.rpt $(RESULTS)/clock_tree.rpt
	@grep -E "corner|hold buffers|offset" $(RESULTS)/clock_tree.rpt | grep -v "^#"

# Global routing after the tree and its repair, for comparing placements: overflow and wire from the log,
# the func paths at the slow corner on the routes' wires, the DEF, the wires as SPEF and each net's length
grt: cts
	$(PYTHON) tools/orfs.py grt --work $(ORFS_WORK) --netlist $(NETLIST) --cores $(NUM_CORES) --dont-use '$(LAYOUT_DONT_USE)'
	rm -f $(GRT_TIMING)
	@{ echo "# Global routing, from $(GRT_LOG)"; grep -E "GRT-(9038|9010|0018)|^ *final \|" $(GRT_LOG); } > $(GRT_TIMING)
	TSD_GRT_ODB=$(ORFS_RESULTS)/5_1_grt.odb TSD_SDC=constraints/func.sdc TSD_REPORT=$(GRT_TIMING) \
	  TSD_DEF=$(GRT_DEF) TSD_SPEF=$(GRT_SPEF) TSD_WIRES=$(GRT_WIRES) laypnr -exit -threads $(NUM_CORES) tools/grt_report.tcl
	@grep -E "GRT-9010|^worst|^total" $(GRT_TIMING)

# Global and detailed routing, antennas, the ECO and filler cells, then the routed DEF, every mode's paths at both corners and a picture
route: cts
	/usr/bin/time -f "route: %e s, %M kB" $(PYTHON) tools/orfs.py route --work $(ORFS_WORK) --netlist $(NETLIST) --cores $(NUM_CORES) --dont-use '$(LAYOUT_DONT_USE)'
	rm -f $(ROUTED_TIMING) $(RESULTS)/routed.spef
	cp $(ORFS_WORK)/reports/asap7/tallapoosa_sd/base/5_3_eco.rpt $(RESULTS)/eco.rpt
	@for mode in func bist shift; do \
	  for corner in slow fast; do \
	    env TSD_ROUTED_ODB=$(ORFS_RESULTS)/5_route.odb TSD_CORNER=$$corner TSD_SDC=constraints/$$mode.sdc TSD_SPEF=$(RESULTS)/routed.spef \
	      TSD_REPORT=$(ROUTED_TIMING) $$([ $$mode$$corner = funcslow ] && echo TSD_DEF=$(ROUTED_DEF)) \
	      laypnr -exit -threads $(NUM_CORES) tools/route_report.tcl > $(RESULTS)/route_report_$${mode}_$${corner}.log 2>&1 \
	      || { tail -5 $(RESULTS)/route_report_$${mode}_$${corner}.log; exit 1; }; \
	    grep "^route_report: [a-z]* [a-z]*.sdc" $(RESULTS)/route_report_$${mode}_$${corner}.log; \
	  done; \
	done
	TSD_DEF=$(ROUTED_DEF) TSD_PICTURE=$(ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen openroad -no_init -exit tools/picture.tcl

# Final report, GDS merge and the hand-off database
final: route
	/usr/bin/time -f "final: %e s, %M kB" $(PYTHON) tools/orfs.py finish --work $(ORFS_WORK) --netlist $(NETLIST) --cores $(NUM_CORES) --dont-use '$(LAYOUT_DONT_USE)'
	cmp -s $(ORFS_RESULTS)/6_final.odb $(FINAL_ODB) || cp $(ORFS_RESULTS)/6_final.odb $(FINAL_ODB)
	cmp -s $(ORFS_RESULTS)/6_final.def $(FINAL_DEF) || cp $(ORFS_RESULTS)/6_final.def $(FINAL_DEF)
	cmp -s $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS) || cp $(ORFS_RESULTS)/6_final.gds $(FINAL_GDS)
	@ls -l $(FINAL_ODB) $(FINAL_DEF) $(FINAL_GDS)

# Floorplan and scan check of the placed design
check-floorplan:
	TSD_DEF=$(PLACED_DEF) laypnr -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The same check on a copy with one macro flipped, which must fail
check-floorplan-bad:
	@test -f $(PLACED_DEF) || { echo "check-floorplan-bad: no $(PLACED_DEF); run make place"; exit 1; }
	$(PYTHON) tools/flip_macro.py $(PLACED_DEF) $(RESULTS)/flipped.def
	@TSD_DEF=$(RESULTS)/flipped.def laypnr -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl > $(RESULTS)/flipped_check.txt 2>&1; \
	status=$$?; grep -E "PASS  |FAIL  |check_floorplan:" $(RESULTS)/flipped_check.txt; \
	if [ $$status -ne 0 ] && grep -q "FAIL  macros" $(RESULTS)/flipped_check.txt; then \
	  echo "check-floorplan-bad: PASS, the check refused the DEF with a flipped macro"; \
	else \
	  echo "check-floorplan-bad: FAIL, the check did not fail on the flipped macro"; exit 1; \
	fi

# The same check on the final DEF, with the SLVT share, supplies and routed nets
check-layout:
	TSD_DEF=$(FINAL_DEF) TSD_ROUTED=1 laypnr -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# SLVT cells of the final layout by origin
slvt-classes:
	@TSD_DEF=$(FINAL_DEF) TSD_NETLIST=$(RESULTS)/synth.v TSD_PLACED=$$([ -f $(PLACED_DEF) ] && echo $(PLACED_DEF)) \
	  laypnr -no_init -exit -threads $(NUM_CORES) scripts/slvt_classes.tcl > $(RESULTS)/slvt_classes.txt 2>&1; status=$$?; \
	grep -E "^(slvt_classes:|  )" $(RESULTS)/slvt_classes.txt; exit $$status

# Skew, insertion delay and macro clock offset of the final layout at both corners
check-clock:
	@for corner in slow fast; do \
	  TSD_DEF=$(FINAL_DEF) TSD_SPEF=$(ROUTED_SPEF) TSD_CORNER=$$corner laypnr -no_init -exit -threads $(NUM_CORES) scripts/check_clock.tcl \
	    > $(RESULTS)/check_clock_$$corner.txt 2>&1; status=$$?; \
	  grep -E "PASS  |FAIL  |check_clock:" $(RESULTS)/check_clock_$$corner.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

check-clock-bad:
	@TSD_DEF=$(PLACED_DEF) TSD_SPEF=none TSD_CORNER=slow laypnr -no_init -exit -threads $(NUM_CORES) scripts/check_clock.tcl > $(RESULTS)/check_clock_bad.txt 2>&1; \
	status=$$?; grep -E "PASS  |FAIL  |check_clock:" $(RESULTS)/check_clock_bad.txt; \
	if [ $$status -ne 0 ] && grep -q "FAIL  tree" $(RESULTS)/check_clock_bad.txt; then \
	  echo "check-clock-bad: PASS, the check refused the placed design, which has no clock tree"; \
	else \
	  echo "check-clock-bad: FAIL, the check did not refuse the design without a tree"; exit 1; \
	fi

# Spread of the register clock arrivals in the final layout
clock-extremes:
	@for corner in slow fast; do \
	  TSD_DEF=$(FINAL_DEF) TSD_SPEF=$(ROUTED_SPEF) TSD_CORNER=$$corner laypnr -no_init -exit -threads $(NUM_CORES) scripts/clock_extremes.tcl \
	    > $(RESULTS)/clock_extremes_$$corner.txt 2>&1; status=$$?; \
	  grep -E "^(clock_extremes:|  )" $(RESULTS)/clock_extremes_$$corner.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Setup and hold at the SRAM inputs of the final layout, with their derated checks, in every mode at both corners
MACRO_CHECKS_DIR = $(RESULTS)/macro_checks
MACRO_CHECKS_BAD_DIR = $(RESULTS)/macro_checks_bad

# Run the sessions one mode and corner at a time into folder $(1), with the constraints of folder $(2)
# A session passes only with status 0 and its own PASS line, so that a crash or a cut log fails it.
define macro_sessions
failed=""; for mode in func bist shift; do \
  for corner in slow fast; do \
    log=$(1)/$${mode}_$$corner.txt; start=$$(date +%s); \
    TSD_DEF=$(FINAL_DEF) TSD_SPEF=$(ROUTED_SPEF) TSD_MODE=$$mode TSD_CORNER=$$corner TSD_CONSTRAINTS=$(2) \
      TSD_PATHS=$(1)/paths_$${mode}_$$corner.txt laypnr -no_init -exit -threads $(NUM_CORES) scripts/macro_checks.tcl > $$log 2>&1; \
    status=$$?; grep -E "PASS  |FAIL  |macro_checks:" $$log || tail -5 $$log; \
    echo "macro_checks: $$mode $$corner took $$(( $$(date +%s) - start )) s"; \
    [ $$status -eq 0 ] && grep -q "^macro_checks: PASS" $$log || failed="$$failed $$mode/$$corner"; \
  done; \
done
endef

macro-checks:
	@for file in $(FINAL_DEF) $(ROUTED_SPEF); do [ -f $$file ] || { echo "macro-checks: FAIL, no $$file; run make final"; exit 1; }; done
	@rm -rf $(MACRO_CHECKS_DIR) && mkdir -p $(MACRO_CHECKS_DIR)
	@$(call macro_sessions,$(MACRO_CHECKS_DIR),constraints); \
	if [ -n "$$failed" ]; then echo "macro-checks: FAIL in$$failed"; exit 1; fi; \
	echo "macro-checks: PASS, func, bist and shift at the slow and fast corners"

# The same on a copy of the constraints without the macros' check derates, which must fail on the check values alone
macro-checks-bad:
	@for file in $(FINAL_DEF) $(ROUTED_SPEF); do [ -f $$file ] || { echo "macro-checks-bad: FAIL, no $$file; run make final"; exit 1; }; done
	@rm -rf $(MACRO_CHECKS_BAD_DIR) && mkdir -p $(MACRO_CHECKS_BAD_DIR)/constraints
	@cp constraints/*.sdc $(MACRO_CHECKS_BAD_DIR)/constraints/
	@sed -i '/set_timing_derate .*-cell_check/d' $(MACRO_CHECKS_BAD_DIR)/constraints/common.sdc
	@removed=$$(diff constraints/common.sdc $(MACRO_CHECKS_BAD_DIR)/constraints/common.sdc | grep -c "^< "); \
	if [ $$removed -ne 2 ]; then echo "macro-checks-bad: FAIL, $$removed check derate lines removed from the copy, 2 expected"; exit 1; fi
	@$(call macro_sessions,$(MACRO_CHECKS_BAD_DIR),$(MACRO_CHECKS_BAD_DIR)/constraints); \
	missed=""; for mode in func bist shift; do for corner in slow fast; do \
	  log=$(MACRO_CHECKS_BAD_DIR)/$${mode}_$$corner.txt; \
	  grep -q "^macro_checks: FAIL" $$log && grep -q "FAIL  fakeram_256x64 checks .*setup [0-9.]* ps, Liberty [0-9.]* ps, ratio 1.000; hold [0-9.]* ps, Liberty [0-9.]* ps, ratio 1.000" $$log \
	    && grep -q "FAIL  fakeram7_128x64 checks .*setup [0-9.]* ps, Liberty [0-9.]* ps, ratio 1.000; hold [0-9.]* ps, Liberty [0-9.]* ps, ratio 1.000" $$log \
	    || missed="$$missed $$mode/$$corner"; \
	done; done; \
	if [ -z "$$missed" ]; then \
	  echo "macro-checks-bad: PASS, every mode and corner failed on the check values of both macro types without the check derates"; \
	else \
	  echo "macro-checks-bad: FAIL, no check value failure in$$missed"; exit 1; \
	fi
