# Hand-off views: GDS, netlist, SDC per mode, LEF abstract, Liberty per corner for every mode, SPEF and the BIST map

HANDOFF_DIR = build/handoff
HANDOFF_RAW = $(HANDOFF_DIR)/raw
HANDOFF_MODES = func bist shift
HANDOFF_CORNERS = slow fast

.PHONY: handoff handoff-views

handoff: final
	@$(MAKE) --no-print-directory handoff-views

# The views of the layout in $(RESULTS) as it stands, without a look at the flow's stamps
# Each corner's views are written in a session of its own: with both corners loaded, a fast view can take the slow delays.
# A model is written in every mode, and the func model is handed off only if it bounds the others arc by arc.
handoff-views:
	@for file in $(FINAL_DEF) $(FINAL_GDS) $(ORFS_RESULTS)/6_final.odb $(RESULTS)/routed.spef; do \
	  [ -f $$file ] || { echo "handoff: FAIL, no $$file; run make final"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_RAW)
	@sum=$$(sha256sum $(FINAL_DEF) | cut -c1-16) && [ -n "$$sum" ] && echo "final.def sha256 $$sum" > $(HANDOFF_RAW)/layout.txt
	@echo "handoff: layout $$(cat $(HANDOFF_RAW)/layout.txt)"
	cp $(FINAL_GDS) $(HANDOFF_DIR)/tallapoosa_sd.gds
	cp $(RESULTS)/routed.spef $(HANDOFF_DIR)/tallapoosa_sd.spef
	TSD_DEF=$(FINAL_DEF) TSD_NETLIST=$(HANDOFF_DIR)/tallapoosa_sd.v openroad -no_init -exit scripts/write_netlist.tcl \
	  > $(HANDOFF_RAW)/netlist.log 2>&1 || { tail -5 $(HANDOFF_RAW)/netlist.log; exit 1; }
	@for mode in $(HANDOFF_MODES); do \
	  env TSD_DEF=$(FINAL_DEF) TSD_SPEF=$(RESULTS)/routed.spef TSD_MODE=$$mode TSD_LAYOUT="$$(cat $(HANDOFF_RAW)/layout.txt)" \
	    TSD_SDC_OUT=$(HANDOFF_DIR)/tallapoosa_sd_$$mode.sdc TSD_VIEWS_OUT=$(HANDOFF_RAW)/views_$$mode.sdc \
	    laypnr -exit -threads $(NUM_CORES) scripts/handoff_sdc.tcl > $(HANDOFF_RAW)/sdc_$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF_RAW)/sdc_$$mode.log; exit 1; }; \
	  grep "^handoff_sdc:" $(HANDOFF_RAW)/sdc_$$mode.log; \
	done
	@TSD_NETLIST=$(HANDOFF_DIR)/tallapoosa_sd.v TSD_SDCS="$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/tallapoosa_sd_$(mode).sdc)" \
	  sta -no_init -exit scripts/read_sdc_check.tcl > $(HANDOFF_RAW)/read_sdc_check.log 2>&1; status=$$?; \
	  grep "^read_sdc_check:" $(HANDOFF_RAW)/read_sdc_check.log || tail -5 $(HANDOFF_RAW)/read_sdc_check.log; \
	  [ $$status -eq 0 ] || { echo "handoff: FAIL, a handed-off SDC does not read alone"; exit 1; }
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  env TSD_ROUTED_ODB=$(ORFS_RESULTS)/6_final.odb TSD_CORNER=$$corner TSD_SPEF=$(RESULTS)/routed.spef \
	    TSD_SDC=$(HANDOFF_RAW)/views_$$mode.sdc TSD_LIB=$(HANDOFF_RAW)/$${mode}_$$corner.lib \
	    TSD_LIBRARY=tallapoosa_sd$$([ $$mode = func ] || echo _$$mode)_$$corner \
	    $$([ $$mode$$corner = funcslow ] && echo TSD_LEF=$(HANDOFF_RAW)/abstract.lef) \
	    laypnr -exit -threads $(NUM_CORES) tools/handoff.tcl > $(HANDOFF_RAW)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_RAW)/views_$${mode}_$$corner.log; exit 1; }; \
	  grep "^handoff:" $(HANDOFF_RAW)/views_$${mode}_$$corner.log; \
	done; done
	@for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) readback/model_bound.py $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_RAW)/$(mode)_$$corner.lib) || exit 1; \
	  $(PYTHON) scripts/lib_header.py $(HANDOFF_RAW)/func_$$corner.lib $(HANDOFF_RAW)/views_func.sdc func $$corner \
	    "$$(cat $(HANDOFF_RAW)/layout.txt)" $(HANDOFF_DIR)/tallapoosa_sd_$$corner.lib $(filter-out func,$(HANDOFF_MODES)) || exit 1; \
	done
	$(PYTHON) scripts/lef_order.py $(HANDOFF_RAW)/abstract.lef doc/interface.rst $(FINAL_DEF) $(HANDOFF_DIR)/tallapoosa_sd.lef \
	  "$$(cat $(HANDOFF_RAW)/layout.txt)"
	$(PYTHON) scripts/bist_map.py $(FINAL_DEF) $(HANDOFF_DIR)/bist_map.csv
	@column -s, -t $(HANDOFF_DIR)/bist_map.csv
	@ls -l $(HANDOFF_DIR)
