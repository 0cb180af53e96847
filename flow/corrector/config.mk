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
# The core is 1926 sites by 319 rows (104.0 x 86.1 um), sized for 54%
# utilization after routing. The die adds 1.08 um all round, so the M6
# straps stop short of the pins.
export CORE_AREA = 1.08 1.08 105.084 87.21
export DIE_AREA = 0 0 106.164 88.29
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
