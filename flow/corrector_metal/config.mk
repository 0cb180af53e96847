# corrector partition, release 2.1: release 2.0's compact layout with the
# metal-only ECO, finished by the stock final report and GDS merge

include $(dir $(lastword $(MAKEFILE_LIST)))../corrector_compact/config.mk

export DESIGN_NICKNAME = corrector_metal

# ECO routing: the changed nets' guides keep to ECO_LAYERS, and the
# detailed router keeps the partition's own range
export ECO_LAYERS = M2-M4
export ECO_ROUTE_LAYERS = M2-M6
