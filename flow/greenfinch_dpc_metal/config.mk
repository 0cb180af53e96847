# greenfinch_dpc top, release 2.1: release 2.0's routed top, unchanged,
# finished again by the stock final report and GDS merge with the ECO
# partition's views and GDS

include $(dir $(lastword $(MAKEFILE_LIST)))../greenfinch_dpc_compact/config.mk

export DESIGN_NICKNAME = greenfinch_dpc_metal

# The ECO partition's timing views and LEF (its LEF is release 2.0's, byte
# for byte) for the final report
VIEWS_DIR := $(PROJECT_DIR)/build/flow/corrector_metal/views

# GDS merge: the ECO partition's GDS in place of release 2.0's
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/corrector_metal/final/corrector.gds
