# Hand-off views: GDS, netlist, LEF abstract, Liberty per corner, SPEF, SDC and the BIST map

HANDOFF_DIR = build/handoff

.PHONY: handoff

# Each corner is written in a session of its own: with both corners loaded, a fast view can take the slow delays.
handoff: final
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/tallapoosa_sd.gds
	cp $(RESULTS)/routed.spef $(HANDOFF_DIR)/tallapoosa_sd.spef
	cp constraints/common.sdc constraints/func.sdc constraints/bist.sdc constraints/shift.sdc $(HANDOFF_DIR)/
	TSD_DEF=$(FINAL_DEF) TSD_NETLIST=$(HANDOFF_DIR)/tallapoosa_sd.v openroad -no_init -exit scripts/write_netlist.tcl \
	  > $(HANDOFF_DIR)/netlist.log 2>&1 || { tail -5 $(HANDOFF_DIR)/netlist.log; exit 1; }
	@for corner in slow fast; do \
	  env TSD_ROUTED_ODB=$(ORFS_RESULTS)/6_final.odb TSD_CORNER=$$corner TSD_SPEF=$(RESULTS)/routed.spef \
	    TSD_SDC=constraints/views.sdc TSD_LIB=$(HANDOFF_DIR)/tallapoosa_sd_$$corner.lib \
	    $$([ $$corner = slow ] && echo TSD_LEF=$(HANDOFF_DIR)/tallapoosa_sd.lef) \
	    laypnr -exit -threads $(NUM_CORES) tools/handoff.tcl > $(HANDOFF_DIR)/views_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	  grep "^handoff:" $(HANDOFF_DIR)/views_$$corner.log; \
	done
	$(PYTHON) scripts/bist_map.py $(FINAL_DEF) $(HANDOFF_DIR)/bist_map.csv
	@ls -l $(HANDOFF_DIR)
