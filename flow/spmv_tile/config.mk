export DESIGN_NAME = spmv_tile
export DESIGN_NICKNAME = spmv_tile
export PLATFORM = asap7

TILE_DIR = flow/spmv_tile

# sources, as the design description lists them
TILE_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spmv_tile.json"))["files"]))')
TILE_PARTITION_SOURCES = rtl/lane/% rtl/common/spmv_xbank.sv rtl/common/spmv_replay_ram.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/spmv_tile/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 888

# macros: the accumulator banks and the partition
TILE_LANE_VIEWS ?= build/spmv_lane/results/asap7/spmv_lane/base
TILE_LANE_LEF = $(TILE_LANE_VIEWS)/spmv_lane.lef
TILE_LANE_SLOW_LIB = $(TILE_LANE_VIEWS)/spmv_lane_slow.lib
TILE_LANE_FAST_LIB = $(TILE_LANE_VIEWS)/spmv_lane_fast.lib
TILE_BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_LANE_LEF)

# The partition's Liberty view stands for it where it exists, and its RTL is
# left out. Without the view, as in a clean checkout, synthesis reads the
# partition's RTL as a black box of its ports, which gives the same netlist.
# Its x banks and replay buffers then need their views to elaborate, although
# none of them reaches the netlist. Only the netlist can be built so.
ifneq ($(wildcard $(TILE_LANE_SLOW_LIB)),)
export VERILOG_FILES = $(filter-out $(TILE_PARTITION_SOURCES),$(TILE_SOURCES))
export ADDITIONAL_LIBS = $(TILE_BANK_LIB) $(TILE_LANE_SLOW_LIB)
else
export VERILOG_FILES = $(TILE_SOURCES)
export SYNTH_BLACKBOXES = spmv_lane
export SYNTH_CANONICALIZE_TCL = $(TILE_DIR)/blackbox.tcl
export ADDITIONAL_LIBS = $(TILE_BANK_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
endif
export GDS_ALLOW_EMPTY = fake.*

# corners: the bank view is typical only and joins both lists
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_BANK_LIB) $(TILE_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_BANK_LIB) $(TILE_LANE_FAST_LIB)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Each spine keeps its own registers. Flat synthesis would otherwise merge the
# four copies of the reset and injection-count registers into one.
export SYNTH_KEEP_MODULES = $(foreach lane,0 1 2 3,spmv_spine$$spmv_tile.u_spine$(lane))

# floorplan
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan.tcl
export FOOTPRINT_TCL = $(TILE_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TILE_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(TILE_DIR)/channels.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_DIR)/grid_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/scan.tcl
export PLACE_DENSITY = 0.60

# Clock wires are estimated on M5, where the tree's long branches run. The
# platform's clock estimate is 2.7 times M5's resistance and builds a tree that
# does not hold once routed.
export LAYER_PARASITICS_FILE = flow/lib/parasitics.tcl

# clock tree: the partitions join the tree after it is built, and the repair
# waits for the constraints read again on the built tree
export PRE_CTS_TCL = $(TILE_DIR)/clock_setup.tcl
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 25
# Tree wires are cut by a buffer every 40 um, which the builder then balances.
# Long unbuffered branches, such as those up the spine channels, scale with the
# wire and not with the corner, and reached the spine registers late at FF only.
export CTS_BUF_DISTANCE = 40
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC = constraints/spmv_tile/flow.sdc
export TILE_LANE_REPORTS ?= build/spmv_lane/reports/asap7/spmv_lane/base
export POST_CTS_TCL = $(TILE_DIR)/clock.tcl

# Hold repair keeps the tile's 3 ps hold target at FF and 4 ps for the step from
# global-route to extracted parasitics.
export HOLD_SLACK_MARGIN = 7

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TILE_DIR)/global_route.tcl

# final report: the mesh layers need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(TILE_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(TILE_DIR)/final.tcl

# the partitions' layout goes into the tile's GDS
export ADDITIONAL_GDS = $(TILE_LANE_VIEWS)/6_final.gds
