# greenfinch_dpc top, release 3.1: the 1.25 GHz grade with gated SRAM clocks, on release 3.0's scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
VIEWS_DIR := $(PROJECT_DIR)/build/flow/corrector_lp/views

export DESIGN_NAME = greenfinch_dpc
export DESIGN_NICKNAME = greenfinch_dpc_lp
export PLATFORM = asap7

# Netlist and constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/greenfinch_dpc_speed.func.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Libraries: flops RVT, logic LVT and SLVT, and the routed partition's views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/flow/macros/fakeregfile_128x64.lef $(VIEWS_DIR)/corrector.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(VIEWS_DIR)/corrector_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(VIEWS_DIR)/corrector_ff.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(VIEWS_DIR)/corrector_ss.lib

# Floorplan
# Two columns of four partitions (110.9 x 81.0 um, 1.08 um wider than
# release 2.0's) with 10.08 um channels and a 50.0 um spine make a core of
# 5034 sites by 1312 rows (271.8 x 354.2 um). The die adds 1.08 um all
# round: 274.0 x 356.4 um, 97,652 um2, 1.30 times as tall as wide. The port
# fields at the spine's two ends take the spine's width less 1 um on each
# side.
export CORE_AREA = 1.08 1.08 272.916 355.32
export DIE_AREA = 0 0 273.996 356.4
export PIN_FIELD_WIDTH = 48.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/greenfinch_dpc/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/greenfinch_dpc/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/greenfinch_dpc_compact/pdn.tcl

# Placement
# Chains 0 to 31 take a share of the spine's clk flops ahead of their
# partition, so that every clk chain is about as long; 32 to 35 are the
# spine's own, 36 is on hclk. No chain may end on the first stage of a
# synchronizer.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/greenfinch_dpc_speed/global_place.tcl
export SCAN_CHAINS = clk 32 4 hclk 36 1
export SCAN_BLOCK_CHAINS = clk 0 32
export SCAN_BLOCK_FLOPS = 729
export SCAN_NOT_LAST = *.meta*
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
# The spine gains about a seventh of its cells in repair after the spares
# are counted at global placement, so they are sized for 1% of the routed
# count.
export SPARE_SHARE = 0.0115
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/greenfinch_dpc_speed/detail_place.tcl

export SKIP_REPORT_METRICS = 1

# Clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
# The tree builder spends skew on the data paths unless a limit bounds it.
# Unbounded, it put the south partitions' clock pins up to 44 ps after the
# north ones and spread the spine's sinks over 65 ps, against the plan's
# 20 ps spread and 30 ps from the partitions' mean (flat, at sign-off).
# CTS_ARGS replaces the flow's own arguments, so the buffer list is repeated.
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 25
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare_gated.tcl
export SRAM_GATE_CELL = ICGx4_ASAP7_75t_R
export POST_CTS_TCL = $(FLOW_DIR)/greenfinch_dpc_speed/cts_finish.tcl
# Release 1.0 delays every partition clock pin by one buffer. Here that put
# the pins 276 ps after the clock port, against the plan's 270, while the
# partitions' flops already sat within 26 ps of the spine's, so the compact
# top has none.
export PARTITION_CLOCK_DELAY_CELL =
# All eight register file clock buffers landed on one parent net, whose
# wires to them slowed that net's leaves and the register files by 20 ps
# (the spine's latest sinks), so they get a branch of their own. Each 25 fF
# clock pin is a leaf's load, so its buffer is the tree's largest.
export SRAM_CLOCK_BRANCH = 1
export SRAM_CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_L
# Without the delay buffer the partitions' flops sit 14 ps ahead of the
# spine's mean. A weaker cell on the leaf that drives each partition clock
# pin moves all eight by about 11 ps, into the middle of the window that the
# 270 ps port budget and the spine's latest sinks leave.
export PARTITION_CLOCK_DRIVER_CELL = BUFx3_ASAP7_75t_L
# Cells of their own for the partitions whose pins the common cell leaves
# early or late. Release 3.0's choice (u_corr4 and u_corr7 BUFx4f, u_corr6
# BUFx6f) left release 3.1's pins from 191.4 ps (u_corr2) to 216.0 ps
# (u_corr7) flat at SS, a spread of 24.6 ps against the plan's 20 ps. Each
# leaf was tried with each buffer size on that routed top in a flat timing
# session of both levels (same netlists, extraction and derates as the flat
# clock check): u_corr2 on a BUFx2 and u_corr4 to u_corr7 on BUFx6f put
# the pins from 198.6 to 211.5 ps (13.0 ps). The BUFx2's slew at u_corr2's
# pin is 67 ps at SS, where the BUFx3's is 48 ps.
export PARTITION_CLOCK_CELLS = u_corr2:BUFx2_ASAP7_75t_L u_corr4:BUFx6f_ASAP7_75t_L u_corr5:BUFx6f_ASAP7_75t_L \
  u_corr6:BUFx6f_ASAP7_75t_L u_corr7:BUFx6f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC = $(SDC_FILE)
# The crossing's local reset flop takes rst_n through the bypass in shift
# mode. Its clock comes 35 ps after the port registers' that the port's
# input delay follows, and the first release 3.1 top missed hold at FF there
# by 5.9 ps (release 3.0 kept 11.8 ps), so it gets the delay chain too.
export RESET_DELAY_PINS = u_rst_sync.stages*/RESETN u_hrst_sync.stages*/RESETN u_ahb.u_sync_answer.q*/D \
  u_ahb.early*/D u_cross.reset_n*/D
export RESET_DELAY_CELL = HB4xp67_ASAP7_75t_L
export RESET_DELAY_STAGES = 4
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
export INPUT_DELAY_PORTS = hresetn
export INPUT_DELAY_CELL = HB4xp67_ASAP7_75t_L

# Repair margins
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 12

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/upper_layer_rc.tcl

# GDS merge: the routed partition's own GDS, and no layout for the register
# files, whose kit views are abstracts only
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/corrector_lp/final/corrector.gds
export GDS_ALLOW_EMPTY = fake.*
