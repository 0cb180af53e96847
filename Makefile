# greenfinch-dpc implementation: synthesis to GDS, views and sign-off

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build/flow

# The project's own checks, reports and hand-off take release 3.2, the
# 1.25 GHz grade at release 2.1's power with the spine mended: both levels
# and the folders of their sign-off, whose netlists and parasitics the flat
# runs read. RELEASE=2.2 takes the 1.125 GHz grade with the spine mended
# (release 2.1's partition and a new top), RELEASE=3.1 and RELEASE=3.0 the
# earlier levels of the 1.25 GHz grade, RELEASE=2.0 both compact levels as
# laid out, and RELEASE=1.1 release 1.0's partition and the ECO top.
# Release 2.1's top stage (release 2.0's routed top with the ECO partition)
# is not built here any more, since release 2.2 lays its top out again.
RELEASE ?= 3.2
RELEASE_SDC :=
ifeq ($(RELEASE),1.1)
CHECKED_LEVELS := corrector greenfinch_dpc_eco
CHECKED_BLOCK_CONFIG := flow/corrector/config.mk
CHECKED_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CORRECTOR_SIGNOFF := build/signoff/corrector
TOP_SIGNOFF := build/signoff/greenfinch_dpc_eco
CHECKED_SIGNOFF_CONFIGS := signoff/corrector.toml signoff/greenfinch_dpc_eco.toml
CHECKED_ROUTES := route-corrector route-eco
CHECKED_VIEWS := views-corrector views-eco
else ifeq ($(RELEASE),2.0)
CHECKED_LEVELS := corrector_compact greenfinch_dpc_compact
CHECKED_BLOCK_CONFIG := flow/corrector_compact/config.mk
CHECKED_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CORRECTOR_SIGNOFF := build/signoff/corrector_compact
TOP_SIGNOFF := build/signoff/greenfinch_dpc_compact
CHECKED_SIGNOFF_CONFIGS := signoff/corrector_compact.toml signoff/greenfinch_dpc_compact.toml
CHECKED_ROUTES := route-corrector-compact route-top-compact
CHECKED_VIEWS := views-corrector-compact views-top-compact
else ifeq ($(RELEASE),3.2)
CHECKED_LEVELS := corrector_lp greenfinch_dpc_r32
CHECKED_BLOCK_CONFIG := flow/corrector_lp/config.mk
CHECKED_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CORRECTOR_SIGNOFF := build/signoff/corrector_lp
TOP_SIGNOFF := build/signoff/greenfinch_dpc_r32
CHECKED_SIGNOFF_CONFIGS := signoff/corrector_lp.toml signoff/greenfinch_dpc_r32.toml
CHECKED_ROUTES := route-corrector-lp route-top-r32
CHECKED_VIEWS := views-corrector-lp views-top-r32
RELEASE_SDC := _speed
else ifeq ($(RELEASE),2.2)
CHECKED_LEVELS := corrector_metal greenfinch_dpc_r22
CHECKED_BLOCK_CONFIG := flow/corrector_compact/config.mk
CHECKED_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CORRECTOR_SIGNOFF := build/signoff/corrector_metal
TOP_SIGNOFF := build/signoff/greenfinch_dpc_r22
CHECKED_SIGNOFF_CONFIGS := signoff/corrector_metal.toml signoff/greenfinch_dpc_r22.toml
CHECKED_ROUTES := route-corrector-metal route-top-r22
CHECKED_VIEWS := views-corrector-metal views-top-r22
else ifeq ($(RELEASE),3.1)
CHECKED_LEVELS := corrector_lp greenfinch_dpc_lp
CHECKED_BLOCK_CONFIG := flow/corrector_lp/config.mk
CHECKED_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CORRECTOR_SIGNOFF := build/signoff/corrector_lp
TOP_SIGNOFF := build/signoff/greenfinch_dpc_lp
CHECKED_SIGNOFF_CONFIGS := signoff/corrector_lp.toml signoff/greenfinch_dpc_lp.toml
CHECKED_ROUTES := route-corrector-lp route-top-lp
CHECKED_VIEWS := views-corrector-lp views-top-lp
RELEASE_SDC := _speed
else ifeq ($(RELEASE),3.0)
CHECKED_LEVELS := corrector_speed greenfinch_dpc_speed
CHECKED_BLOCK_CONFIG := flow/corrector_speed/config.mk
CHECKED_SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CORRECTOR_SIGNOFF := build/signoff/corrector_speed
TOP_SIGNOFF := build/signoff/greenfinch_dpc_speed
CHECKED_SIGNOFF_CONFIGS := signoff/corrector_speed.toml signoff/greenfinch_dpc_speed.toml
CHECKED_ROUTES := route-corrector-speed route-top-speed
CHECKED_VIEWS := views-corrector-speed views-top-speed
RELEASE_SDC := _speed
else
$(error RELEASE is 3.2, 3.1, 3.0, 2.2, 2.0 or 1.1, not $(RELEASE))
endif
# Functional constraints of the release's levels
CHECKED_TOP_FUNC_SDC := constraints/greenfinch_dpc$(RELEASE_SDC).func.sdc
CHECKED_BLOCK := $(BUILD)/$(word 1,$(CHECKED_LEVELS))/final
CHECKED_BLOCK_VIEWS := $(BUILD)/$(word 1,$(CHECKED_LEVELS))/views
CHECKED_BLOCK_STAMPS := $(BUILD)/$(word 1,$(CHECKED_LEVELS))/stamps
CHECKED_TOP := $(BUILD)/$(word 2,$(CHECKED_LEVELS))/final
CHECKED_TOP_VIEWS := $(BUILD)/$(word 2,$(CHECKED_LEVELS))/views
CHECKED_TOP_STAMPS := $(BUILD)/$(word 2,$(CHECKED_LEVELS))/stamps
TOP_SIGNOFF_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
FLAT_SIGNOFF_FILES = $(TOP_SIGNOFF_NETLIST) $(CORRECTOR_SIGNOFF)/layout/final.v \
  $(foreach corner,SS FF,$(TOP_SIGNOFF)/parasitics/$(corner).spef $(CORRECTOR_SIGNOFF)/parasitics/$(corner).spef)

include tools/tools.mk

include flow/layout.mk
include flow/reports.mk
include flow/images.mk

.PHONY: synth-corrector place-corrector route-corrector equiv-corrector early-corrector check-floorplan
.PHONY: synth-top place-top route-top early-top views-corrector views-top
.PHONY: signoff signoff-corrector signoff-top flat-timing flat-clock check-targets
.PHONY: handoff gds lef liberty netlist spef sdc
.DELETE_ON_ERROR:
.PHONY: FORCE

# A stage is redone when the hash of its inputs changes, not their dates, so
# every stamp rule is forced and its recipe compares the hash. The layout's
# settings live in flow/layout.mk, which the hashes cover, so new targets in
# this file don't redo the layout.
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
  3_5_place_dp:3_4_place_resized \
  4_1_cts:3_5_place_dp \
  5_1_grt:4_1_cts \
  5_2_route:5_1_grt \
  5_3_fillcell:5_2_route \
  6_1_fill:5_3_fillcell
LAYOUT_EXTRA_2_4_floorplan_pdn := do-2_floorplan do-2_floorplan.sdc
LAYOUT_EXTRA_3_5_place_dp := do-3_place do-3_place.sdc
LAYOUT_EXTRA_4_1_cts := do-4_cts
LAYOUT_EXTRA_5_3_fillcell := do-5_route do-5_route.sdc
LAYOUT_EXTRA_6_1_fill := do-6_1_fill.sdc do-6_final.sdc

# Shared hook scripts of the layout, which every stage's hash covers with
# the level's constraints, since each stage reads them again. Other files in
# flow/scripts (checks, pictures) don't redo the layout.
LAYOUT_SCRIPTS := $(addprefix flow/scripts/,dont_use.tcl scan_swap.tcl scan_stitch.tcl tapcell.tcl \
  report_placement.tcl cts_prepare.tcl cts_repair.tcl upper_layer_rc.tcl write_def.tcl)

# $(call import_rule,LEVEL,NETLIST,SDC)
define import_rule
$(1)_RESULTS := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_STAMPS := $(BUILD)/$(1)/stamps
$(1)_FLOW_FILES := flow/$(1)/config.mk $$(wildcard flow/$(1)/*.tcl) $$(LAYOUT_SCRIPTS) $(3) flow/layout.mk tools/tools.mk \
  tools/layout_settings.tcl $$($(1)_MORE_FLOW_FILES)
$(1)_STEM ?= $(1)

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

# $(call final_rule,LEVEL,NETLIST): the final report writes the database,
# DEF and netlist, and KLayout merges the cells' GDS into the routed DEF.
# The level's hand-off files are copied to final/.
define final_rule
$(BUILD)/$(1)/stamps/6_final: $(BUILD)/$(1)/stamps/6_1_fill FORCE
	$$(call stage,$$@,$$($(1)_RESULTS)/6_1_fill.odb $$($(1)_FLOW_FILES), \
	  $$(call layout_step,flow/$(1)/config.mk,$(BUILD)/$(1)/orfs,$(2),do-6_report do-gds) && \
	  mkdir -p $(BUILD)/$(1)/final && \
	  for kind in odb def v sdc spef gds; do cp $$($(1)_RESULTS)/6_final.$$$$kind $(BUILD)/$(1)/final/$$($(1)_STEM).$$$$kind || exit 1; done)
endef

# $(call image_rule,LEVEL,LEFS): pictures of the placed and the routed level.
# The routed one is drawn small, since every wire is in it.
define image_rule
$(BUILD)/$(1)/stamps/image: $(BUILD)/$(1)/stamps/3_5_place_dp FORCE
	$$(call stage,$$@,$$($(1)_RESULTS)/3_5_place_dp.def flow/scripts/save_image.py, \
	  IMAGE_LEFS="$(2)" IMAGE_DEF=$$($(1)_RESULTS)/3_5_place_dp.def IMAGE_PNG=$$(abspath $(BUILD)/$(1)/$(1)_placed.png) \
	  klayout -zz -r flow/scripts/save_image.py)

$(BUILD)/$(1)/stamps/image_routed: $(BUILD)/$(1)/stamps/6_final FORCE
	$$(call stage,$$@,$(BUILD)/$(1)/final/$$($(1)_STEM).def flow/scripts/save_image.py, \
	  IMAGE_LEFS="$(2)" IMAGE_DEF=$(BUILD)/$(1)/final/$$($(1)_STEM).def IMAGE_PNG=$$(abspath $(BUILD)/$(1)/$(1)_routed.png) \
	  IMAGE_WIDTH=560 IMAGE_HEIGHT=720 klayout -zz -r flow/scripts/save_image.py)
endef

KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

layout_rules = $(eval $(call import_rule,$(1),$(2),$(3))) \
  $(foreach pair,$(LAYOUT_STEPS),$(eval $(call step_rule,$(1),$(2),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))) \
  $(eval $(call final_rule,$(1),$(2))) \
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
route-corrector: $(BUILD)/corrector/stamps/6_final $(BUILD)/corrector/stamps/image_routed

# Floorplan and scan targets of the placed partition
check-floorplan: place-corrector
	python3 scripts/check_floorplan.py --def $(corrector_RESULTS)/3_5_place_dp.def --config flow/corrector/config.mk

# The sign-off command's early run on the placed DEF
early-corrector: place-corrector
	signoff run signoff/corrector.toml --early $(corrector_RESULTS)/3_5_place_dp.def

# Equivalence of the placed partition with the RTL
CORRECTOR_EQUIV := $(BUILD)/corrector/equiv
CORRECTOR_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
equiv-corrector: place-corrector
	rm -rf $(CORRECTOR_EQUIV) && mkdir -p $(CORRECTOR_EQUIV)/in
	$(call equiv_reference,corrector,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_EQUIV)/in/reference.v,$(CORRECTOR_RTL))
	$(call equiv_netlist,$(corrector_RESULTS)/3_5_place_dp.odb,$(CORRECTOR_EQUIV)/in/placed.v)
	cp -r $(CORRECTOR_SYNTH)/stages $(CORRECTOR_EQUIV)/in/stages
	$(call equiv_job,corrector,clk,rst_n,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_EQUIV)/job.yaml)
	$(call equiv_check,$(CORRECTOR_EQUIV))

# Abstract views of the routed partition for the top: a LEF and one timing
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

# $(call views_rule,LEVEL,SDC,SS_LIBS,TT_LIBS,FF_LIBS,DESIGN): macro and block
# views of each corner go with that corner's session
define views_rule
$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/stamps/6_final FORCE
	$$(call stage,$$@,$(BUILD)/$(1)/final/$(6).odb $(2) $(3) $(4) $(5) flow/scripts/write_views.tcl flow/layout.mk tools/tools.mk, \
	  mkdir -p $(BUILD)/$(1)/views && \
	  grep -v -e set_driving_cell -e set_timing_derate $(2) > $(BUILD)/$(1)/views/$(6).views.sdc && \
	  $$(call write_views,$(BUILD)/$(1)/final/$(6).odb,$(BUILD)/$(1)/views/$(6).views.sdc,$$(call kit_libs,SS) $(3),$(BUILD)/$(1)/views/$(6)_ss.lib,$(BUILD)/$(1)/views/$(6).lef) && \
	  $$(call write_views,$(BUILD)/$(1)/final/$(6).odb,$(BUILD)/$(1)/views/$(6).views.sdc,$$(call kit_libs,TT) $(4),$(BUILD)/$(1)/views/$(6)_tt.lib) && \
	  $$(call write_views,$(BUILD)/$(1)/final/$(6).odb,$(BUILD)/$(1)/views/$(6).views.sdc,$$(call kit_libs,FF) $(5),$(BUILD)/$(1)/views/$(6)_ff.lib))
endef

$(eval $(call views_rule,corrector,$(CORRECTOR_SDC),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),corrector))

views-corrector: $(BUILD)/corrector/stamps/views

# Top: the spine with eight routed partitions

# The register file's LEF from the kit has its M4 supply bars 0.048 um from
# the pin edge, which no via onto a pin clears. The layout uses a copy with
# the bars pulled back, and sign-off gets the same copy.
REGFILE_LEF := $(BUILD)/macros/fakeregfile_128x64.lef
$(REGFILE_LEF): $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef flow/scripts/trim_supply_bars.py
	mkdir -p $(dir $@) && python3 flow/scripts/trim_supply_bars.py $< $@

TOP_RTL := rtl/greenfinch_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/spine/*.sv) $(wildcard rtl/engine/*.sv) rtl/greenfinch_dpc.sv
TOP_SDC := constraints/greenfinch_dpc.func.sdc
TOP_SYNTH := $(BUILD)/greenfinch_dpc/synth
TOP_MACROS := -macro $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(REGFILE_LEF) \
  -macro $(CORRECTOR_VIEWS)/corrector_ss.lib $(CORRECTOR_VIEWS)/corrector.lef

$(BUILD)/greenfinch_dpc/stamps/synth: $(BUILD)/corrector/stamps/views $(REGFILE_LEF) FORCE
	$(call stage,$@,$(TOP_RTL) $(TOP_SDC) $(CORRECTOR_VIEWS)/corrector_ss.lib $(CORRECTOR_VIEWS)/corrector.lef $(REGFILE_LEF) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(TOP_SYNTH) && \
	  $(call synthesize,greenfinch_dpc,$(TOP_SDC),$(TOP_SYNTH),$(TOP_MACROS),$(TOP_RTL)))

$(TOP_SYNTH)/greenfinch_dpc.v: $(BUILD)/greenfinch_dpc/stamps/synth

$(call layout_rules,greenfinch_dpc,$(TOP_SYNTH)/greenfinch_dpc.v,$(TOP_SDC),$(abspath $(REGFILE_LEF)) $(abspath $(CORRECTOR_VIEWS))/corrector.lef)

synth-top: $(BUILD)/greenfinch_dpc/stamps/synth
place-top: $(BUILD)/greenfinch_dpc/stamps/3_5_place_dp $(BUILD)/greenfinch_dpc/stamps/image
route-top: $(BUILD)/greenfinch_dpc/stamps/6_final $(BUILD)/greenfinch_dpc/stamps/image_routed

# Views of the routed top for chip integration
TOP_MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
$(eval $(call views_rule,greenfinch_dpc,$(TOP_SDC),$(TOP_MACRO_LIB) $(CORRECTOR_VIEWS)/corrector_ss.lib,$(TOP_MACRO_LIB) $(CORRECTOR_VIEWS)/corrector_tt.lib,$(TOP_MACRO_LIB) $(CORRECTOR_VIEWS)/corrector_ff.lib,greenfinch_dpc))
views-top: $(BUILD)/greenfinch_dpc/stamps/views

early-top: place-top
	signoff run signoff/greenfinch_dpc.toml --early $(greenfinch_dpc_RESULTS)/3_5_place_dp.def

# Release 1.1: a functional ECO on the routed top of release 1.0
# The frozen sources stay as they are, so the steps above still rebuild
# release 1.0. The patches apply to a copy, which the resynthesis, the
# bench and the ECO's sign-off read. The ECO script edits the routed
# database of release 1.0, read with its sign-off parasitics.
ECO := build/eco
ECO_PATCHES := eco/case_folder.patch eco/hreadyout_reset.patch eco/error_edge.patch
ECO_SCRIPT := eco/release_1_1.tcl
ECO_COPY := rtl tb tests/reset_check tests/cases tests/gen_cases.py model sim
ECO_SOURCE := $(ECO)/source
ECO_DESIGN := $(ECO)/greenfinch_dpc.json
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))
ECO_SYNTH := $(ECO)/synth
ECO_START := $(BUILD)/greenfinch_dpc/final
ECO_START_SIGNOFF := build/signoff/greenfinch_dpc-parasitics
ECO_WORK := $(BUILD)/greenfinch_dpc_eco/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/greenfinch_dpc/base
ECO_FINAL := $(BUILD)/greenfinch_dpc_eco/final
ECO_VIEWS := $(BUILD)/greenfinch_dpc_eco/views
ECO_STAMPS := $(BUILD)/greenfinch_dpc_eco/stamps
ECO_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
.PHONY: eco-source synth-eco route-eco views-eco signoff-eco

$(ECO)/stamps/source: FORCE
	$(call stage,$@,$(ECO_PATCHES) scripts/eco_source.py design.json $$(find $(ECO_COPY) -type f | sort), \
	  python3 scripts/eco_source.py --out $(ECO_SOURCE) $(addprefix --copy ,$(ECO_COPY)) \
	    $(addprefix --patch ,$(ECO_PATCHES)) --design design.json --design-out $(ECO_DESIGN) \
	    --bench-define 'CASE_FOLDER="$(ECO_SOURCE)/tests/cases"')

# The resynthesis builds its operators as release 1.0's synthesis did, so
# that the logic that the patches leave alone keeps its structure and the
# ECO's netlist can be proved against it. A synthesis of the frozen RTL
# writes that record, and must give release 1.0's netlist byte for byte.
ECO_REFERENCE := $(ECO)/reference

$(ECO)/stamps/reference: $(BUILD)/greenfinch_dpc/stamps/synth FORCE
	$(call stage,$@,$(TOP_RTL) $(TOP_SDC) $(CORRECTOR_VIEWS)/corrector_ss.lib $(CORRECTOR_VIEWS)/corrector.lef \
	    $(REGFILE_LEF) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(ECO_REFERENCE) && \
	  $(call synthesize,greenfinch_dpc,$(TOP_SDC),$(ECO_REFERENCE),$(TOP_MACROS) -choices $(ECO_REFERENCE)/choices.txt,$(TOP_RTL)) && \
	  cmp $(ECO_REFERENCE)/greenfinch_dpc.v $(TOP_SYNTH)/greenfinch_dpc.v)

$(ECO)/stamps/synth: $(ECO)/stamps/source $(ECO)/stamps/reference FORCE
	$(call stage,$@,$(ECO)/stamps/source $(ECO_REFERENCE)/choices.txt $(TOP_SDC) $(CORRECTOR_VIEWS)/corrector_ss.lib \
	    $(CORRECTOR_VIEWS)/corrector.lef $(REGFILE_LEF) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(ECO_SYNTH) && \
	  $(call synthesize,greenfinch_dpc,$(TOP_SDC),$(ECO_SYNTH),$(TOP_MACROS) -like $(ECO_REFERENCE)/choices.txt,$(ECO_TOP_RTL)))

# Parasitics of the release 1.0 top as its sign-off extracts them
$(ECO)/stamps/start_parasitics: $(BUILD)/greenfinch_dpc/stamps/6_final $(BUILD)/corrector/stamps/views FORCE
	$(call stage,$@,$(ECO_START)/greenfinch_dpc.def signoff/greenfinch_dpc.toml, \
	  signoff run signoff/greenfinch_dpc.toml --only parasitics --out $(ECO_START_SIGNOFF))

# The ECO script writes the filled database, and the stock flow's final
# report and GDS merge finish it as for any routed level
$(ECO_STAMPS)/6_final: $(ECO)/stamps/start_parasitics FORCE
	$(call stage,$@,$(ECO_START)/greenfinch_dpc.odb $(ECO_START)/greenfinch_dpc.sdc $(ECO_SCRIPT) \
	    $(ECO_START_SIGNOFF)/parasitics/SS.spef $(ECO_START_SIGNOFF)/parasitics/FF.spef $(greenfinch_dpc_FLOW_FILES), \
	  rm -rf $(ECO_WORK) && mkdir -p $(ECO_RESULTS) && \
	  ECO_START_DB=$(abspath $(ECO_START))/greenfinch_dpc.odb ECO_SDC=$(abspath $(ECO_START))/greenfinch_dpc.sdc \
	  ECO_SLOW_LIBS="$(call kit_libs,SS) $(TOP_MACRO_LIB) $(abspath $(CORRECTOR_VIEWS))/corrector_ss.lib" \
	  ECO_FAST_LIBS="$(call kit_libs,FF) $(TOP_MACRO_LIB) $(abspath $(CORRECTOR_VIEWS))/corrector_ff.lib" \
	  ECO_SLOW_SPEF=$(abspath $(ECO_START_SIGNOFF))/parasitics/SS.spef ECO_FAST_SPEF=$(abspath $(ECO_START_SIGNOFF))/parasitics/FF.spef \
	  ECO_REPORTS=$(abspath $(ECO_RESULTS))/eco ECO_OUT_DB=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	  FILL_CELLS="$(ECO_FILL_CELLS)" NUM_CORES=$(TOOL_THREADS) \
	  $(call layout_script,$(ECO_SCRIPT),$(ECO_RESULTS)/eco.log) && \
	  cp $(ECO_START)/greenfinch_dpc.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO_START)/greenfinch_dpc.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(call layout_step,flow/greenfinch_dpc/config.mk,$(ECO_WORK),$(TOP_SYNTH)/greenfinch_dpc.v,do-6_report do-gds) && \
	  mkdir -p $(ECO_FINAL) && \
	  for kind in odb def v sdc spef gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/greenfinch_dpc.$$kind || exit 1; done)

$(ECO_STAMPS)/image_routed: $(ECO_STAMPS)/6_final FORCE
	$(call stage,$@,$(ECO_FINAL)/greenfinch_dpc.def flow/scripts/save_image.py, \
	  IMAGE_LEFS="$(KIT_LEFS) $(abspath $(REGFILE_LEF)) $(abspath $(CORRECTOR_VIEWS))/corrector.lef" \
	  IMAGE_DEF=$(ECO_FINAL)/greenfinch_dpc.def IMAGE_PNG=$(abspath $(BUILD)/greenfinch_dpc_eco/greenfinch_dpc_eco_routed.png) \
	  IMAGE_WIDTH=560 IMAGE_HEIGHT=720 klayout -zz -r flow/scripts/save_image.py)

$(ECO_STAMPS)/views: $(ECO_STAMPS)/6_final FORCE
	$(call stage,$@,$(ECO_FINAL)/greenfinch_dpc.odb $(TOP_SDC) $(CORRECTOR_VIEWS)/corrector_ss.lib $(CORRECTOR_VIEWS)/corrector_tt.lib \
	    $(CORRECTOR_VIEWS)/corrector_ff.lib flow/scripts/write_views.tcl flow/layout.mk tools/tools.mk, \
	  mkdir -p $(ECO_VIEWS) && \
	  grep -v -e set_driving_cell -e set_timing_derate $(TOP_SDC) > $(ECO_VIEWS)/greenfinch_dpc.views.sdc && \
	  $(call write_views,$(ECO_FINAL)/greenfinch_dpc.odb,$(ECO_VIEWS)/greenfinch_dpc.views.sdc,$(call kit_libs,SS) $(TOP_MACRO_LIB) $(CORRECTOR_VIEWS)/corrector_ss.lib,$(ECO_VIEWS)/greenfinch_dpc_ss.lib,$(ECO_VIEWS)/greenfinch_dpc.lef) && \
	  $(call write_views,$(ECO_FINAL)/greenfinch_dpc.odb,$(ECO_VIEWS)/greenfinch_dpc.views.sdc,$(call kit_libs,TT) $(TOP_MACRO_LIB) $(CORRECTOR_VIEWS)/corrector_tt.lib,$(ECO_VIEWS)/greenfinch_dpc_tt.lib) && \
	  $(call write_views,$(ECO_FINAL)/greenfinch_dpc.odb,$(ECO_VIEWS)/greenfinch_dpc.views.sdc,$(call kit_libs,FF) $(TOP_MACRO_LIB) $(CORRECTOR_VIEWS)/corrector_ff.lib,$(ECO_VIEWS)/greenfinch_dpc_ff.lib))

eco-source: $(ECO)/stamps/source
synth-eco: $(ECO)/stamps/synth
route-eco: $(ECO_STAMPS)/6_final $(ECO_STAMPS)/image_routed
views-eco: $(ECO_STAMPS)/views

signoff-eco: route-eco synth-eco views-corrector
	signoff run signoff/greenfinch_dpc_eco.toml --out build/signoff/greenfinch_dpc_eco $(SIGNOFF_FLAGS)

# Release 2.0: the compact derivative of release 1.1
# Both levels are laid out again from the patched copy of the sources that
# the ECO uses, on a smaller outline, with spare cells and balanced scan
# chains. Their build folders and sign-off configurations are their own, so
# release 1.1 still builds and signs off as before.
COMPACT_SCRIPTS := flow/scripts/spares.tcl flow/scripts/spares_hold.tcl

COMPACT_CORRECTOR_RTL := $(addprefix $(ECO_SOURCE)/,$(CORRECTOR_RTL))
CORRECTOR_COMPACT_SYNTH := $(BUILD)/corrector_compact/synth
CORRECTOR_COMPACT_FINAL := $(BUILD)/corrector_compact/final
CORRECTOR_COMPACT_VIEWS := $(BUILD)/corrector_compact/views
corrector_compact_STEM := corrector
corrector_compact_MORE_FLOW_FILES := flow/corrector/floorplan.tcl flow/corrector/pdn.tcl $(COMPACT_SCRIPTS)
.PHONY: synth-corrector-compact place-corrector-compact route-corrector-compact views-corrector-compact
.PHONY: synth-top-compact place-top-compact route-top-compact views-top-compact
.PHONY: signoff-corrector-compact signoff-top-compact

# Design files of the variant: the patched sources and bench, the variant's flow
COMPACT_DESIGNS := $(ECO)/corrector_compact.json $(ECO)/greenfinch_dpc_compact.json
$(ECO)/corrector_compact.json: designs/corrector.json scripts/variant_design.py
	mkdir -p $(dir $@) && python3 scripts/variant_design.py --design $< --config flow/corrector_compact/config.mk --out $@

$(ECO)/greenfinch_dpc_compact.json: $(ECO)/stamps/source scripts/variant_design.py
	python3 scripts/variant_design.py --design $(ECO_DESIGN) --config flow/greenfinch_dpc_compact/config.mk --out $@

$(BUILD)/corrector_compact/stamps/synth: $(ECO)/stamps/source FORCE
	$(call stage,$@,$(ECO)/stamps/source $(CORRECTOR_SDC) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(CORRECTOR_COMPACT_SYNTH) && \
	  $(call synthesize,corrector,$(CORRECTOR_SDC),$(CORRECTOR_COMPACT_SYNTH),$(CORRECTOR_MACROS),$(COMPACT_CORRECTOR_RTL)))

$(CORRECTOR_COMPACT_SYNTH)/corrector.v: $(BUILD)/corrector_compact/stamps/synth

$(call layout_rules,corrector_compact,$(CORRECTOR_COMPACT_SYNTH)/corrector.v,$(CORRECTOR_SDC),$(PLATFORM_DIR)/lef/fakeram_256x64.lef)
$(eval $(call views_rule,corrector_compact,$(CORRECTOR_SDC),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),corrector))

synth-corrector-compact: $(BUILD)/corrector_compact/stamps/synth
place-corrector-compact: $(BUILD)/corrector_compact/stamps/3_5_place_dp $(BUILD)/corrector_compact/stamps/image
route-corrector-compact: $(BUILD)/corrector_compact/stamps/6_final $(BUILD)/corrector_compact/stamps/image_routed
views-corrector-compact: $(BUILD)/corrector_compact/stamps/views

# Compact top: the patched spine with eight compact partitions
TOP_COMPACT_SYNTH := $(BUILD)/greenfinch_dpc_compact/synth
TOP_COMPACT_FINAL := $(BUILD)/greenfinch_dpc_compact/final
TOP_COMPACT_VIEWS := $(BUILD)/greenfinch_dpc_compact/views
TOP_COMPACT_MACROS := -macro $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(REGFILE_LEF) \
  -macro $(CORRECTOR_COMPACT_VIEWS)/corrector_ss.lib $(CORRECTOR_COMPACT_VIEWS)/corrector.lef
greenfinch_dpc_compact_STEM := greenfinch_dpc
greenfinch_dpc_compact_MORE_FLOW_FILES := $(wildcard flow/greenfinch_dpc/*.tcl) flow/scripts/scan_stitch_balanced.tcl \
  $(COMPACT_SCRIPTS)

$(BUILD)/greenfinch_dpc_compact/stamps/synth: $(ECO)/stamps/source $(BUILD)/corrector_compact/stamps/views $(REGFILE_LEF) FORCE
	$(call stage,$@,$(ECO)/stamps/source $(TOP_SDC) $(CORRECTOR_COMPACT_VIEWS)/corrector_ss.lib \
	    $(CORRECTOR_COMPACT_VIEWS)/corrector.lef $(REGFILE_LEF) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(TOP_COMPACT_SYNTH) && \
	  $(call synthesize,greenfinch_dpc,$(TOP_SDC),$(TOP_COMPACT_SYNTH),$(TOP_COMPACT_MACROS),$(ECO_TOP_RTL)))

$(TOP_COMPACT_SYNTH)/greenfinch_dpc.v: $(BUILD)/greenfinch_dpc_compact/stamps/synth

$(call layout_rules,greenfinch_dpc_compact,$(TOP_COMPACT_SYNTH)/greenfinch_dpc.v,$(TOP_SDC),$(abspath $(REGFILE_LEF)) $(abspath $(CORRECTOR_COMPACT_VIEWS))/corrector.lef)
$(eval $(call views_rule,greenfinch_dpc_compact,$(TOP_SDC),$(TOP_MACRO_LIB) $(CORRECTOR_COMPACT_VIEWS)/corrector_ss.lib,$(TOP_MACRO_LIB) $(CORRECTOR_COMPACT_VIEWS)/corrector_tt.lib,$(TOP_MACRO_LIB) $(CORRECTOR_COMPACT_VIEWS)/corrector_ff.lib,greenfinch_dpc))

synth-top-compact: $(BUILD)/greenfinch_dpc_compact/stamps/synth
place-top-compact: $(BUILD)/greenfinch_dpc_compact/stamps/3_5_place_dp $(BUILD)/greenfinch_dpc_compact/stamps/image
route-top-compact: $(BUILD)/greenfinch_dpc_compact/stamps/6_final $(BUILD)/greenfinch_dpc_compact/stamps/image_routed
views-top-compact: $(BUILD)/greenfinch_dpc_compact/stamps/views

signoff-corrector-compact: route-corrector-compact $(COMPACT_DESIGNS)
	signoff run signoff/corrector_compact.toml --out build/signoff/corrector_compact $(SIGNOFF_FLAGS)

signoff-top-compact: route-top-compact views-corrector-compact synth-top-compact $(COMPACT_DESIGNS)
	signoff run signoff/greenfinch_dpc_compact.toml --out build/signoff/greenfinch_dpc_compact $(SIGNOFF_FLAGS)

# Release 2.1: metal-only ECO on release 2.0's routed partition
# The corrected code saturates at [-8191, 8191]. Release 2.0's sources and
# layout stay as they are; a fourth and fifth patch give the 2.1 copy of the
# sources, bench and model. The ECO script wires spares of the routed
# partition into the logic and routes the changed nets. The top keeps
# release 2.0's layout and takes the ECO partition's views.
ECO21 := build/eco_2_1
ECO21_PATCHES := $(ECO_PATCHES) eco/symmetric_code.patch eco/symmetric_code_bench.patch
ECO21_SOURCE := $(ECO21)/source
ECO21_DESIGN := $(ECO21)/greenfinch_dpc.json
ECO21_CORRECTOR_RTL := $(addprefix $(ECO21_SOURCE)/,$(CORRECTOR_RTL))
METAL_DESIGNS := $(ECO21)/corrector_metal.json
.PHONY: eco-source-2.1 synth-corrector-metal route-corrector-metal views-corrector-metal signoff-corrector-metal

$(ECO21)/stamps/source: FORCE
	$(call stage,$@,$(ECO21_PATCHES) scripts/eco_source.py design.json $$(find $(ECO_COPY) -type f | sort), \
	  python3 scripts/eco_source.py --out $(ECO21_SOURCE) $(addprefix --copy ,$(ECO_COPY)) \
	    $(addprefix --patch ,$(ECO21_PATCHES)) --design design.json --design-out $(ECO21_DESIGN) \
	    --bench-define 'CASE_FOLDER="$(ECO21_SOURCE)/tests/cases"')

$(ECO21)/corrector_metal.json: $(ECO21)/stamps/source designs/corrector.json scripts/variant_design.py
	python3 scripts/variant_design.py --design designs/corrector.json --config flow/corrector_metal/config.mk \
	  --source $(ECO21_SOURCE) --bench-from $(ECO21_DESIGN) --out $@

eco-source-2.1: $(ECO21)/stamps/source $(METAL_DESIGNS)

# The resynthesis of the patched partition builds its operators as release
# 2.0's synthesis did, so that the unchanged logic keeps its structure and
# the ECO's netlist can be proved against it. A synthesis of release 2.0's
# partition writes that record and must give its netlist byte for byte.
ECO21_REFERENCE := $(ECO21)/reference
ECO21_SYNTH := $(ECO21)/synth

$(ECO21)/stamps/reference: $(BUILD)/corrector_compact/stamps/synth FORCE
	$(call stage,$@,$(ECO)/stamps/source $(CORRECTOR_SDC) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(ECO21_REFERENCE) && \
	  $(call synthesize,corrector,$(CORRECTOR_SDC),$(ECO21_REFERENCE),$(CORRECTOR_MACROS) -choices $(ECO21_REFERENCE)/choices.txt,$(COMPACT_CORRECTOR_RTL)) && \
	  cmp $(ECO21_REFERENCE)/corrector.v $(CORRECTOR_COMPACT_SYNTH)/corrector.v)

$(ECO21)/stamps/synth: $(ECO21)/stamps/source $(ECO21)/stamps/reference FORCE
	$(call stage,$@,$(ECO21)/stamps/source $(ECO21_REFERENCE)/choices.txt $(CORRECTOR_SDC) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(ECO21_SYNTH) && \
	  $(call synthesize,corrector,$(CORRECTOR_SDC),$(ECO21_SYNTH),$(CORRECTOR_MACROS) -like $(ECO21_REFERENCE)/choices.txt,$(ECO21_CORRECTOR_RTL)))

synth-corrector-metal: $(ECO21)/stamps/synth

# Parasitics of release 2.0's partition as its sign-off extracts them
METAL_START := $(CORRECTOR_COMPACT_FINAL)
METAL_START_SIGNOFF := build/signoff/corrector_compact-parasitics
$(ECO21)/stamps/start_parasitics: $(BUILD)/corrector_compact/stamps/6_final $(ECO)/corrector_compact.json FORCE
	$(call stage,$@,$(METAL_START)/corrector.def signoff/corrector_compact.toml, \
	  signoff run signoff/corrector_compact.toml --only parasitics --out $(METAL_START_SIGNOFF))

# The ECO script writes the filled database, and the stock flow's final
# report and GDS merge finish it as for any routed level. The ECO's
# layers are set in its config.mk, which the stage's hash covers.
METAL_SCRIPT := eco/release_2_1.tcl
METAL_LAYERS := $(shell sed -n 's/^export ECO_LAYERS = //p' flow/corrector_metal/config.mk)
METAL_ROUTE_LAYERS := $(shell sed -n 's/^export ECO_ROUTE_LAYERS = //p' flow/corrector_metal/config.mk)
METAL_WORK := $(BUILD)/corrector_metal/orfs
METAL_RESULTS := $(METAL_WORK)/results/asap7/corrector_metal/base
METAL_FINAL := $(BUILD)/corrector_metal/final
METAL_VIEWS := $(BUILD)/corrector_metal/views
METAL_STAMPS := $(BUILD)/corrector_metal/stamps
METAL_REPORTS := $(METAL_RESULTS)/eco

$(METAL_STAMPS)/6_final: $(ECO21)/stamps/start_parasitics FORCE
	$(call stage,$@,$(METAL_START)/corrector.odb $(METAL_START)/corrector.sdc $(METAL_SCRIPT) flow/corrector_metal/config.mk \
	    $(METAL_START_SIGNOFF)/parasitics/SS.spef $(METAL_START_SIGNOFF)/parasitics/FF.spef $(corrector_compact_FLOW_FILES), \
	  rm -rf $(METAL_WORK) && mkdir -p $(METAL_RESULTS) && \
	  ECO_START_DB=$(abspath $(METAL_START))/corrector.odb ECO_SDC=$(abspath $(METAL_START))/corrector.sdc \
	  ECO_SLOW_LIBS="$(call kit_libs,SS) $(CORRECTOR_MACRO_LIBS)" ECO_FAST_LIBS="$(call kit_libs,FF) $(CORRECTOR_MACRO_LIBS)" \
	  ECO_SLOW_SPEF=$(abspath $(METAL_START_SIGNOFF))/parasitics/SS.spef ECO_FAST_SPEF=$(abspath $(METAL_START_SIGNOFF))/parasitics/FF.spef \
	  ECO_REPORTS=$(abspath $(METAL_REPORTS)) ECO_OUT_DB=$(abspath $(METAL_RESULTS))/6_1_fill.odb \
	  ECO_LAYERS=$(METAL_LAYERS) ECO_ROUTE_LAYERS=$(METAL_ROUTE_LAYERS) NUM_CORES=$(TOOL_THREADS) \
	  $(call layout_script,$(METAL_SCRIPT),$(METAL_RESULTS)/eco.log) && \
	  cp $(METAL_START)/corrector.sdc $(METAL_RESULTS)/6_1_fill.sdc && \
	  cp $(METAL_START)/corrector.sdc $(METAL_RESULTS)/6_final.sdc && \
	  $(call layout_step,flow/corrector_metal/config.mk,$(METAL_WORK),$(CORRECTOR_COMPACT_SYNTH)/corrector.v,do-6_report do-gds) && \
	  mkdir -p $(METAL_FINAL) && \
	  for kind in odb def v sdc spef gds; do cp $(METAL_RESULTS)/6_final.$$kind $(METAL_FINAL)/corrector.$$kind || exit 1; done)

$(METAL_STAMPS)/image_routed: $(METAL_STAMPS)/6_final FORCE
	$(call stage,$@,$(METAL_FINAL)/corrector.def flow/scripts/save_image.py, \
	  IMAGE_LEFS="$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef" \
	  IMAGE_DEF=$(METAL_FINAL)/corrector.def IMAGE_PNG=$(abspath $(BUILD)/corrector_metal/corrector_metal_routed.png) \
	  IMAGE_WIDTH=560 IMAGE_HEIGHT=720 klayout -zz -r flow/scripts/save_image.py)

$(eval $(call views_rule,corrector_metal,$(CORRECTOR_SDC),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),corrector))

route-corrector-metal: $(METAL_STAMPS)/6_final $(METAL_STAMPS)/image_routed
views-corrector-metal: $(METAL_STAMPS)/views

signoff-corrector-metal: route-corrector-metal synth-corrector-metal $(METAL_DESIGNS)
	signoff run signoff/corrector_metal.toml --out build/signoff/corrector_metal $(SIGNOFF_FLAGS)

# Release 3.0: the 1.25 GHz speed grade
# Both levels are built again from RTL on release 2.0's compact outline, at
# 800 ps. The sources are release 2.1's patched copy (the symmetric range is
# then in the RTL) with the speed grade's own patches on top, so that the
# sources of releases 1.1, 2.0 and 2.1 stay as they are. The layout reuses
# the compact levels' floorplan, grid and clock scripts.
SPEED := build/speed
SPEED_RTL_PATCHES := eco/speed_grade.patch
SPEED_BENCH_PATCHES := eco/speed_grade_bench.patch
SPEED_PATCHES := $(ECO21_PATCHES) $(SPEED_RTL_PATCHES) $(SPEED_BENCH_PATCHES)
SPEED_NEW_RTL := rtl/lib/reset_bypass.sv rtl/lib/revision_ties.sv
SPEED_COPY := $(ECO_COPY) tests/unit/engine
SPEED_SOURCE := $(SPEED)/source
SPEED_DESIGN := $(SPEED)/greenfinch_dpc.json
SPEED_CORRECTOR_RTL := $(addprefix $(SPEED_SOURCE)/,$(CORRECTOR_RTL))
SPEED_TOP_RTL := $(addprefix $(SPEED_SOURCE)/,$(filter-out rtl/greenfinch_dpc.sv,$(TOP_RTL)) $(SPEED_NEW_RTL) rtl/greenfinch_dpc.sv)
SPEED_CORRECTOR_SDC := constraints/corrector_speed.func.sdc
SPEED_TOP_SDC := constraints/greenfinch_dpc_speed.func.sdc
SPEED_DESIGNS := $(SPEED)/corrector_speed.json $(SPEED)/greenfinch_dpc_speed.json
.PHONY: speed-source synth-corrector-speed place-corrector-speed route-corrector-speed views-corrector-speed
.PHONY: synth-top-speed place-top-speed route-top-speed views-top-speed signoff-corrector-speed signoff-top-speed

$(SPEED)/stamps/source: FORCE
	$(call stage,$@,$(SPEED_PATCHES) scripts/eco_source.py design.json $$(find $(SPEED_COPY) -type f | sort), \
	  python3 scripts/eco_source.py --out $(SPEED_SOURCE) $(addprefix --copy ,$(SPEED_COPY)) \
	    $(addprefix --patch ,$(SPEED_PATCHES)) --design design.json --design-out $(SPEED_DESIGN) \
	    --bench-define 'CASE_FOLDER="$(SPEED_SOURCE)/tests/cases"')

$(SPEED)/corrector_speed.json: $(SPEED)/stamps/source designs/corrector.json scripts/variant_design.py
	python3 scripts/variant_design.py --design designs/corrector.json --config flow/corrector_speed/config.mk \
	  --source $(SPEED_SOURCE) --bench-from $(SPEED_DESIGN) --clocks-from $(SPEED_DESIGN) --inc sim/cells --out $@

$(SPEED)/greenfinch_dpc_speed.json: $(SPEED)/stamps/source scripts/variant_design.py
	python3 scripts/variant_design.py --design $(SPEED_DESIGN) --config flow/greenfinch_dpc_speed/config.mk --out $@

speed-source: $(SPEED)/stamps/source $(SPEED_DESIGNS)

# Partition
CORRECTOR_SPEED_SYNTH := $(BUILD)/corrector_speed/synth
CORRECTOR_SPEED_FINAL := $(BUILD)/corrector_speed/final
CORRECTOR_SPEED_VIEWS := $(BUILD)/corrector_speed/views
corrector_speed_STEM := corrector
corrector_speed_MORE_FLOW_FILES := flow/corrector/floorplan.tcl flow/corrector/pdn.tcl $(wildcard flow/corrector_compact/*.tcl) \
  $(COMPACT_SCRIPTS)

$(BUILD)/corrector_speed/stamps/synth: $(SPEED)/stamps/source FORCE
	$(call stage,$@,$(SPEED)/stamps/source $(SPEED_CORRECTOR_SDC) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(CORRECTOR_SPEED_SYNTH) && \
	  $(call synthesize,corrector,$(SPEED_CORRECTOR_SDC),$(CORRECTOR_SPEED_SYNTH),$(CORRECTOR_MACROS),$(SPEED_CORRECTOR_RTL)))

$(CORRECTOR_SPEED_SYNTH)/corrector.v: $(BUILD)/corrector_speed/stamps/synth

$(call layout_rules,corrector_speed,$(CORRECTOR_SPEED_SYNTH)/corrector.v,$(SPEED_CORRECTOR_SDC),$(PLATFORM_DIR)/lef/fakeram_256x64.lef)
$(eval $(call views_rule,corrector_speed,$(SPEED_CORRECTOR_SDC),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),corrector))

synth-corrector-speed: $(BUILD)/corrector_speed/stamps/synth
place-corrector-speed: $(BUILD)/corrector_speed/stamps/3_5_place_dp $(BUILD)/corrector_speed/stamps/image
route-corrector-speed: $(BUILD)/corrector_speed/stamps/6_final $(BUILD)/corrector_speed/stamps/image_routed
views-corrector-speed: $(BUILD)/corrector_speed/stamps/views

# Top: the patched spine with eight speed-grade partitions
TOP_SPEED_SYNTH := $(BUILD)/greenfinch_dpc_speed/synth
TOP_SPEED_FINAL := $(BUILD)/greenfinch_dpc_speed/final
TOP_SPEED_VIEWS := $(BUILD)/greenfinch_dpc_speed/views
TOP_SPEED_MACROS := -macro $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(REGFILE_LEF) \
  -macro $(CORRECTOR_SPEED_VIEWS)/corrector_ss.lib $(CORRECTOR_SPEED_VIEWS)/corrector.lef
greenfinch_dpc_speed_STEM := greenfinch_dpc
greenfinch_dpc_speed_MORE_FLOW_FILES := $(wildcard flow/greenfinch_dpc/*.tcl) $(wildcard flow/greenfinch_dpc_compact/*.tcl) \
  $(wildcard flow/greenfinch_dpc_speed/*.tcl) flow/scripts/scan_stitch_balanced.tcl $(COMPACT_SCRIPTS) \
  flow/scripts/revision_place.tcl flow/scripts/revision_check.tcl

$(BUILD)/greenfinch_dpc_speed/stamps/synth: $(SPEED)/stamps/source $(BUILD)/corrector_speed/stamps/views $(REGFILE_LEF) FORCE
	$(call stage,$@,$(SPEED)/stamps/source $(SPEED_TOP_SDC) $(CORRECTOR_SPEED_VIEWS)/corrector_ss.lib \
	    $(CORRECTOR_SPEED_VIEWS)/corrector.lef $(REGFILE_LEF) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(TOP_SPEED_SYNTH) && \
	  $(call synthesize,greenfinch_dpc,$(SPEED_TOP_SDC),$(TOP_SPEED_SYNTH),$(TOP_SPEED_MACROS),$(SPEED_TOP_RTL)))

$(TOP_SPEED_SYNTH)/greenfinch_dpc.v: $(BUILD)/greenfinch_dpc_speed/stamps/synth

$(call layout_rules,greenfinch_dpc_speed,$(TOP_SPEED_SYNTH)/greenfinch_dpc.v,$(SPEED_TOP_SDC),$(abspath $(REGFILE_LEF)) $(abspath $(CORRECTOR_SPEED_VIEWS))/corrector.lef)
$(eval $(call views_rule,greenfinch_dpc_speed,$(SPEED_TOP_SDC),$(TOP_MACRO_LIB) $(CORRECTOR_SPEED_VIEWS)/corrector_ss.lib,$(TOP_MACRO_LIB) $(CORRECTOR_SPEED_VIEWS)/corrector_tt.lib,$(TOP_MACRO_LIB) $(CORRECTOR_SPEED_VIEWS)/corrector_ff.lib,greenfinch_dpc))

synth-top-speed: $(BUILD)/greenfinch_dpc_speed/stamps/synth
place-top-speed: $(BUILD)/greenfinch_dpc_speed/stamps/3_5_place_dp $(BUILD)/greenfinch_dpc_speed/stamps/image
route-top-speed: $(BUILD)/greenfinch_dpc_speed/stamps/6_final $(BUILD)/greenfinch_dpc_speed/stamps/image_routed
views-top-speed: $(BUILD)/greenfinch_dpc_speed/stamps/views

signoff-corrector-speed: route-corrector-speed synth-corrector-speed $(SPEED_DESIGNS)
	signoff run signoff/corrector_speed.toml --out build/signoff/corrector_speed $(SIGNOFF_FLAGS)

signoff-top-speed: route-top-speed views-corrector-speed synth-top-speed $(SPEED_DESIGNS)
	signoff run signoff/greenfinch_dpc_speed.toml --out build/signoff/greenfinch_dpc_speed $(SIGNOFF_FLAGS)

# Release 3.1: release 3.0's function at 800 ps with its power brought down.
# The sources are release 3.0's patched copy with the low-power patches on
# top, so that the sources of every earlier release stay as they are. The
# layout reuses release 3.0's floorplan, grid, spare and clock scripts, and
# the constraints are release 3.0's.
LP := build/low_power
LP_RTL_PATCHES := eco/low_power.patch
LP_BENCH_PATCHES := eco/low_power_bench.patch
LP_PATCHES := $(SPEED_PATCHES) $(LP_RTL_PATCHES) $(LP_BENCH_PATCHES)
LP_COPY := $(SPEED_COPY)
LP_SOURCE := $(LP)/source
LP_DESIGN := $(LP)/greenfinch_dpc.json
LP_CORRECTOR_RTL := $(addprefix $(LP_SOURCE)/,$(CORRECTOR_RTL))
LP_TOP_RTL := $(addprefix $(LP_SOURCE)/,$(filter-out rtl/greenfinch_dpc.sv,$(TOP_RTL)) $(SPEED_NEW_RTL) rtl/greenfinch_dpc.sv)
LP_CORRECTOR_SDC := $(SPEED_CORRECTOR_SDC)
LP_TOP_SDC := $(SPEED_TOP_SDC)
LP_DESIGNS := $(LP)/corrector_lp.json $(LP)/greenfinch_dpc_lp.json
LP_SCRIPTS := flow/scripts/cts_prepare_gated.tcl flow/scripts/cts_repair_gated.tcl
.PHONY: lp-source synth-corrector-lp place-corrector-lp route-corrector-lp views-corrector-lp
.PHONY: synth-top-lp place-top-lp route-top-lp views-top-lp signoff-corrector-lp signoff-top-lp

$(LP)/stamps/source: FORCE
	$(call stage,$@,$(LP_PATCHES) scripts/eco_source.py design.json $$(find $(LP_COPY) -type f | sort), \
	  python3 scripts/eco_source.py --out $(LP_SOURCE) $(addprefix --copy ,$(LP_COPY)) \
	    $(addprefix --patch ,$(LP_PATCHES)) --design design.json --design-out $(LP_DESIGN) \
	    --bench-define 'CASE_FOLDER="$(LP_SOURCE)/tests/cases"')

$(LP)/corrector_lp.json: $(LP)/stamps/source designs/corrector.json scripts/variant_design.py
	python3 scripts/variant_design.py --design designs/corrector.json --config flow/corrector_lp/config.mk \
	  --source $(LP_SOURCE) --bench-from $(LP_DESIGN) --clocks-from $(LP_DESIGN) --inc sim/cells --out $@

$(LP)/greenfinch_dpc_lp.json: $(LP)/stamps/source scripts/variant_design.py
	python3 scripts/variant_design.py --design $(LP_DESIGN) --config flow/greenfinch_dpc_lp/config.mk --out $@

lp-source: $(LP)/stamps/source $(LP_DESIGNS)

# Partition
CORRECTOR_LP_SYNTH := $(BUILD)/corrector_lp/synth
CORRECTOR_LP_FINAL := $(BUILD)/corrector_lp/final
CORRECTOR_LP_VIEWS := $(BUILD)/corrector_lp/views
corrector_lp_STEM := corrector
corrector_lp_MORE_FLOW_FILES := flow/corrector/floorplan.tcl flow/corrector/pdn.tcl $(wildcard flow/corrector_compact/*.tcl) \
  $(COMPACT_SCRIPTS) $(LP_SCRIPTS)

$(BUILD)/corrector_lp/stamps/synth: $(LP)/stamps/source FORCE
	$(call stage,$@,$(LP)/stamps/source $(LP_CORRECTOR_SDC) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(CORRECTOR_LP_SYNTH) && \
	  $(call synthesize,corrector,$(LP_CORRECTOR_SDC),$(CORRECTOR_LP_SYNTH),$(CORRECTOR_MACROS),$(LP_CORRECTOR_RTL)))

$(CORRECTOR_LP_SYNTH)/corrector.v: $(BUILD)/corrector_lp/stamps/synth

$(call layout_rules,corrector_lp,$(CORRECTOR_LP_SYNTH)/corrector.v,$(LP_CORRECTOR_SDC),$(PLATFORM_DIR)/lef/fakeram_256x64.lef)
$(eval $(call views_rule,corrector_lp,$(LP_CORRECTOR_SDC),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_MACRO_LIBS),corrector))

synth-corrector-lp: $(BUILD)/corrector_lp/stamps/synth
place-corrector-lp: $(BUILD)/corrector_lp/stamps/3_5_place_dp $(BUILD)/corrector_lp/stamps/image
route-corrector-lp: $(BUILD)/corrector_lp/stamps/6_final $(BUILD)/corrector_lp/stamps/image_routed
views-corrector-lp: $(BUILD)/corrector_lp/stamps/views

# Top: the patched spine with eight release 3.1 partitions
TOP_LP_SYNTH := $(BUILD)/greenfinch_dpc_lp/synth
TOP_LP_FINAL := $(BUILD)/greenfinch_dpc_lp/final
TOP_LP_VIEWS := $(BUILD)/greenfinch_dpc_lp/views
TOP_LP_MACROS := -macro $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(REGFILE_LEF) \
  -macro $(CORRECTOR_LP_VIEWS)/corrector_ss.lib $(CORRECTOR_LP_VIEWS)/corrector.lef
greenfinch_dpc_lp_STEM := greenfinch_dpc
greenfinch_dpc_lp_MORE_FLOW_FILES := $(wildcard flow/greenfinch_dpc/*.tcl) $(wildcard flow/greenfinch_dpc_compact/*.tcl) \
  $(wildcard flow/greenfinch_dpc_speed/*.tcl) flow/scripts/scan_stitch_balanced.tcl $(COMPACT_SCRIPTS) \
  flow/scripts/revision_place.tcl flow/scripts/revision_check.tcl $(LP_SCRIPTS)

$(BUILD)/greenfinch_dpc_lp/stamps/synth: $(LP)/stamps/source $(BUILD)/corrector_lp/stamps/views $(REGFILE_LEF) FORCE
	$(call stage,$@,$(LP)/stamps/source $(LP_TOP_SDC) $(CORRECTOR_LP_VIEWS)/corrector_ss.lib \
	    $(CORRECTOR_LP_VIEWS)/corrector.lef $(REGFILE_LEF) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(TOP_LP_SYNTH) && \
	  $(call synthesize,greenfinch_dpc,$(LP_TOP_SDC),$(TOP_LP_SYNTH),$(TOP_LP_MACROS),$(LP_TOP_RTL)))

$(TOP_LP_SYNTH)/greenfinch_dpc.v: $(BUILD)/greenfinch_dpc_lp/stamps/synth

$(call layout_rules,greenfinch_dpc_lp,$(TOP_LP_SYNTH)/greenfinch_dpc.v,$(LP_TOP_SDC),$(abspath $(REGFILE_LEF)) $(abspath $(CORRECTOR_LP_VIEWS))/corrector.lef)
$(eval $(call views_rule,greenfinch_dpc_lp,$(LP_TOP_SDC),$(TOP_MACRO_LIB) $(CORRECTOR_LP_VIEWS)/corrector_ss.lib,$(TOP_MACRO_LIB) $(CORRECTOR_LP_VIEWS)/corrector_tt.lib,$(TOP_MACRO_LIB) $(CORRECTOR_LP_VIEWS)/corrector_ff.lib,greenfinch_dpc))

synth-top-lp: $(BUILD)/greenfinch_dpc_lp/stamps/synth
place-top-lp: $(BUILD)/greenfinch_dpc_lp/stamps/3_5_place_dp $(BUILD)/greenfinch_dpc_lp/stamps/image
route-top-lp: $(BUILD)/greenfinch_dpc_lp/stamps/6_final $(BUILD)/greenfinch_dpc_lp/stamps/image_routed
views-top-lp: $(BUILD)/greenfinch_dpc_lp/stamps/views

signoff-corrector-lp: route-corrector-lp synth-corrector-lp $(LP_DESIGNS)
	signoff run signoff/corrector_lp.toml --out build/signoff/corrector_lp $(SIGNOFF_FLAGS)

signoff-top-lp: route-top-lp views-corrector-lp synth-top-lp $(LP_DESIGNS)
	signoff run signoff/greenfinch_dpc_lp.toml --out build/signoff/greenfinch_dpc_lp $(SIGNOFF_FLAGS)

# Releases 3.2 and 2.2: the spine's freshness test and AHB reset mended in
# both supported grades. Each is its grade's patched copy with two more
# patches (RTL, and bench with model and cases), so that the sources of
# every earlier release stay as they are. The partitions are untouched:
# release 3.2 takes release 3.1's (corrector_lp) and release 2.2 release
# 2.1's (corrector_metal). Each top is laid out again from RTL on its
# grade's scripts and settings. The tops' synthesis hashes the RTL files
# alone, so that a change of the bench does not redo the layout.
MEND3 := build/mend_3_2
MEND3_PATCHES := $(LP_PATCHES) eco/spine_mend.patch eco/spine_mend_bench.patch eco/spine_mend_hreset_bench.patch \
  eco/spine_mend_unit.patch
MEND3_COPY := $(LP_COPY) tests/unit/spine
MEND3_SOURCE := $(MEND3)/source
MEND3_DESIGN := $(MEND3)/greenfinch_dpc.json
MEND3_TOP_RTL := $(addprefix $(MEND3_SOURCE)/,$(filter-out rtl/greenfinch_dpc.sv,$(TOP_RTL)) $(SPEED_NEW_RTL) rtl/greenfinch_dpc.sv)
MEND3_DESIGNS := $(MEND3)/greenfinch_dpc_r32.json
MEND2 := build/mend_2_2
MEND2_PATCHES := $(ECO21_PATCHES) eco/spine_mend_2.patch eco/spine_mend_2_bench.patch eco/spine_mend_hreset_bench.patch \
  eco/spine_mend_2_unit.patch
MEND2_COPY := $(ECO_COPY) tests/unit/spine
MEND2_SOURCE := $(MEND2)/source
MEND2_DESIGN := $(MEND2)/greenfinch_dpc.json
MEND2_TOP_RTL := $(addprefix $(MEND2_SOURCE)/,$(TOP_RTL))
MEND2_DESIGNS := $(MEND2)/greenfinch_dpc_r22.json
.PHONY: mend-source-3.2 mend-source-2.2 synth-top-r32 place-top-r32 route-top-r32 views-top-r32 signoff-top-r32
.PHONY: synth-top-r22 place-top-r22 route-top-r22 views-top-r22 signoff-top-r22

$(MEND3)/stamps/source: FORCE
	$(call stage,$@,$(MEND3_PATCHES) scripts/eco_source.py design.json $$(find $(MEND3_COPY) -type f | sort), \
	  python3 scripts/eco_source.py --out $(MEND3_SOURCE) $(addprefix --copy ,$(MEND3_COPY)) \
	    $(addprefix --patch ,$(MEND3_PATCHES)) --design design.json --design-out $(MEND3_DESIGN) \
	    --bench-define 'CASE_FOLDER="$(MEND3_SOURCE)/tests/cases"')

$(MEND3)/greenfinch_dpc_r32.json: $(MEND3)/stamps/source scripts/variant_design.py
	python3 scripts/variant_design.py --design $(MEND3_DESIGN) --config flow/greenfinch_dpc_r32/config.mk --out $@

mend-source-3.2: $(MEND3)/stamps/source $(MEND3_DESIGNS)

$(MEND2)/stamps/source: FORCE
	$(call stage,$@,$(MEND2_PATCHES) scripts/eco_source.py design.json $$(find $(MEND2_COPY) -type f | sort), \
	  python3 scripts/eco_source.py --out $(MEND2_SOURCE) $(addprefix --copy ,$(MEND2_COPY)) \
	    $(addprefix --patch ,$(MEND2_PATCHES)) --design design.json --design-out $(MEND2_DESIGN) \
	    --bench-define 'CASE_FOLDER="$(MEND2_SOURCE)/tests/cases"')

$(MEND2)/greenfinch_dpc_r22.json: $(MEND2)/stamps/source scripts/variant_design.py
	python3 scripts/variant_design.py --design $(MEND2_DESIGN) --config flow/greenfinch_dpc_r22/config.mk --out $@

mend-source-2.2: $(MEND2)/stamps/source $(MEND2_DESIGNS)

# Release 3.2's top: the mended spine with eight release 3.1 partitions
TOP_R32_SYNTH := $(BUILD)/greenfinch_dpc_r32/synth
TOP_R32_FINAL := $(BUILD)/greenfinch_dpc_r32/final
TOP_R32_VIEWS := $(BUILD)/greenfinch_dpc_r32/views
greenfinch_dpc_r32_STEM := greenfinch_dpc
greenfinch_dpc_r32_MORE_FLOW_FILES := $(greenfinch_dpc_lp_MORE_FLOW_FILES) flow/greenfinch_dpc_lp/config.mk \
  flow/greenfinch_dpc_r32/cts_finish.tcl flow/scripts/keep_port_buffers.tcl

$(BUILD)/greenfinch_dpc_r32/stamps/synth: $(MEND3)/stamps/source $(BUILD)/corrector_lp/stamps/views $(REGFILE_LEF) FORCE
	$(call stage,$@,$(MEND3_TOP_RTL) $(LP_TOP_SDC) $(CORRECTOR_LP_VIEWS)/corrector_ss.lib \
	    $(CORRECTOR_LP_VIEWS)/corrector.lef $(REGFILE_LEF) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(TOP_R32_SYNTH) && \
	  $(call synthesize,greenfinch_dpc,$(LP_TOP_SDC),$(TOP_R32_SYNTH),$(TOP_LP_MACROS),$(MEND3_TOP_RTL)))

$(TOP_R32_SYNTH)/greenfinch_dpc.v: $(BUILD)/greenfinch_dpc_r32/stamps/synth

$(call layout_rules,greenfinch_dpc_r32,$(TOP_R32_SYNTH)/greenfinch_dpc.v,$(LP_TOP_SDC),$(abspath $(REGFILE_LEF)) $(abspath $(CORRECTOR_LP_VIEWS))/corrector.lef)
$(eval $(call views_rule,greenfinch_dpc_r32,$(LP_TOP_SDC),$(TOP_MACRO_LIB) $(CORRECTOR_LP_VIEWS)/corrector_ss.lib,$(TOP_MACRO_LIB) $(CORRECTOR_LP_VIEWS)/corrector_tt.lib,$(TOP_MACRO_LIB) $(CORRECTOR_LP_VIEWS)/corrector_ff.lib,greenfinch_dpc))

synth-top-r32: $(BUILD)/greenfinch_dpc_r32/stamps/synth
place-top-r32: $(BUILD)/greenfinch_dpc_r32/stamps/3_5_place_dp $(BUILD)/greenfinch_dpc_r32/stamps/image
route-top-r32: $(BUILD)/greenfinch_dpc_r32/stamps/6_final $(BUILD)/greenfinch_dpc_r32/stamps/image_routed
views-top-r32: $(BUILD)/greenfinch_dpc_r32/stamps/views

signoff-top-r32: route-top-r32 views-corrector-lp synth-top-r32 $(MEND3_DESIGNS)
	signoff run signoff/greenfinch_dpc_r32.toml --out build/signoff/greenfinch_dpc_r32 $(SIGNOFF_FLAGS)

# Release 2.2's top: the mended spine with eight release 2.1 partitions
TOP_R22_SYNTH := $(BUILD)/greenfinch_dpc_r22/synth
TOP_R22_FINAL := $(BUILD)/greenfinch_dpc_r22/final
TOP_R22_VIEWS := $(BUILD)/greenfinch_dpc_r22/views
TOP_R22_MACROS := -macro $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(REGFILE_LEF) \
  -macro $(METAL_VIEWS)/corrector_ss.lib $(METAL_VIEWS)/corrector.lef
greenfinch_dpc_r22_STEM := greenfinch_dpc
greenfinch_dpc_r22_MORE_FLOW_FILES := $(greenfinch_dpc_compact_MORE_FLOW_FILES) flow/greenfinch_dpc_compact/config.mk \
  flow/greenfinch_dpc_r22/cts_finish.tcl flow/greenfinch_dpc_speed/cts_finish.tcl flow/scripts/keep_port_buffers.tcl

$(BUILD)/greenfinch_dpc_r22/stamps/synth: $(MEND2)/stamps/source $(METAL_STAMPS)/views $(REGFILE_LEF) FORCE
	$(call stage,$@,$(MEND2_TOP_RTL) $(TOP_SDC) $(METAL_VIEWS)/corrector_ss.lib \
	    $(METAL_VIEWS)/corrector.lef $(REGFILE_LEF) tools/synth.tcl tools/tools.mk, \
	  mkdir -p $(TOP_R22_SYNTH) && \
	  $(call synthesize,greenfinch_dpc,$(TOP_SDC),$(TOP_R22_SYNTH),$(TOP_R22_MACROS),$(MEND2_TOP_RTL)))

$(TOP_R22_SYNTH)/greenfinch_dpc.v: $(BUILD)/greenfinch_dpc_r22/stamps/synth

$(call layout_rules,greenfinch_dpc_r22,$(TOP_R22_SYNTH)/greenfinch_dpc.v,$(TOP_SDC),$(abspath $(REGFILE_LEF)) $(abspath $(METAL_VIEWS))/corrector.lef)
$(eval $(call views_rule,greenfinch_dpc_r22,$(TOP_SDC),$(TOP_MACRO_LIB) $(METAL_VIEWS)/corrector_ss.lib,$(TOP_MACRO_LIB) $(METAL_VIEWS)/corrector_tt.lib,$(TOP_MACRO_LIB) $(METAL_VIEWS)/corrector_ff.lib,greenfinch_dpc))

synth-top-r22: $(BUILD)/greenfinch_dpc_r22/stamps/synth
place-top-r22: $(BUILD)/greenfinch_dpc_r22/stamps/3_5_place_dp $(BUILD)/greenfinch_dpc_r22/stamps/image
route-top-r22: $(BUILD)/greenfinch_dpc_r22/stamps/6_final $(BUILD)/greenfinch_dpc_r22/stamps/image_routed
views-top-r22: $(BUILD)/greenfinch_dpc_r22/stamps/views

signoff-top-r22: route-top-r22 views-corrector-metal synth-top-r22 $(MEND2_DESIGNS)
	signoff run signoff/greenfinch_dpc_r22.toml --out build/signoff/greenfinch_dpc_r22 $(SIGNOFF_FLAGS)

# Release 3.1's RTL against release 3.0's. The partition differs only at the
# clock pins of its two SRAMs, which the low-power patch gates, and the top
# only in the version bit of INFO. Each difference is shown where it is and
# then taken out of a copy of release 3.1, which has to prove equal.
LP_EQUIV := $(BUILD)/low_power_equiv
LP_EQUIV_SOURCE := $(LP_EQUIV)/source
LP_EQUIV_RAM_PINS := $(addprefix $(LP_EQUIV_SOURCE)/pins/rtl/corrector/,corrector_capture.sv corrector_history.sv)
LP_EQUIV_TOP_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(CORRECTOR_MACRO_LIBS)
lp_top_boxed = $(1) $(foreach file,$(2),$(if $(findstring /rtl/corrector/,$(file)),$(file)))
SPEED_TOP_BOXED_RTL := $(call lp_top_boxed,$(SPEED_TOP_RTL),$(SPEED_CORRECTOR_RTL))
LP_TOP_BOXED_RTL := $(call lp_top_boxed,$(LP_TOP_RTL),$(LP_CORRECTOR_RTL))
.PHONY: equiv-release-lp equiv-release-lp-source equiv-release-lp-bad

equiv-release-lp-source: speed-source lp-source
	rm -rf $(LP_EQUIV_SOURCE) && mkdir -p $(LP_EQUIV_SOURCE)/pins $(LP_EQUIV_SOURCE)/ties
	cp -r $(LP_SOURCE)/rtl $(LP_EQUIV_SOURCE)/pins/rtl
	sed -i 's/^    \.clk        (memory_clk),$$/    .clk        (clk),/' $(LP_EQUIV_RAM_PINS)
	test "$$(grep -c '(memory_clk)' $(LP_EQUIV_RAM_PINS) | cut -d: -f2 | sort -u)" = 1
	cp -r $(LP_SOURCE)/rtl $(LP_EQUIV_SOURCE)/ties/rtl
	cp $(SPEED_SOURCE)/rtl/lib/revision_ties.sv $(LP_EQUIV_SOURCE)/ties/rtl/lib/revision_ties.sv

equiv-release-lp: equiv-release-lp-source
	status=0; \
	$(call equiv_rtl_pair,$(LP_EQUIV)/corrector,corrector,$(CORRECTOR_MACRO_LIBS),,$(SPEED_CORRECTOR_RTL),$(LP_CORRECTOR_RTL)) && \
	$(call equiv_rtl_job,$(LP_EQUIV)/corrector,corrector,clk,rst_n,scan_en scan_mode,$(CORRECTOR_MACRO_LIBS)) && \
	( $(call equiv_differs,$(LP_EQUIV)/corrector,u_capture.u_capture_ram.u_macro.clk u_history.u_history_ram.u_macro.clk) ) || status=1; \
	$(call equiv_rtl_pair,$(LP_EQUIV)/corrector_pins,corrector,$(CORRECTOR_MACRO_LIBS),,$(SPEED_CORRECTOR_RTL),$(patsubst $(LP_SOURCE)/%,$(LP_EQUIV_SOURCE)/pins/%,$(LP_CORRECTOR_RTL))) && \
	$(call equiv_rtl_job,$(LP_EQUIV)/corrector_pins,corrector,clk,rst_n,scan_en scan_mode,$(CORRECTOR_MACRO_LIBS)) && \
	( $(call equiv_check,$(LP_EQUIV)/corrector_pins) ) || status=1; \
	$(call equiv_rtl_pair,$(LP_EQUIV)/corrector_own,corrector,$(CORRECTOR_MACRO_LIBS),,$(LP_CORRECTOR_RTL),$(LP_CORRECTOR_RTL)) && \
	$(call equiv_rtl_job,$(LP_EQUIV)/corrector_own,corrector,clk,rst_n,scan_en scan_mode,$(CORRECTOR_MACRO_LIBS)) && \
	( $(call equiv_check,$(LP_EQUIV)/corrector_own) ) || status=1; \
	$(call equiv_rtl_pair,$(LP_EQUIV)/register_hub,register_hub,$(LP_EQUIV_TOP_LIBS),,$(SPEED_TOP_RTL),$(LP_TOP_RTL)) && \
	$(call equiv_rtl_job,$(LP_EQUIV)/register_hub,register_hub,clk,rst_n,,$(LP_EQUIV_TOP_LIBS)) && \
	( $(call equiv_differs,$(LP_EQUIV)/register_hub,access_rdata[8]) ) || status=1; \
	$(call equiv_rtl_pair,$(LP_EQUIV)/top_ties,greenfinch_dpc,$(LP_EQUIV_TOP_LIBS),corrector,$(SPEED_TOP_BOXED_RTL),$(patsubst $(LP_SOURCE)/%,$(LP_EQUIV_SOURCE)/ties/%,$(LP_TOP_BOXED_RTL))) && \
	$(call equiv_rtl_job,$(LP_EQUIV)/top_ties,greenfinch_dpc,clk hclk,rst_n hresetn,scan_en scan_mode,$(LP_EQUIV_TOP_LIBS)) && \
	( $(call equiv_check,$(LP_EQUIV)/top_ties) ) || status=1; \
	$(call equiv_rtl_pair,$(LP_EQUIV)/top_own,greenfinch_dpc,$(LP_EQUIV_TOP_LIBS),corrector,$(LP_TOP_BOXED_RTL),$(LP_TOP_BOXED_RTL)) && \
	$(call equiv_rtl_job,$(LP_EQUIV)/top_own,greenfinch_dpc,clk hclk,rst_n hresetn,scan_en scan_mode,$(LP_EQUIV_TOP_LIBS)) && \
	( $(call equiv_check,$(LP_EQUIV)/top_own) ) || status=1; \
	exit $$status

# A changed operator in the rounding of the partition and in the north port's
# counter, each on a copy with the intended differences taken out, has to
# fail the same checks.
equiv-release-lp-bad: equiv-release-lp-source
	rm -rf $(LP_EQUIV_SOURCE)/bad_pins $(LP_EQUIV_SOURCE)/bad_ties
	cp -r $(LP_EQUIV_SOURCE)/pins $(LP_EQUIV_SOURCE)/bad_pins
	sed -i "s/ + 35'sd32768;/ - 35'sd32768;/" $(LP_EQUIV_SOURCE)/bad_pins/rtl/corrector/corrector_round_sat.sv
	cp -r $(LP_EQUIV_SOURCE)/ties $(LP_EQUIV_SOURCE)/bad_ties
	sed -i "s/instant <= instant + 12'd1;/instant <= instant - 12'd1;/" $(LP_EQUIV_SOURCE)/bad_ties/rtl/spine/north_port.sv
	! cmp -s $(LP_EQUIV_SOURCE)/pins/rtl/corrector/corrector_round_sat.sv $(LP_EQUIV_SOURCE)/bad_pins/rtl/corrector/corrector_round_sat.sv
	! cmp -s $(LP_EQUIV_SOURCE)/ties/rtl/spine/north_port.sv $(LP_EQUIV_SOURCE)/bad_ties/rtl/spine/north_port.sv
	$(call equiv_rtl_pair,$(LP_EQUIV)/bad_corrector,corrector,$(CORRECTOR_MACRO_LIBS),,$(SPEED_CORRECTOR_RTL),$(patsubst $(LP_SOURCE)/%,$(LP_EQUIV_SOURCE)/bad_pins/%,$(LP_CORRECTOR_RTL)))
	$(call equiv_rtl_job,$(LP_EQUIV)/bad_corrector,corrector,clk,rst_n,scan_en scan_mode,$(CORRECTOR_MACRO_LIBS))
	if ( $(call equiv_check,$(LP_EQUIV)/bad_corrector) ); then echo "equiv-release-lp-bad: a changed partition passed"; exit 1; fi
	$(call equiv_rtl_pair,$(LP_EQUIV)/bad_top,greenfinch_dpc,$(LP_EQUIV_TOP_LIBS),corrector,$(SPEED_TOP_BOXED_RTL),$(patsubst $(LP_SOURCE)/%,$(LP_EQUIV_SOURCE)/bad_ties/%,$(LP_TOP_BOXED_RTL)))
	$(call equiv_rtl_job,$(LP_EQUIV)/bad_top,greenfinch_dpc,clk hclk,rst_n hresetn,scan_en scan_mode,$(LP_EQUIV_TOP_LIBS))
	if ( $(call equiv_check,$(LP_EQUIV)/bad_top) ); then echo "equiv-release-lp-bad: a changed top passed"; exit 1; fi
	@echo "equiv-release-lp-bad: both changed copies failed"

# Proofs that the top's surviving mutants change no port (verification
# document, Release 3.1), on the sources of releases 3.0, 3.1 and 3.2
.PHONY: mutant-proofs
mutant-proofs: speed-source lp-source mend-source-3.2
	status=0; \
	python3 tests/mutant_proofs/run.py --release 3.0 --build build/mutant_proofs/3.0 || status=1; \
	python3 tests/mutant_proofs/run.py --release 3.1 --build build/mutant_proofs/3.1 || status=1; \
	python3 tests/mutant_proofs/run.py --release 3.2 --build build/mutant_proofs/3.2 || status=1; \
	exit $$status

# Power by unit, cell class, clock gate and macro, from the power outputs
# of the release's sign-off at both levels (run record power_1). Sign-off
# adds the specification's 3 mW to each SRAM and register file, and each
# partition's own figure at the top, which instances.tsv leaves out.
POWER_BUDGET := build/power_budget
POWER_BLOCK_RUN ?= $(CORRECTOR_SIGNOFF)
POWER_TOP_RUN ?= $(TOP_SIGNOFF)
power_inputs = $(1)/power/instances.tsv $(1)/activity/activity.tcl $(1)/report.json $(1)/layout/final.v \
  $(addprefix --liberty ,$(wildcard $(1)/power/macro*.lib))
.PHONY: power-budget
power-budget:
	mkdir -p $(POWER_BUDGET)
	python3 scripts/power_budget.py $(call power_inputs,$(POWER_BLOCK_RUN)) --macro-mw fakeram_256x64=3.0 \
	  > $(POWER_BUDGET)/corrector.rst
	partition_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(POWER_BLOCK_RUN)/report.json) && \
	python3 scripts/power_budget.py $(call power_inputs,$(POWER_TOP_RUN)) --macro-mw fakeregfile_128x64=3.0 \
	  --macro-mw corrector=$$partition_mw > $(POWER_BUDGET)/greenfinch_dpc.rst
	@echo "power-budget: tables in $(POWER_BUDGET)"

# The third attempt's count: spare logic of release 2.0's top beside the
# stations that register the corrected codes
.PHONY: eco-spine-spares
eco-spine-spares: route-top-compact
	SPINE_DB=$(abspath $(TOP_COMPACT_FINAL))/greenfinch_dpc.odb $(call layout_script,eco/spine_spares.tcl,$(ECO21)/spine_spares.log)
	grep -e '^stations' -e '^spare logic' $(ECO21)/spine_spares.log.out

# The fourth form's measure: when the late inputs of the bit-0 logic reach
# the nearest spares of release 2.0's routed partition
.PHONY: eco-bit0-reach
eco-bit0-reach: $(BUILD)/corrector_compact/stamps/6_final
	mkdir -p $(ECO21) && \
	ECO_START_DB=$(abspath $(METAL_START))/corrector.odb ECO_SDC=$(abspath $(METAL_START))/corrector.sdc \
	  ECO_SLOW_LIBS="$(call kit_libs,SS) $(CORRECTOR_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,eco/bit0_reach.tcl,$(ECO21)/bit0_reach.log)
	grep -e '^bit 0' -e '^reach' $(ECO21)/bit0_reach.log.out

# The masks that the change costs: a copy of the partition's configuration
# that holds every metal and via layer, whose frozen check then names each
# layer that the ECO changed (it fails on those by design; the copy and its
# report stay in the build folder)
MASKS_PROBE := $(ECO21)/masks
.PHONY: eco-masks
eco-masks: route-corrector-metal
	mkdir -p $(MASKS_PROBE)
	sed 's/^layers = .*/layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]/' \
	  signoff/corrector_metal.toml > $(MASKS_PROBE)/corrector_metal_masks.toml
	-signoff run $(MASKS_PROBE)/corrector_metal_masks.toml --only frozen --out $(MASKS_PROBE)/signoff > $(MASKS_PROBE)/frozen.log 2>&1
	python3 -c "import json, sys; items = json.load(open(sys.argv[1]))['checks']['frozen']['items']; \
	  [print(i['name'], i['text'].split(':')[0]) for i in items if i['name'].startswith('layer/')]" $(MASKS_PROBE)/signoff/report.json

# Release 2.1's bench on routed netlists: the ECO partition's netlist in
# all eight places passes the workload (latency 12 on every phase), capture
# and directed runs; release 2.0's netlist fails the directed run's new
# cases; and every mutant of the ECO's gates fails it.
NETLIST_BENCH := build/netlist_bench
.PHONY: netlist-bench metal-mutants bench-on-2.0-netlist
netlist-bench: eco-source-2.1 route-corrector-metal
	python3 scripts/netlist_bench.py --design $(ECO21_DESIGN) --block-netlist $(METAL_FINAL)/corrector.v \
	  --run workload --run capture --run directed --build $(NETLIST_BENCH)/metal --expect pass

bench-on-2.0-netlist: eco-source-2.1 route-corrector-compact
	python3 scripts/netlist_bench.py --design $(ECO21_DESIGN) --block-netlist $(CORRECTOR_COMPACT_FINAL)/corrector.v \
	  --run directed --build $(NETLIST_BENCH)/compact --expect fail

metal-mutants: eco-source-2.1 route-corrector-metal
	python3 scripts/netlist_bench.py --design $(ECO21_DESIGN) --block-netlist $(METAL_FINAL)/corrector.v \
	  --mutants $(METAL_REPORTS)/connections.csv --run directed --run extremes --build $(NETLIST_BENCH)/mutants

# Release 3.0's bench on the routed partition's netlist in all eight places:
# the workload (latency on every phase), capture and directed runs
.PHONY: netlist-bench-speed
netlist-bench-speed: speed-source route-corrector-speed
	python3 scripts/netlist_bench.py --design $(SPEED_DESIGN) --block-netlist $(CORRECTOR_SPEED_FINAL)/corrector.v \
	  --run workload --run capture --run directed --build $(NETLIST_BENCH)/speed --expect pass

.PHONY: netlist-bench-lp
netlist-bench-lp: lp-source route-corrector-lp
	python3 scripts/netlist_bench.py --design $(LP_DESIGN) --block-netlist $(CORRECTOR_LP_FINAL)/corrector.v \
	  --run workload --run capture --run directed --build $(NETLIST_BENCH)/lp --expect pass

.PHONY: netlist-bench-r32 netlist-bench-r22
netlist-bench-r32: mend-source-3.2 route-corrector-lp
	python3 scripts/netlist_bench.py --design $(MEND3_DESIGN) --block-netlist $(CORRECTOR_LP_FINAL)/corrector.v \
	  --run workload --run capture --run directed --build $(NETLIST_BENCH)/r32 --expect pass

netlist-bench-r22: mend-source-2.2 route-corrector-metal
	python3 scripts/netlist_bench.py --design $(MEND2_DESIGN) --block-netlist $(METAL_FINAL)/corrector.v \
	  --run workload --run capture --run directed --build $(NETLIST_BENCH)/r22 --expect pass

# Project checks across both levels, on the routed layouts
TOP_FINAL := $(BUILD)/greenfinch_dpc/final
CORRECTOR_FINAL := $(CHECKED_BLOCK)
FLAT := $(BUILD)/flat

# Flat runs time each level's netlist and parasitics as its sign-off wrote
# them, one SPEF a corner, so that flat and sign-off figures rest on the same
# extraction. {corner} stands for SS or FF.
FLAT_INPUTS := --top-netlist $(TOP_SIGNOFF_NETLIST) --top-spef '$(TOP_SIGNOFF)/parasitics/{corner}.spef' \
  --block-netlist $(CORRECTOR_SIGNOFF)/layout/final.v --block-spef '$(CORRECTOR_SIGNOFF)/parasitics/{corner}.spef' \
  --macro-lib $(CORRECTOR_MACRO_LIBS) --macro-lib $(TOP_MACRO_LIB) --flow-home $(FLOW_HOME) --out $(FLAT)

.PHONY: flat-inputs
flat-inputs: $(FLAT_SIGNOFF_FILES)

$(FLAT_SIGNOFF_FILES):
	@echo "flat timing: no $@; the flat runs read what each level's sign-off wrote, so sign off both levels of release $(RELEASE) first"
	@exit 1

# Release 2.0's spare flops have their clock pins tied, so they may stay
# unclocked.
FLAT_UNCLOCKED := $(if $(filter 2.0 2.2 3.0 3.1 3.2,$(RELEASE)),--unclocked-allowed flow/flat_unclocked.txt)

flat-timing: flat-inputs
	python3 scripts/flat_sta.py timing $(FLAT_INPUTS) $(FLAT_UNCLOCKED) \
	  --mode func=$(CHECKED_TOP_FUNC_SDC) --mode shift=constraints/greenfinch_dpc.shift.sdc

flat-clock: flat-inputs
	python3 scripts/flat_sta.py clock $(FLAT_INPUTS) --mode func=$(CHECKED_TOP_FUNC_SDC)

STD_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef)

SPARES_USED_CHECK := $(if $(filter 2.2,$(RELEASE)),--used $(METAL_REPORTS)/spares_used.csv)

# Release 2.0 adds its spares at both levels. The top's own cells are the
# spine's, so the partitions' LEF only keeps them out of the count.
check-targets: $(CHECKED_ROUTES) $(CHECKED_VIEWS)
	status=0; \
	python3 scripts/check_targets.py utilization --def $(CORRECTOR_FINAL)/corrector.def --config $(CHECKED_BLOCK_CONFIG) \
	  $(STD_LEFS) --lef $(CHECKED_SRAM_LEF) || status=1; \
	python3 scripts/check_targets.py slvt --top-def $(CHECKED_TOP)/greenfinch_dpc.def --block-def $(CORRECTOR_FINAL)/corrector.def || status=1; \
	python3 scripts/check_targets.py floorplan --def $(CHECKED_TOP)/greenfinch_dpc.def --lef $(CHECKED_BLOCK_VIEWS)/corrector.lef || status=1; \
	if [ "$(RELEASE)" != 1.1 ]; then \
	  python3 scripts/check_targets.py spares --def $(CORRECTOR_FINAL)/corrector.def $(STD_LEFS) --lef $(CHECKED_SRAM_LEF) $(SPARES_USED_CHECK) || status=1; \
	  python3 scripts/check_targets.py spares --def $(CHECKED_TOP)/greenfinch_dpc.def $(STD_LEFS) \
	    --lef $(REGFILE_LEF) --lef $(CHECKED_BLOCK_VIEWS)/corrector.lef || status=1; \
	fi; \
	exit $$status

# Sign-off of release 3.2: both levels built from the patched sources, the
# command on the partition and on the top with the partition's views, then
# the project's own checks on them and the bench on the routed partition.
# signoff-release-2.2 does the same for release 2.2 (release 2.0 rebuilt,
# the ECO on its partition, the command on the ECO partition and on the new
# top with its views), and signoff-release-3.1 and signoff-release-3.0 for
# the earlier 1.25 GHz levels. signoff-release-2.1 does it for release 2.1
# with release 2.0's top, signoff-release-2.0 for both compact levels as
# laid out, and signoff-release-1.1 for release 1.1: release 1.0 rebuilt,
# the ECO on its top, the command on the partition and on the ECO top.
# Every part runs even when an earlier one fails, and the target fails if
# any did. signoff-top signs off the release 1.0 top alone.
# SIGNOFF_FLAGS passes options to the command (--release for a release).
SIGNOFF_FLAGS ?=
PROJECT_CHECKS := flat-timing flat-clock check-targets scan-shift reset-check
METAL_CHECKS := netlist-bench metal-mutants
SPEED_CHECKS := netlist-bench-speed
LP_CHECKS := netlist-bench-lp
R32_CHECKS := netlist-bench-r32
R22_CHECKS := netlist-bench-r22
.PHONY: signoff-release-3.1 signoff-release-3.0 signoff-release-2.2 signoff-release-2.0 signoff-release-1.1
signoff-corrector: route-corrector
	signoff run signoff/corrector.toml --out build/signoff/corrector $(SIGNOFF_FLAGS)

signoff-top: route-top views-corrector
	signoff run signoff/greenfinch_dpc.toml --out build/signoff/greenfinch_dpc $(SIGNOFF_FLAGS)

signoff: route-corrector-lp synth-corrector-lp views-corrector-lp route-top-r32 views-top-r32 synth-top-r32 \
  $(LP_DESIGNS) $(MEND3_DESIGNS)
	status=0; \
	$(MAKE) --no-print-directory signoff-corrector-lp || status=1; \
	$(MAKE) --no-print-directory signoff-top-r32 || status=1; \
	for check in $(PROJECT_CHECKS) $(R32_CHECKS); do $(MAKE) --no-print-directory RELEASE=3.2 $$check || status=1; done; \
	exit $$status

signoff-release-2.2: route-corrector-metal synth-corrector-metal views-corrector-metal route-top-r22 views-top-r22 \
  synth-top-r22 $(METAL_DESIGNS) $(MEND2_DESIGNS)
	status=0; \
	$(MAKE) --no-print-directory signoff-corrector-metal || status=1; \
	$(MAKE) --no-print-directory signoff-top-r22 || status=1; \
	for check in $(PROJECT_CHECKS) $(R22_CHECKS); do $(MAKE) --no-print-directory RELEASE=2.2 $$check || status=1; done; \
	exit $$status

signoff-release-3.1: route-corrector-lp synth-corrector-lp views-corrector-lp route-top-lp views-top-lp synth-top-lp $(LP_DESIGNS)
	status=0; \
	$(MAKE) --no-print-directory signoff-corrector-lp || status=1; \
	$(MAKE) --no-print-directory signoff-top-lp || status=1; \
	for check in $(PROJECT_CHECKS) $(LP_CHECKS); do $(MAKE) --no-print-directory RELEASE=3.1 $$check || status=1; done; \
	exit $$status

signoff-release-3.0: route-corrector-speed synth-corrector-speed views-corrector-speed route-top-speed views-top-speed \
  synth-top-speed $(SPEED_DESIGNS)
	status=0; \
	$(MAKE) --no-print-directory signoff-corrector-speed || status=1; \
	$(MAKE) --no-print-directory signoff-top-speed || status=1; \
	for check in $(PROJECT_CHECKS) $(SPEED_CHECKS); do $(MAKE) --no-print-directory RELEASE=3.0 $$check || status=1; done; \
	exit $$status

signoff-release-2.0: route-corrector-compact views-corrector-compact synth-top-compact route-top-compact views-top-compact \
  $(COMPACT_DESIGNS)
	status=0; \
	$(MAKE) --no-print-directory signoff-corrector-compact || status=1; \
	$(MAKE) --no-print-directory signoff-top-compact || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory RELEASE=2.0 $$check || status=1; done; \
	exit $$status

signoff-release-1.1: route-corrector views-corrector route-top route-eco synth-eco
	status=0; \
	$(MAKE) --no-print-directory signoff-corrector || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory RELEASE=1.1 $$check || status=1; done; \
	exit $$status

# Hand-off views of both levels, collected in build/handoff. Each entry is
# VIEW:LEVEL:FILE. The partition's SDC is its budget, which a
# re-implementation must meet.
HANDOFF := build/handoff
# The views are those of the release that RELEASE names.
LEVELS := corrector greenfinch_dpc
LEVEL_FINAL.corrector := $(CHECKED_BLOCK)
LEVEL_VIEWS.corrector := $(CHECKED_BLOCK_VIEWS)
LEVEL_SIGNOFF.corrector := $(word 1,$(CHECKED_SIGNOFF_CONFIGS))
LEVEL_FINAL.greenfinch_dpc := $(CHECKED_TOP)
LEVEL_VIEWS.greenfinch_dpc := $(CHECKED_TOP_VIEWS)
LEVEL_SIGNOFF.greenfinch_dpc := $(word 2,$(CHECKED_SIGNOFF_CONFIGS))
HANDOFF_VIEWS := $(foreach level,$(LEVELS), \
  gds:$(level):$(LEVEL_FINAL.$(level))/$(level).gds \
  lef:$(level):$(LEVEL_VIEWS.$(level))/$(level).lef \
  $(foreach corner,ss tt ff,liberty:$(level):$(LEVEL_VIEWS.$(level))/$(level)_$(corner).lib) \
  netlist:$(level):$(LEVEL_FINAL.$(level))/$(level).v \
  spef:$(level):$(LEVEL_FINAL.$(level))/$(level).spef \
  sdc:$(level):constraints/$(level)$(RELEASE_SDC).func.sdc sdc:$(level):constraints/$(level).shift.sdc)

# Releases 2.0 and 2.1 also list each level's spare cells, with their
# places. Release 2.1 lists the partition's spares that its ECO left.
SPARE_LISTS := $(if $(filter 2.0 2.2 3.0 3.1 3.2,$(RELEASE)),$(BUILD)/spares/corrector_spares.csv $(BUILD)/spares/greenfinch_dpc_spares.csv)
SPARES_USED := $(if $(filter 2.2,$(RELEASE)),--used $(METAL_REPORTS)/spares_used.csv)
HANDOFF_VIEWS += $(foreach list,$(SPARE_LISTS),spares:$(firstword $(subst _spares, ,$(notdir $(list)))):$(list))
handoff_files = $(foreach view,$(filter $(1):%,$(HANDOFF_VIEWS)),$(word 3,$(subst :, ,$(view))))

gds: $(CHECKED_ROUTES)
	mkdir -p $(HANDOFF) && cp $(call handoff_files,gds) $(HANDOFF)

netlist: $(CHECKED_ROUTES)
	mkdir -p $(HANDOFF) && cp $(call handoff_files,netlist) $(HANDOFF)

spef: $(CHECKED_ROUTES)
	mkdir -p $(HANDOFF) && cp $(call handoff_files,spef) $(HANDOFF)

lef: $(CHECKED_VIEWS)
	mkdir -p $(HANDOFF) && cp $(call handoff_files,lef) $(HANDOFF)

liberty: $(CHECKED_VIEWS)
	mkdir -p $(HANDOFF) && cp $(call handoff_files,liberty) $(HANDOFF)

sdc:
	mkdir -p $(HANDOFF) && cp $(call handoff_files,sdc) $(HANDOFF)

# The folder is written afresh, so no file of an earlier hand-off stays.
# The manifest fails when a GDS is not the one that the level's last
# sign-off report judged. HANDOFF_UNJUDGED=1 writes it all the same, with
# those files marked.
# Release 2.1's top has the final report and GDS merge of its own stage
TOP_LOG_LEVEL := $(word 2,$(CHECKED_LEVELS))
HANDOFF_RUNS := --stamp corrector $(CHECKED_BLOCK_STAMPS)/6_final --stamp corrector $(CHECKED_BLOCK_STAMPS)/views \
  $(foreach log,6_1_merge 6_report,--log corrector $(BUILD)/$(word 1,$(CHECKED_LEVELS))/orfs/logs/asap7/$(word 1,$(CHECKED_LEVELS))/base/$(log).log) \
  --stamp greenfinch_dpc $(CHECKED_TOP_STAMPS)/6_final --stamp greenfinch_dpc $(CHECKED_TOP_STAMPS)/views \
  $(if $(filter 1.1,$(RELEASE)),--log greenfinch_dpc $(ECO_RESULTS)/eco.log) \
  $(if $(filter 2.2,$(RELEASE)),--log corrector $(METAL_RESULTS)/eco.log) \
  $(foreach log,6_1_merge 6_report,--log greenfinch_dpc $(BUILD)/$(TOP_LOG_LEVEL)/orfs/logs/asap7/$(TOP_LOG_LEVEL)/base/$(log).log)

handoff: $(CHECKED_ROUTES) $(CHECKED_VIEWS)
	if [ "$(RELEASE)" != 1.1 ]; then \
	  mkdir -p $(BUILD)/spares && \
	  python3 scripts/spare_list.py --def $(CHECKED_BLOCK)/corrector.def --out $(BUILD)/spares/corrector_spares.csv \
	    $(SPARES_USED) && \
	  python3 scripts/spare_list.py --def $(CHECKED_TOP)/greenfinch_dpc.def --out $(BUILD)/spares/greenfinch_dpc_spares.csv; \
	fi
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(foreach view,$(HANDOFF_VIEWS),$(word 3,$(subst :, ,$(view)))) $(HANDOFF)
	python3 scripts/handoff_manifest.py --out $(HANDOFF) $(addprefix --view ,$(HANDOFF_VIEWS)) \
	  $(foreach level,$(LEVELS),--signoff $(LEVEL_SIGNOFF.$(level))) $(HANDOFF_RUNS) \
	  $(addprefix --typical-only ,$(CORRECTOR_MACRO_LIBS) $(TOP_MACRO_LIB)) $(if $(HANDOFF_UNJUDGED),--allow-unjudged)

# Generated tables of the integration notes, from the routed levels, a flat
# clock run of their own and the last sign-off reports. Their clock run
# reads the netlists and parasitics that each level's sign-off wrote.
INTEGRATION_FLAT_INPUTS := $(FLAT_INPUTS)
.PHONY: integration-tables
integration-tables: $(CHECKED_ROUTES) $(CHECKED_VIEWS)
	python3 scripts/pin_map.py --def $(CHECKED_TOP)/greenfinch_dpc.def --stamp $(CHECKED_TOP_STAMPS)/6_final \
	  --doc doc/integration.rst
	python3 scripts/integration_tables.py $(INTEGRATION_FLAT_INPUTS) --sdc $(CHECKED_TOP_FUNC_SDC) \
	  --stamp $(CHECKED_TOP_STAMPS)/6_final \
	  --top-lef $(CHECKED_TOP_VIEWS)/greenfinch_dpc.lef --block-lef $(CHECKED_BLOCK_VIEWS)/corrector.lef \
	  $(foreach level,$(LEVELS),--signoff $(LEVEL_SIGNOFF.$(level))) --scan-build $(SCAN_BUILD)/trace \
	  $(addprefix --off-chain ,$(OFF_CHAIN)) --doc doc/integration.rst

# Scan shift through every chain of both routed levels, and the four-state
# reset check of the top's RTL. Only the reset synchronizers' flops may stay
# off the chains, because test mode bypasses them.
.PHONY: scan-shift reset-check
SCAN_BUILD := build/scan

# Release 2.0's spares stay off the chains too, and its longest chain at the
# top may be at most 10% longer than the mean.
OFF_CHAIN := 'u_*rst_sync.stages*' $(if $(filter 2.0 2.2 3.0 3.1 3.2,$(RELEASE)),'spare_*')
SCAN_BALANCE := $(if $(filter 2.0 2.2 3.0 3.1 3.2,$(RELEASE)),--max-over-mean 1.10)

scan-shift: $(CHECKED_ROUTES)
	status=0; \
	python3 scripts/scan_shift.py --netlist $(CORRECTOR_FINAL)/corrector.v --build $(SCAN_BUILD)/corrector \
	  $(if $(filter 2.0 2.2 3.0 3.1 3.2,$(RELEASE)),--off-chain 'spare_*') --flow-home $(FLOW_HOME) || status=1; \
	python3 scripts/scan_shift.py --netlist $(CHECKED_TOP)/greenfinch_dpc.v --block-netlist $(CORRECTOR_FINAL)/corrector.v \
	  $(addprefix --off-chain ,$(OFF_CHAIN)) $(SCAN_BALANCE) --build $(SCAN_BUILD)/greenfinch_dpc --flow-home $(FLOW_HOME) || status=1; \
	exit $$status

RESET_SOURCE := $(if $(filter 3.0,$(RELEASE)),$(SPEED_SOURCE),$(if $(filter 3.1,$(RELEASE)),$(LP_SOURCE),$(ECO_SOURCE)))
RESET_SOURCE := $(if $(filter 3.2,$(RELEASE)),$(MEND3_SOURCE),$(if $(filter 2.2,$(RELEASE)),$(MEND2_SOURCE),$(RESET_SOURCE)))
reset-check: eco-source eco-source-2.1 speed-source lp-source mend-source-3.2 mend-source-2.2
	SIM_RESET_CHECK=$(abspath tools/sim_reset_check.sh) python3 $(RESET_SOURCE)/tests/reset_check/run.py \
	  --build build/reset_check_$(RELEASE)

# Gate on the placed partition: no constraint that matches nothing, no
# unconstrained endpoint, no illegal macro and no supply pin on no net
SS_LIBS = $(call kit_libs,SS)
check-placed: place-corrector
	$(call check_placed,$(corrector_RESULTS)/3_5_place_dp.odb,$(corrector_RESULTS)/3_place.sdc,$(SS_LIBS) $(CORRECTOR_MACRO_LIBS),$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef)

# The same gate on a broken copy of the SDC must fail
PLACED_BAD := build/placed_bad
check-placed-bad: place-corrector
	mkdir -p $(PLACED_BAD)
	grep -v create_clock $(corrector_RESULTS)/3_place.sdc > $(PLACED_BAD)/broken.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(PLACED_BAD)/broken.sdc
	if $(call check_placed,$(corrector_RESULTS)/3_5_place_dp.odb,$(PLACED_BAD)/broken.sdc,$(SS_LIBS) $(CORRECTOR_MACRO_LIBS),$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef) > $(PLACED_BAD)/gate.log 2>&1; then \
	  echo "check-placed-bad: the gate passed a broken SDC"; exit 1; \
	fi
	grep -q "CHECK FAIL constraint matches nothing" $(PLACED_BAD)/gate.log
	grep -q "CHECK FAIL timing setup" $(PLACED_BAD)/gate.log
	@echo "check-placed-bad: the gate failed as it should"

# Continuous integration: unit benches, release 3.1's function checks at
# both levels (bench, coverage, mutants), its partition placed with its
# gates, equivalence and the early sign-off runs, and the benches of
# releases 1.0, 1.1, 2.1 and 3.0. Every part runs, and the target fails if
# any did.
CI := build/ci
.PHONY: check check-units check-function check-layout check-placed check-placed-bad check-eco
.PHONY: check-placed-compact check-placed-bad-compact equiv-corrector-compact

check-units: speed-source
	python3 tests/unit/corrector/run.py
	tests/unit/engine/run.sh
	ENGINE_BUILD=$(abspath build/speed_engine) $(SPEED_SOURCE)/tests/unit/engine/run.sh
	python3 tests/unit/spine/run.py
	python3 tests/test_check_floorplan.py
	python3 tests/test_check_targets.py
	python3 tests/test_flat_sta.py
	python3 tests/test_scan_shift.py
	python3 tests/test_scan_stitch_balanced.py
	python3 tests/test_integration_tables.py
	python3 tests/test_handoff_manifest.py
	python3 tests/test_bus_plan.py
	python3 tests/test_eco_source.py
	python3 tests/test_netlist_bench.py
	python3 tests/reset_check/run.py --build build/reset_check

.PHONY: check-function-corrector check-function-top
check-function:
	status=0; \
	$(MAKE) --no-print-directory check-function-corrector || status=1; \
	$(MAKE) --no-print-directory check-function-top || status=1; \
	exit $$status

# Release 1.0's frozen design keeps its bench in CI. Coverage and mutants
# run on the current release, 3.0, whose bench and RTL they judge.
check-function-corrector:
	rm -rf $(CI)/corrector-function
	signoff run signoff/corrector.toml --only lock,design,bench --out $(CI)/corrector-function

check-function-top:
	rm -rf $(CI)/greenfinch_dpc-function
	signoff run signoff/greenfinch_dpc.toml --only lock,design,bench --out $(CI)/greenfinch_dpc-function

check-layout: place-corrector
	status=0; \
	$(MAKE) --no-print-directory check-placed || status=1; \
	$(MAKE) --no-print-directory check-placed-bad || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory equiv-corrector || status=1; \
	rm -rf $(CI)/corrector-early $(CI)/greenfinch_dpc-early; \
	signoff run signoff/corrector.toml --early $(corrector_RESULTS)/3_5_place_dp.def --out $(CI)/corrector-early || status=1; \
	$(MAKE) --no-print-directory synth-top || status=1; \
	signoff run signoff/greenfinch_dpc.toml --early $(TOP_SYNTH)/greenfinch_dpc.v --out $(CI)/greenfinch_dpc-early || status=1; \
	exit $$status

# The same gates on the compact partition, the current release's
check-placed-compact: place-corrector-compact
	$(call check_placed,$(corrector_compact_RESULTS)/3_5_place_dp.odb,$(corrector_compact_RESULTS)/3_place.sdc,$(SS_LIBS) $(CORRECTOR_MACRO_LIBS),$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef)

check-placed-bad-compact: place-corrector-compact
	mkdir -p $(PLACED_BAD)
	grep -v create_clock $(corrector_compact_RESULTS)/3_place.sdc > $(PLACED_BAD)/broken.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(PLACED_BAD)/broken.sdc
	if $(call check_placed,$(corrector_compact_RESULTS)/3_5_place_dp.odb,$(PLACED_BAD)/broken.sdc,$(SS_LIBS) $(CORRECTOR_MACRO_LIBS),$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef) > $(PLACED_BAD)/gate.log 2>&1; then \
	  echo "check-placed-bad-compact: the gate passed a broken SDC"; exit 1; \
	fi
	grep -q "CHECK FAIL constraint matches nothing" $(PLACED_BAD)/gate.log
	grep -q "CHECK FAIL timing setup" $(PLACED_BAD)/gate.log
	@echo "check-placed-bad-compact: the gate failed as it should"

CORRECTOR_COMPACT_EQUIV := $(BUILD)/corrector_compact/equiv
equiv-corrector-compact: place-corrector-compact
	rm -rf $(CORRECTOR_COMPACT_EQUIV) && mkdir -p $(CORRECTOR_COMPACT_EQUIV)/in
	$(call equiv_reference,corrector,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_COMPACT_EQUIV)/in/reference.v,$(COMPACT_CORRECTOR_RTL))
	$(call equiv_netlist,$(corrector_compact_RESULTS)/3_5_place_dp.odb,$(CORRECTOR_COMPACT_EQUIV)/in/placed.v)
	cp -r $(CORRECTOR_COMPACT_SYNTH)/stages $(CORRECTOR_COMPACT_EQUIV)/in/stages
	$(call equiv_job,corrector,clk,rst_n,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_COMPACT_EQUIV)/job.yaml)
	$(call equiv_check,$(CORRECTOR_COMPACT_EQUIV))

# The compact partition's floorplan and scan targets, and the early sign-off
# runs of both compact levels
.PHONY: check-floorplan-compact check-layout-compact
check-floorplan-compact: place-corrector-compact
	python3 scripts/check_floorplan.py --def $(corrector_compact_RESULTS)/3_5_place_dp.def \
	  --config flow/corrector_compact/config.mk --sram-arrangement pair --off-chain 'spare_*'

check-layout-compact: place-corrector-compact $(COMPACT_DESIGNS)
	status=0; \
	$(MAKE) --no-print-directory check-placed-compact || status=1; \
	$(MAKE) --no-print-directory check-placed-bad-compact || status=1; \
	$(MAKE) --no-print-directory check-floorplan-compact || status=1; \
	$(MAKE) --no-print-directory equiv-corrector-compact || status=1; \
	rm -rf $(CI)/corrector_compact-early $(CI)/greenfinch_dpc_compact-early; \
	signoff run signoff/corrector_compact.toml --early $(corrector_compact_RESULTS)/3_5_place_dp.def \
	  --out $(CI)/corrector_compact-early || status=1; \
	$(MAKE) --no-print-directory synth-top-compact || status=1; \
	signoff run signoff/greenfinch_dpc_compact.toml --early $(TOP_COMPACT_SYNTH)/greenfinch_dpc.v \
	  --out $(CI)/greenfinch_dpc_compact-early || status=1; \
	exit $$status

# The same gates on release 3.1's partition, the current release's
.PHONY: check-placed-lp check-placed-bad-lp equiv-corrector-lp check-floorplan-lp check-layout-lp
.PHONY: check-function-lp
check-placed-lp: place-corrector-lp
	$(call check_placed,$(corrector_lp_RESULTS)/3_5_place_dp.odb,$(corrector_lp_RESULTS)/3_place.sdc,$(SS_LIBS) $(CORRECTOR_MACRO_LIBS),$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef)

check-placed-bad-lp: place-corrector-lp
	mkdir -p $(PLACED_BAD)-lp
	grep -v create_clock $(corrector_lp_RESULTS)/3_place.sdc > $(PLACED_BAD)-lp/broken.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(PLACED_BAD)-lp/broken.sdc
	if $(call check_placed,$(corrector_lp_RESULTS)/3_5_place_dp.odb,$(PLACED_BAD)-lp/broken.sdc,$(SS_LIBS) $(CORRECTOR_MACRO_LIBS),$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef) > $(PLACED_BAD)-lp/gate.log 2>&1; then \
	  echo "check-placed-bad-lp: the gate passed a broken SDC"; exit 1; \
	fi
	grep -q "CHECK FAIL constraint matches nothing" $(PLACED_BAD)-lp/gate.log
	grep -q "CHECK FAIL timing setup" $(PLACED_BAD)-lp/gate.log
	@echo "check-placed-bad-lp: the gate failed as it should"

CORRECTOR_LP_EQUIV := $(BUILD)/corrector_lp/equiv
equiv-corrector-lp: place-corrector-lp
	rm -rf $(CORRECTOR_LP_EQUIV) && mkdir -p $(CORRECTOR_LP_EQUIV)/in
	$(call equiv_reference,corrector,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_LP_EQUIV)/in/reference.v,$(LP_CORRECTOR_RTL))
	$(call equiv_netlist,$(corrector_lp_RESULTS)/3_5_place_dp.odb,$(CORRECTOR_LP_EQUIV)/in/placed.v)
	cp -r $(CORRECTOR_LP_SYNTH)/stages $(CORRECTOR_LP_EQUIV)/in/stages
	$(call equiv_job,corrector,clk,rst_n,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_LP_EQUIV)/job.yaml)
	$(call equiv_check,$(CORRECTOR_LP_EQUIV))

check-floorplan-lp: place-corrector-lp
	python3 scripts/check_floorplan.py --def $(corrector_lp_RESULTS)/3_5_place_dp.def \
	  --config flow/corrector_lp/config.mk --sram-arrangement pair --off-chain 'spare_*'

check-layout-lp: place-corrector-lp $(LP_DESIGNS)
	status=0; \
	$(MAKE) --no-print-directory check-placed-lp || status=1; \
	$(MAKE) --no-print-directory check-placed-bad-lp || status=1; \
	$(MAKE) --no-print-directory check-floorplan-lp || status=1; \
	$(MAKE) --no-print-directory equiv-corrector-lp || status=1; \
	rm -rf $(CI)/corrector_lp-early $(CI)/greenfinch_dpc_lp-early; \
	signoff run signoff/corrector_lp.toml --early $(corrector_lp_RESULTS)/3_5_place_dp.def \
	  --out $(CI)/corrector_lp-early || status=1; \
	$(MAKE) --no-print-directory synth-top-lp || status=1; \
	signoff run signoff/greenfinch_dpc_lp.toml --early $(TOP_LP_SYNTH)/greenfinch_dpc.v \
	  --out $(CI)/greenfinch_dpc_lp-early || status=1; \
	exit $$status

# Release 3.1's bench, coverage and mutants on its patched copy, one part
# for each level so that CI runs them side by side
.PHONY: check-function-lp-corrector check-function-lp-top
check-function-lp: check-function-lp-corrector check-function-lp-top

check-function-lp-corrector: lp-source
	rm -rf $(CI)/corrector_lp-function
	signoff run signoff/corrector_lp.toml --only lock,design,bench,coverage,mutants --out $(CI)/corrector_lp-function

check-function-lp-top: lp-source
	rm -rf $(CI)/greenfinch_dpc_lp-function
	signoff run signoff/greenfinch_dpc_lp.toml --only lock,design,bench,coverage,mutants --out $(CI)/greenfinch_dpc_lp-function

# The same gates on release 3.0's partition
.PHONY: check-placed-speed check-placed-bad-speed equiv-corrector-speed check-floorplan-speed check-layout-speed
.PHONY: check-function-speed
check-placed-speed: place-corrector-speed
	$(call check_placed,$(corrector_speed_RESULTS)/3_5_place_dp.odb,$(corrector_speed_RESULTS)/3_place.sdc,$(SS_LIBS) $(CORRECTOR_MACRO_LIBS),$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef)

check-placed-bad-speed: place-corrector-speed
	mkdir -p $(PLACED_BAD)-speed
	grep -v create_clock $(corrector_speed_RESULTS)/3_place.sdc > $(PLACED_BAD)-speed/broken.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> $(PLACED_BAD)-speed/broken.sdc
	if $(call check_placed,$(corrector_speed_RESULTS)/3_5_place_dp.odb,$(PLACED_BAD)-speed/broken.sdc,$(SS_LIBS) $(CORRECTOR_MACRO_LIBS),$(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef) > $(PLACED_BAD)-speed/gate.log 2>&1; then \
	  echo "check-placed-bad-speed: the gate passed a broken SDC"; exit 1; \
	fi
	grep -q "CHECK FAIL constraint matches nothing" $(PLACED_BAD)-speed/gate.log
	grep -q "CHECK FAIL timing setup" $(PLACED_BAD)-speed/gate.log
	@echo "check-placed-bad-speed: the gate failed as it should"

CORRECTOR_SPEED_EQUIV := $(BUILD)/corrector_speed/equiv
equiv-corrector-speed: place-corrector-speed
	rm -rf $(CORRECTOR_SPEED_EQUIV) && mkdir -p $(CORRECTOR_SPEED_EQUIV)/in
	$(call equiv_reference,corrector,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_SPEED_EQUIV)/in/reference.v,$(SPEED_CORRECTOR_RTL))
	$(call equiv_netlist,$(corrector_speed_RESULTS)/3_5_place_dp.odb,$(CORRECTOR_SPEED_EQUIV)/in/placed.v)
	cp -r $(CORRECTOR_SPEED_SYNTH)/stages $(CORRECTOR_SPEED_EQUIV)/in/stages
	$(call equiv_job,corrector,clk,rst_n,$(CORRECTOR_MACRO_LIBS),$(CORRECTOR_SPEED_EQUIV)/job.yaml)
	$(call equiv_check,$(CORRECTOR_SPEED_EQUIV))

check-floorplan-speed: place-corrector-speed
	python3 scripts/check_floorplan.py --def $(corrector_speed_RESULTS)/3_5_place_dp.def \
	  --config flow/corrector_speed/config.mk --sram-arrangement pair --off-chain 'spare_*'

check-layout-speed: place-corrector-speed $(SPEED_DESIGNS)
	status=0; \
	$(MAKE) --no-print-directory check-placed-speed || status=1; \
	$(MAKE) --no-print-directory check-placed-bad-speed || status=1; \
	$(MAKE) --no-print-directory check-floorplan-speed || status=1; \
	$(MAKE) --no-print-directory equiv-corrector-speed || status=1; \
	rm -rf $(CI)/corrector_speed-early $(CI)/greenfinch_dpc_speed-early; \
	signoff run signoff/corrector_speed.toml --early $(corrector_speed_RESULTS)/3_5_place_dp.def \
	  --out $(CI)/corrector_speed-early || status=1; \
	$(MAKE) --no-print-directory synth-top-speed || status=1; \
	signoff run signoff/greenfinch_dpc_speed.toml --early $(TOP_SPEED_SYNTH)/greenfinch_dpc.v \
	  --out $(CI)/greenfinch_dpc_speed-early || status=1; \
	exit $$status

# Release 3.0's bench, coverage and mutants on its patched copy, one part
# for each level. CI runs release 3.0's bench alone (check-bench-speed).
.PHONY: check-function-speed-corrector check-function-speed-top
check-function-speed: check-function-speed-corrector check-function-speed-top

check-function-speed-corrector: speed-source
	rm -rf $(CI)/corrector_speed-function
	signoff run signoff/corrector_speed.toml --only lock,design,bench,coverage,mutants --out $(CI)/corrector_speed-function

check-function-speed-top: speed-source
	rm -rf $(CI)/greenfinch_dpc_speed-function
	signoff run signoff/greenfinch_dpc_speed.toml --only lock,design,bench,coverage,mutants --out $(CI)/greenfinch_dpc_speed-function

# Release 3.2's top: bench, coverage and mutants on its patched copy. Its
# partition is release 3.1's (check-function-lp-corrector).
.PHONY: check-function-r32-top check-bench-r22 check-units-mend
check-function-r32-top: mend-source-3.2
	rm -rf $(CI)/greenfinch_dpc_r32-function
	signoff run signoff/greenfinch_dpc_r32.toml --only lock,design,bench,coverage,mutants --out $(CI)/greenfinch_dpc_r32-function

# Release 2.2's bench on its patched copy
check-bench-r22: mend-source-2.2
	rm -rf $(CI)/greenfinch_dpc_r22-bench
	signoff run signoff/greenfinch_dpc_r22.toml --only lock,design,bench --out $(CI)/greenfinch_dpc_r22-bench

# The spine's unit tests on the patched copies of releases 3.2 and 2.2. The
# copies hold no tools folder, so the four-state hook is named here.
check-units-mend: mend-source-3.2 mend-source-2.2
	status=0; \
	for copy in $(MEND3_SOURCE) $(MEND2_SOURCE); do \
	  SIM_FOUR_STATE=$(abspath tools/sim_four_state.sh) python3 $$copy/tests/unit/spine/run.py \
	    --build $(abspath $$copy)/build/spine-unit || status=1; \
	done; \
	exit $$status

# Release 3.0's bench on its patched copy
.PHONY: check-bench-speed
check-bench-speed: speed-source
	rm -rf $(CI)/greenfinch_dpc_speed-bench
	signoff run signoff/greenfinch_dpc_speed.toml --only lock,design,bench --out $(CI)/greenfinch_dpc_speed-bench

# The ECO's bench on the patched copy of the sources
check-eco: eco-source
	rm -rf $(CI)/greenfinch_dpc_eco-function
	signoff run signoff/greenfinch_dpc_eco.toml --only lock,design,bench --out $(CI)/greenfinch_dpc_eco-function

# The parts run side by side, each with its own output folder and log, once
# the patched copies that several of them read are made. Each log is printed
# whole when every part has ended; a part that leaves no exit status fails.
CHECK_PARTS := check-units check-units-mend check-function-corrector check-function-top check-eco check-bench-r22 \
  check-bench-speed check-function-lp-corrector check-function-r32-top check-layout-lp
CHECK_LOGS := $(CI)/logs
check: eco-source eco-source-2.1 speed-source lp-source mend-source-3.2 mend-source-2.2 $(COMPACT_DESIGNS)
	rm -rf $(CHECK_LOGS) && mkdir -p $(CHECK_LOGS)
	start=$$(date +%s); \
	for part in $(CHECK_PARTS); do \
	  ( $(MAKE) --no-print-directory $$part > $(CHECK_LOGS)/$$part.log 2>&1; echo $$? > $(CHECK_LOGS)/$$part.status; \
	    echo "check: $$part ended after $$(( $$(date +%s) - start )) s" ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for part in $(CHECK_PARTS); do \
	  echo "==== $$part"; cat $(CHECK_LOGS)/$$part.log; \
	  if [ "$$(cat $(CHECK_LOGS)/$$part.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check: $$part failed"; fi; \
	done; \
	echo "check: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed = 0 ]
