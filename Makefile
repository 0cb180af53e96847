# greenfinch-dpc implementation: synthesis, floorplan and placement

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build/flow

include tools/tools.mk

# Cells the layout must not use, on make's command line because the
# platform sets its own list after reading the design's config.mk. RVT is
# for the flops alone, which synthesis has already placed, so repair can't
# trade datapath LVT for RVT. Flops keep a scan twin, and the kit's smallest
# cells congest routing.
LAYOUT_VARIABLES := DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DFFHQN*_75t_L DFFHQN*_75t_SL *_ASAP7_75t_R'

.PHONY: synth-corrector place-corrector eqcheck-corrector early-corrector check-floorplan
.PHONY: synth-top place-top early-top views-corrector
.DELETE_ON_ERROR:
.PHONY: FORCE

# A stage is redone when the hash of its inputs changes, not their dates, so
# every stamp rule is forced and its recipe compares the hash.
# $(call stage,STAMP,INPUT_FILES,COMMANDS)
define stage
	@mkdir -p $(dir $(1))
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
	  echo "$(notdir $(1)): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  echo "$(notdir $(1)): running"; \
	  start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(1))times.log; \
	  echo $$hash > $(1); \
	fi
endef

# Layout stages of the stock flow, each saved as a database and a DEF.
# Each pair is a stage and the one whose database it reads.
LAYOUT_STEPS := \
  2_1_floorplan:1_synth \
  2_2_floorplan_macro:2_1_floorplan \
  2_3_floorplan_tapcell:2_2_floorplan_macro \
  2_4_floorplan_pdn:2_3_floorplan_tapcell \
  3_1_place_gp_skip_io:2_4_floorplan_pdn \
  3_2_place_iop:3_1_place_gp_skip_io \
  3_3_place_gp:3_2_place_iop \
  3_4_place_resized:3_3_place_gp \
  3_5_place_dp:3_4_place_resized
LAYOUT_EXTRA_2_4_floorplan_pdn := do-2_floorplan do-2_floorplan.sdc
LAYOUT_EXTRA_3_5_place_dp := do-3_place do-3_place.sdc

# $(call import_rule,LEVEL,NETLIST,SDC)
define import_rule
$(1)_RESULTS := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_STAMPS := $(BUILD)/$(1)/stamps
$(1)_FLOW_FILES := flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(wildcard flow/scripts/*.tcl) Makefile tools/tools.mk

$(BUILD)/$(1)/stamps/1_synth: $(2) FORCE
	$$(call stage,$$@,$(2) $(3) $$($(1)_FLOW_FILES), \
	  mkdir -p $$($(1)_RESULTS) && cp $(2) $$($(1)_RESULTS)/1_2_yosys.v && cp $(3) $$($(1)_RESULTS)/1_2_yosys.sdc && \
	  $$(call layout_step,flow/$(1)/config.mk,$(BUILD)/$(1)/orfs,$(2),do-1_synth) && \
	  $$(call write_def,$$($(1)_RESULTS)/1_synth.odb,$$($(1)_RESULTS)/1_synth.def))
endef

# $(call step_rule,LEVEL,NETLIST,STEP,PREVIOUS)
define step_rule
$(BUILD)/$(1)/stamps/$(3): $(BUILD)/$(1)/stamps/$(4) FORCE
	$$(call stage,$$@,$$($(1)_RESULTS)/$(4).odb $$($(1)_FLOW_FILES), \
	  $$(call layout_step,flow/$(1)/config.mk,$(BUILD)/$(1)/orfs,$(2),do-$(3) $$(LAYOUT_EXTRA_$(3))) && \
	  $$(call write_def,$$($(1)_RESULTS)/$(3).odb,$$($(1)_RESULTS)/$(3).def))
endef

# $(call image_rule,LEVEL,LEFS): a picture of the placed level
define image_rule
$(BUILD)/$(1)/stamps/image: $(BUILD)/$(1)/stamps/3_5_place_dp FORCE
	$$(call stage,$$@,$$($(1)_RESULTS)/3_5_place_dp.def flow/scripts/save_image.py, \
	  IMAGE_LEFS="$(2)" IMAGE_DEF=$$($(1)_RESULTS)/3_5_place_dp.def IMAGE_PNG=$$(abspath $(BUILD)/$(1)/$(1)_placed.png) \
	  klayout -zz -r flow/scripts/save_image.py)
endef

KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

layout_rules = $(eval $(call import_rule,$(1),$(2),$(3))) \
  $(foreach pair,$(LAYOUT_STEPS),$(eval $(call step_rule,$(1),$(2),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))) \
  $(eval $(call image_rule,$(1),$(KIT_LEFS) $(4)))

# corrector partition
CORRECTOR_RTL := rtl/greenfinch_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/corrector/*.sv)
CORRECTOR_SDC := constraints/corrector.func.sdc
CORRECTOR_SYNTH := $(BUILD)/corrector/synth
CORRECTOR_MACROS := -macro $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(BUILD)/corrector/stamps/synth: FORCE
	$(call stage,$@,$(CORRECTOR_RTL) $(CORRECTOR_SDC) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(CORRECTOR_SYNTH) && \
	  $(call synthesize,corrector,$(CORRECTOR_SDC),$(CORRECTOR_SYNTH),$(CORRECTOR_MACROS),$(CORRECTOR_RTL)))

$(CORRECTOR_SYNTH)/corrector.v: $(BUILD)/corrector/stamps/synth

$(call layout_rules,corrector,$(CORRECTOR_SYNTH)/corrector.v,$(CORRECTOR_SDC),$(PLATFORM_DIR)/lef/fakeram_256x64.lef)

synth-corrector: $(BUILD)/corrector/stamps/synth
place-corrector: $(BUILD)/corrector/stamps/3_5_place_dp $(BUILD)/corrector/stamps/image

# Floorplan and scan targets of the placed partition
check-floorplan: place-corrector
	python3 scripts/check_floorplan.py --def $(corrector_RESULTS)/3_5_place_dp.def --config flow/corrector/config.mk

# The sign-off command's early run on the placed DEF
early-corrector: place-corrector
	signoff run signoff/corrector.toml --early $(corrector_RESULTS)/3_5_place_dp.def

# Equivalence of the placed partition with the RTL
CORRECTOR_EQUIV := $(BUILD)/corrector/equiv
CORRECTOR_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
eqcheck-corrector: place-corrector
	rm -rf $(CORRECTOR_EQUIV) && mkdir -p $(CORRECTOR_EQUIV)/in
	$(call equiv_reference,corrector,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_EQUIV)/in/reference.v,$(CORRECTOR_RTL))
	$(call equiv_netlist,$(corrector_RESULTS)/3_5_place_dp.odb,$(CORRECTOR_EQUIV)/in/placed.v)
	cp -r $(CORRECTOR_SYNTH)/stages $(CORRECTOR_EQUIV)/in/stages
	$(call equiv_job,corrector,clk,rst_n,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_EQUIV)/job.yaml)
	$(call equiv_check,$(CORRECTOR_EQUIV))

# Abstract views of the placed partition for the top: a LEF and one timing
# view per corner, each written in a session of its own. The views' SDC has
# no port driver, which the model would count into every arc, and no derate,
# which the top applies to the block itself.
CORRECTOR_VIEWS := $(BUILD)/corrector/views
kit_libs = $(foreach vt,RVT LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

$(BUILD)/corrector/stamps/views: $(BUILD)/corrector/stamps/3_5_place_dp FORCE
	$(call stage,$@,$(corrector_RESULTS)/3_5_place_dp.odb $(CORRECTOR_SDC) flow/scripts/write_views.tcl Makefile tools/tools.mk, \
	  mkdir -p $(CORRECTOR_VIEWS) && \
	  grep -v -e set_driving_cell -e set_timing_derate $(CORRECTOR_SDC) > $(CORRECTOR_VIEWS)/corrector.views.sdc && \
	  $(call write_views,$(corrector_RESULTS)/3_5_place_dp.odb,$(CORRECTOR_VIEWS)/corrector.views.sdc,$(call kit_libs,SS) $(CORRECTOR_MACRO_LIBS),$(CORRECTOR_VIEWS)/corrector_ss.lib,$(CORRECTOR_VIEWS)/corrector.lef) && \
	  $(call write_views,$(corrector_RESULTS)/3_5_place_dp.odb,$(CORRECTOR_VIEWS)/corrector.views.sdc,$(call kit_libs,TT) $(CORRECTOR_MACRO_LIBS),$(CORRECTOR_VIEWS)/corrector_tt.lib) && \
	  $(call write_views,$(corrector_RESULTS)/3_5_place_dp.odb,$(CORRECTOR_VIEWS)/corrector.views.sdc,$(call kit_libs,FF) $(CORRECTOR_MACRO_LIBS),$(CORRECTOR_VIEWS)/corrector_ff.lib))

views-corrector: $(BUILD)/corrector/stamps/views

# Top: the spine with eight placed partitions
TOP_RTL := rtl/greenfinch_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/spine/*.sv) $(wildcard rtl/engine/*.sv) rtl/greenfinch_dpc.sv
TOP_SDC := constraints/greenfinch_dpc.func.sdc
TOP_SYNTH := $(BUILD)/greenfinch_dpc/synth
TOP_MACROS := -macro $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  -macro $(CORRECTOR_VIEWS)/corrector_ss.lib $(CORRECTOR_VIEWS)/corrector.lef

$(BUILD)/greenfinch_dpc/stamps/synth: $(BUILD)/corrector/stamps/views FORCE
	$(call stage,$@,$(TOP_RTL) $(TOP_SDC) $(CORRECTOR_VIEWS)/corrector_ss.lib $(CORRECTOR_VIEWS)/corrector.lef tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(TOP_SYNTH) && \
	  $(call synthesize,greenfinch_dpc,$(TOP_SDC),$(TOP_SYNTH),$(TOP_MACROS),$(TOP_RTL)))

$(TOP_SYNTH)/greenfinch_dpc.v: $(BUILD)/greenfinch_dpc/stamps/synth

$(call layout_rules,greenfinch_dpc,$(TOP_SYNTH)/greenfinch_dpc.v,$(TOP_SDC),$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(CORRECTOR_VIEWS))/corrector.lef)

synth-top: $(BUILD)/greenfinch_dpc/stamps/synth
place-top: $(BUILD)/greenfinch_dpc/stamps/3_5_place_dp $(BUILD)/greenfinch_dpc/stamps/image

early-top: place-top
	signoff run signoff/greenfinch_dpc.toml --early $(greenfinch_dpc_RESULTS)/3_5_place_dp.def
