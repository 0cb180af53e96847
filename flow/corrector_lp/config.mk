# corrector partition, release 3.1: the 1.25 GHz grade with gated SRAM clocks

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = corrector
export DESIGN_NICKNAME = corrector_lp
export PLATFORM = asap7

# Netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/corrector_speed.func.sdc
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
# The core is 2024 sites by 296 rows (109.3 x 79.9 um), sized for 54%
# utilization after routing with the spares. Release 2.0's 2004 sites gave
# 54.53% with the speed grade's netlist, which synthesis and repair make 1%
# larger at 800 ps, so the core is 20 sites wider. The die adds 1.08 um on
# the pin edge, so the M6 straps stop short of the pins, and 0.54 um on the
# others: 110.9 x 81.0 um, 8,984 um2.
export CORE_AREA = 0.54 0.54 109.836 80.46
export DIE_AREA = 0 0 110.916 81.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/corrector/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/corrector_compact/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/corrector/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/corrector_compact/global_place.tcl
export SCAN_CHAINS = clk 0 4
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/corrector_compact/detail_place.tcl

export SKIP_REPORT_METRICS = 1

# Clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare_gated.tcl
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_R
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair_gated.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)

# Repair margins
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 12
