# Pictures for the README and the documents

.PHONY: image-floorplan

# Floorplan of the routed top: partitions, spine and register files over the
# signal wiring, without the power grid
TOP_FLOORPLAN_PNG := $(BUILD)/greenfinch_dpc/greenfinch_dpc_floorplan.png

$(BUILD)/greenfinch_dpc/stamps/image_floorplan: $(BUILD)/greenfinch_dpc/stamps/6_final FORCE
	$(call stage,$@,$(BUILD)/greenfinch_dpc/final/greenfinch_dpc.def flow/scripts/floorplan_image.py, \
	  IMAGE_LEFS="$(KIT_LEFS) $(abspath $(REGFILE_LEF)) $(abspath $(CORRECTOR_VIEWS))/corrector.lef" \
	  IMAGE_DEF=$(BUILD)/greenfinch_dpc/final/greenfinch_dpc.def IMAGE_PNG=$(abspath $(TOP_FLOORPLAN_PNG)) \
	  IMAGE_WIDTH=600 klayout -zz -r flow/scripts/floorplan_image.py)

image-floorplan: $(BUILD)/greenfinch_dpc/stamps/image_floorplan
