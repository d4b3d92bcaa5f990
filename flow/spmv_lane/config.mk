export DESIGN_NAME = spmv_lane
export DESIGN_NICKNAME = spmv_lane
export PLATFORM = asap7

LANE_DIR = flow/spmv_lane

# sources, as the design description lists them, read from LANE_RTL in place of rtl
LANE_RTL ?= rtl
LANE_SOURCES ?= $(patsubst rtl/%,$(LANE_RTL)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spmv_lane.json"))["files"]))'))
export VERILOG_FILES = $(LANE_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/spmv_lane/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# macros
LANE_MACROS = fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners: the SRAM views are typical only and join both lists
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# wire estimates
export LAYER_PARASITICS_FILE = flow/lib/parasitics.tcl

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export PRE_FLOORPLAN_TCL = $(LANE_DIR)/die_size.tcl
export FOOTPRINT_TCL = $(LANE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_DIR)/scan.tcl
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LANE_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/scan.tcl
export POST_RESIZE_TCL = flow/lib/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/global_connect.tcl

# clock tree
# Sink clusters of 16 within 25 um: the default clusters of 30 within 50 um left
# the ungated registers' leaves up to 75 ps apart.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(LANE_DIR)/clock_setup.tcl
export LANE_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_DIR)/clock.tcl

# 6 ps of hold margin for flat timing, and 4 ps for the step from global-route
# to extracted parasitics, which took 3 ps of hold in the first routed run
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(LANE_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_DIR)/global_route.tcl

# final
export POST_FINAL_REPORT_TCL = $(LANE_DIR)/final.tcl
