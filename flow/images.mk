# Pictures for the README and the documents

.PHONY: image-floorplan image-floorplan-compact image-floorplan-speed image-floorplan-lp image-routed-lp
.PHONY: image-floorplan-r32 image-floorplan-r22

# Floorplan of a routed top: partitions, spine and register files over the
# signal wiring, without the power grid
# $(call floorplan_image_rule,LEVEL,VIEWS_VARIABLE,PNG), where VIEWS_VARIABLE
# names the variable of the partition's views folder, set later in the Makefile
define floorplan_image_rule
$(BUILD)/$(1)/stamps/image_floorplan: $(BUILD)/$(1)/stamps/6_final FORCE
	$$(call stage,$$@,$(BUILD)/$(1)/final/greenfinch_dpc.def flow/scripts/floorplan_image.py, \
	  IMAGE_LEFS="$$(KIT_LEFS) $$(abspath $$(REGFILE_LEF)) $$(abspath $$($(2)))/corrector.lef" \
	  IMAGE_DEF=$(BUILD)/$(1)/final/greenfinch_dpc.def IMAGE_PNG=$(abspath $(3)) \
	  IMAGE_WIDTH=600 klayout -zz -r flow/scripts/floorplan_image.py)
endef

TOP_FLOORPLAN_PNG := $(BUILD)/greenfinch_dpc/greenfinch_dpc_floorplan.png
TOP_COMPACT_FLOORPLAN_PNG := $(BUILD)/greenfinch_dpc_compact/greenfinch_dpc_compact_floorplan.png
$(eval $(call floorplan_image_rule,greenfinch_dpc,CORRECTOR_VIEWS,$(TOP_FLOORPLAN_PNG)))
$(eval $(call floorplan_image_rule,greenfinch_dpc_compact,CORRECTOR_COMPACT_VIEWS,$(TOP_COMPACT_FLOORPLAN_PNG)))
TOP_SPEED_FLOORPLAN_PNG := $(BUILD)/greenfinch_dpc_speed/greenfinch_dpc_speed_floorplan.png
$(eval $(call floorplan_image_rule,greenfinch_dpc_speed,CORRECTOR_SPEED_VIEWS,$(TOP_SPEED_FLOORPLAN_PNG)))
TOP_LP_FLOORPLAN_PNG := $(BUILD)/greenfinch_dpc_lp/greenfinch_dpc_lp_floorplan.png
$(eval $(call floorplan_image_rule,greenfinch_dpc_lp,CORRECTOR_LP_VIEWS,$(TOP_LP_FLOORPLAN_PNG)))
TOP_R32_FLOORPLAN_PNG := $(BUILD)/greenfinch_dpc_r32/greenfinch_dpc_r32_floorplan.png
$(eval $(call floorplan_image_rule,greenfinch_dpc_r32,CORRECTOR_LP_VIEWS,$(TOP_R32_FLOORPLAN_PNG)))
TOP_R22_FLOORPLAN_PNG := $(BUILD)/greenfinch_dpc_r22/greenfinch_dpc_r22_floorplan.png
$(eval $(call floorplan_image_rule,greenfinch_dpc_r22,METAL_VIEWS,$(TOP_R22_FLOORPLAN_PNG)))

image-floorplan: $(BUILD)/greenfinch_dpc/stamps/image_floorplan
image-floorplan-compact: $(BUILD)/greenfinch_dpc_compact/stamps/image_floorplan
image-floorplan-speed: $(BUILD)/greenfinch_dpc_speed/stamps/image_floorplan
image-floorplan-lp: $(BUILD)/greenfinch_dpc_lp/stamps/image_floorplan
image-floorplan-r32: $(BUILD)/greenfinch_dpc_r32/stamps/image_floorplan
image-floorplan-r22: $(BUILD)/greenfinch_dpc_r22/stamps/image_floorplan
# The routed partition of release 3.1, with its SRAM gates beside the macros
image-routed-lp: $(BUILD)/corrector_lp/stamps/image_routed
