# Top layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_BUILD := $(PROJECT_DIR)/build/flow/top
PARTITION_VIEWS := $(PROJECT_DIR)/build/flow/port/views
MEMORIES := fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64

export DESIGN_NAME = mesquite_top
export DESIGN_NICKNAME = mesquite_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Corners; the memories have a typical view only, which serves both
export CORNER = WC
export CORNERS = slow fast
MEMORY_LIBS = $(foreach name,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_VIEWS)/mesquite_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_VIEWS)/mesquite_port_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION_VIEWS)/mesquite_port_typical.lib
export ADDITIONAL_LEFS = $(foreach name,$(MEMORIES),$(PLATFORM_DIR)/lef/$(name).lef) $(PARTITION_VIEWS)/mesquite_port.lef

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/mesquite_top.func.sdc

# Floorplan, macros and grid
include $(LEVEL_BUILD)/floorplan/floorplan.mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/bar_cells.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_top.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/pins.tcl

# Placement and scan
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/repair_setup.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/clock_mux_place.tcl
export CLOCK_PORTS = core_clk scan_clk port_clk_0 port_clk_1 port_clk_2 port_clk_3 port_clk_4 port_clk_5 port_clk_6 port_clk_7 ring_clk
export SCAN_CHAINS = 8
export SCAN_MAX_FLOPS = 2000
export SCAN_TREE_ROOTS = core_clk port_clk_0 port_clk_1 port_clk_2 port_clk_3 port_clk_4 port_clk_5 port_clk_6 port_clk_7 ring_clk
export SCAN_REPORT = $(LEVEL_BUILD)/place/scan_chains.txt

# Checks
export BLOCK_ASYNC_PINS = rst_core_n rst_port_n rst_ring_n

# Clock tree: memories join the register tree once it is built, and repair
# waits for the constraints to be read again on the built tree
export PROJECT_FLOW = $(PROJECT_DIR)/flow
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts_top.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/clock_layers_top.tcl
export TREE_TUNE_TCL = $(PROJECT_DIR)/tools/tree_tune.tcl
export LEVEL_SDC = $(SDC_FILE)
export LEVEL_SHIFT_SDC = $(PROJECT_DIR)/constraints/mesquite_top.shift.sdc
# Inputs are held to the mean arrival of the top's own registers here, and to the earlier mean over
# the partitions' registers too in flat timing, so hold gets 10 ps more than at the partition. With the
# partitions' shorter trees (run 016) that mean lies about 26 ps earlier, and two host inputs missed hold
# by 6.4 ps flat, so the host inputs get 15 ps more again (a margin of 35 ps everywhere took the hold
# cells to 14.6% of the area)
export HOLD_SLACK_MARGIN = 20
export HOST_INPUT_HOLD_MARGIN = 15
export HOLD_DELAY_CELLS = 1

# Routing and finish
# The platform has no metal fill rules, so fill stops at filler cells. The
# register files have no layout, and the partition's comes from its own run.
export USE_FILL = 0
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/mesquite_port.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl
