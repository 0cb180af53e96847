# corrector partition

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = corrector
export DESIGN_NICKNAME = corrector
export PLATFORM = asap7

# Netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/corrector.func.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Libraries: flops RVT, logic LVT and SLVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# The core is 1844 sites by 319 rows (99.6 x 86.1 um), sized for 54%
# utilization after routing. The die adds 1.08 um all round, so the M6
# straps stop short of the pins.
export CORE_AREA = 1.08 1.08 100.656 87.21
export DIE_AREA = 0 0 101.736 88.29
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/corrector/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/corrector/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/corrector/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk 0 4
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/report_placement.tcl

export SKIP_REPORT_METRICS = 1

# Clock tree
# LVT buffers only: an RVT tree is about a quarter slower at SS. Repair waits
# for the hook, which reads the constraints again once the tree is built.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)

# Repair margins
# Hold inside the block reads a few ps worse in flat timing than alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 12
