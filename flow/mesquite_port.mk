# Port partition layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_BUILD := $(PROJECT_DIR)/build/flow/port

export DESIGN_NAME = mesquite_port
export DESIGN_NICKNAME = mesquite_port
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/mesquite_port.func.sdc

# Floorplan
include $(LEVEL_BUILD)/floorplan/floorplan.mk
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(PROJECT_DIR)/flow/pdn_port.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/bar_cells.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(LEVEL_BUILD)/floorplan/pins.tcl

# Placement and scan
export PLACE_DENSITY = 0.64
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/repair_setup.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/port_buffers.tcl
export CLOCK_PORTS = core_clk port_clk ring_clk
export SCAN_CHAINS = 4
export SCAN_MAX_FLOPS = 2000
export SCAN_TREE_ROOTS = core_clk port_clk ring_clk
export SCAN_REPORT = $(LEVEL_BUILD)/place/scan_chains.txt

# Clock tree: repair waits for the constraints to be read again on the built tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export PROJECT_FLOW = $(PROJECT_DIR)/flow
export HOLD_SLACK_MARGIN = 10

# Routing and finish
# The platform has no metal fill rules, so fill stops at filler cells
export USE_FILL = 0
export SKIP_REPORT_METRICS = 1
