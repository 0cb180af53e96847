# greenfinch_dpc top, release 2.2: release 2.0's top with the spine's
# mended freshness test and AHB reset, laid out again from RTL on release
# 2.0's scripts and settings with release 2.1's partition

include $(dir $(lastword $(MAKEFILE_LIST)))../greenfinch_dpc_compact/config.mk

export DESIGN_NICKNAME = greenfinch_dpc_r22

# Release 2.1's partition: its LEF is release 2.0's, byte for byte, and its
# timing views and GDS are those of its metal-only change
VIEWS_DIR := $(PROJECT_DIR)/build/flow/corrector_metal/views
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/corrector_metal/final/corrector.gds

# Clock tree
export POST_CTS_TCL = $(FLOW_DIR)/greenfinch_dpc_r22/cts_finish.tcl

# Partition clock pins. The first release 2.2 top put the spine's latest
# sink, a register file's clock pin at 410.3 ps, 42.3 ps after the mean of
# the partitions' sinks (flat at SS), against the plan's 30 ps. A buffer in
# front of every partition clock pin moves all eight later, and stronger
# leaves for the four southern partitions close their spread. A BUFx2 there
# overshot on the second top (the partitions' mean 31.6 ps after the
# earliest spine sink). Tried on that routed top in a flat timing session of
# both levels (same netlists, extraction and derates as the flat clock
# check), a BUFx3 delay cell with the common BUFx3 leaf, BUFx6f on u_corr4
# and u_corr5 and BUFx12f on u_corr6 and u_corr7 put the pins from 230.6 to
# 238.8 ps and the partitions' mean 21.1 ps after the earliest spine sink
# and 16.2 ps before the latest.
export PARTITION_CLOCK_DELAY_CELL = BUFx3_ASAP7_75t_L
export PARTITION_CLOCK_CELLS = u_corr4:BUFx6f_ASAP7_75t_L u_corr5:BUFx6f_ASAP7_75t_L \
  u_corr6:BUFx12f_ASAP7_75t_L u_corr7:BUFx12f_ASAP7_75t_L
