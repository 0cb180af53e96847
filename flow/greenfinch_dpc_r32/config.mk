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
