# greenfinch_dpc top, release 3.2: release 3.1's top with the spine's
# mended freshness test and AHB reset, laid out again from RTL on release
# 3.1's scripts and settings with release 3.1's partition

include $(dir $(lastword $(MAKEFILE_LIST)))../greenfinch_dpc_lp/config.mk

export DESIGN_NICKNAME = greenfinch_dpc_r32

# Clock tree
export POST_CTS_TCL = $(FLOW_DIR)/greenfinch_dpc_r32/cts_finish.tcl

# The hub's local reset flop takes rst_n through the bypass in shift mode,
# and the first release 3.2 top kept only 2.7 ps of hold there at FF
# (release 3.1: more than 11 ps), so it gets the delay chain too.
export RESET_DELAY_PINS = u_rst_sync.stages*/RESETN u_hrst_sync.stages*/RESETN u_ahb.u_sync_answer.q*/D \
  u_ahb.early*/D u_cross.reset_n*/D u_hub.reset_n*/D

# Partition clock leaves. Release 3.1's cells left the first release 3.2
# top's pins from 204.9 ps (u_corr4) to 238.7 ps (u_corr2) flat at SS, a
# spread of 33.8 ps against the plan's 20 ps. Each leaf was tried with each
# buffer size on that routed top in a flat timing session of both levels
# (same netlists, extraction and derates as the flat clock check): the
# common BUFx3 with u_corr4 and u_corr5 on BUFx2 put the pins from 223.0 to
# 227.6 ps, and the partitions' sinks late enough for the spine's latest
# sink (396.6 ps) to stay within 30 ps of their mean.
export PARTITION_CLOCK_CELLS = u_corr4:BUFx2_ASAP7_75t_L u_corr5:BUFx2_ASAP7_75t_L
