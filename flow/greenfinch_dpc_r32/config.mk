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

# Partition clock leaves. The common BUFx3 with u_corr4 and u_corr5 on
# BUFx2 left the top laid out with hresp's reset mask (run record, Releases
# 3.2 and 2.2, second layout) with its pins from 239.2 ps (u_corr3) to
# 259.8 ps (u_corr5) flat at SS, a spread of 20.7 ps against the plan's
# 20 ps, and the partitions' sinks at a mean of 397.7 ps, 32.6 ps before the
# spine's latest sink, a register file's clock pin at 430.4 ps (plan 30 ps).
# In a flat timing session of both levels on that routed top (same
# netlists, extraction and derates as the flat clock check), BUFx2 on all
# eight leaves put the pins from 246.9 to 259.8 ps (12.9 ps) and the mean at
# 406.1 ps, 24.3 ps from the spine's latest sink and 22.8 ps from its
# earliest. BUFx2 is the weakest buffer, so no leaf choice moves the
# partitions later.
export PARTITION_CLOCK_DRIVER_CELL = BUFx2_ASAP7_75t_L
export PARTITION_CLOCK_CELLS =
