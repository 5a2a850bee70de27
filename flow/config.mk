# Tallapoosa-SD layout settings

# Design
export PLATFORM = asap7
export DESIGN_NAME = tallapoosa_sd
export DESIGN_NICKNAME = tallapoosa_sd
export SYNTH_NETLIST_FILES = $(TSD_NETLIST)
export SDC_FILE = $(TSD_ROOT)/constraints/flow.sdc
export TSD_SDC_FILE = $(SDC_FILE)

# Libraries
# The first threshold gives taps, ties and fillers; synthesis mixes all three.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Floorplan
# Outline frozen at RTL freeze 2: the placed design of run R19, in the outline of release 1.1, holds 42,742 um2 of
# cells, taps and macros, which at 66% need 64,761 um2 of core; at 3:2 on the row and site grid that is
# 311.85 x 207.90 um (770 rows, 5,775 sites). The macro columns reach 203 um with their halo. A margin of
# 2.16 um to the die.
export DIE_AREA = 0 0 316.17 212.22
export CORE_AREA = 2.16 2.16 314.01 210.06
export PRE_FLOORPLAN_TCL = $(TSD_ROOT)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(TSD_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(TSD_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TSD_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TSD_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(TSD_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.70
# Timing-driven placement keeps its net weights but not its trial repairs, which turned some 17,000 LVT and SLVT
# cells into RVT on slack that the final wires then took back.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(TSD_ROOT)/flow/scan_stitch.tcl
# Units held in regions by data flow during global placement, only with TSD_PLACE_GUIDE = 1
export TSD_PLACE_GUIDE ?= 0
ifeq ($(TSD_PLACE_GUIDE),1)
export PRE_GLOBAL_PLACE_TCL = $(TSD_ROOT)/flow/place_guide.tcl
export PRE_RESIZE_TCL = $(TSD_ROOT)/flow/place_guide_remove.tcl
endif
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TSD_ROOT)/flow/dont_use.tcl

# Clock tree
# The tree's step skips its own repair; the hook reads the SDC again with the tree built and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TSD_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(TSD_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# The trunk gets its own rule after repair, so the builder applies none.
# The tree keeps to one buffer family, and it took the LVT one for the netlist of RTL freeze 2, which added 13% of
# latency (insertion up to 399 ps of the 400 allowed, run R20); release 1.1's tree had taken the SLVT one.
export CTS_ARGS = -max_skew 30 -max_sink_slew 60 -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export MIN_CLK_ROUTING_LAYER = M5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TSD_ROOT)/flow/pre_global_route.tcl

# ECO
# The last hold and setup misses are repaired on the extracted routed wires, ahead of the filler cells.
export PRE_FILLCELL_TCL = $(TSD_ROOT)/flow/eco.tcl

# Reports
export PRE_FINAL_REPORT_TCL = $(TSD_ROOT)/flow/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
