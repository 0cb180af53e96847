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
