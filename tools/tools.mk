# Command lines of the team's synthesis, place and route, simulation and
# equivalence tools. The Makefile calls only the functions below.

SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
EQUIV_EXE := eqcheck
TOOL_THREADS ?= 8

# Synthesis at the SS corner
# $(call synthesize,TOP,SDC,OUT_DIR,MACRO_OPTIONS,RTL_FILES), where
# MACRO_OPTIONS holds a "-macro LIB LEF" for each macro or hardened block
synthesize = $(SYNTH_EXE) tools/synth.tcl -top $(1) -sdc $(2) -out $(3) $(4) -rtl $(5) > $(3)/synth.log 2>&1

# One stage of the stock flow, run by the place-and-route tool
# $(call layout_step,CONFIG,WORK_HOME,NETLIST,TARGETS); LAYOUT_VARIABLES are
# settings that the platform would overwrite from the design's config.mk.
# TOOL_SETTINGS_TCL holds the tool's own settings, which the floorplan hook
# sources and the database keeps for every later stage.
layout_step = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
  SYNTH_NETLIST_FILES=$(abspath $(3)) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
  TOOL_SETTINGS_TCL=$(abspath tools/layout_settings.tcl) $(LAYOUT_VARIABLES) $(4)

# DEF copy of a database; the open tools can't read the router's .odb
# $(call write_def,ODB,DEF)
write_def = STAGE_DB=$(abspath $(1)) STAGE_DEF=$(abspath $(2)) $(PNR_EXE) -exit -no_init -no_splash \
  -log $(abspath $(2)).log flow/scripts/write_def.tcl > /dev/null

# Abstract views of a placed block at one corner
# $(call write_views,ODB,SDC,LIBS,LIB_OUT[,LEF_OUT])
write_views = VIEW_DB=$(abspath $(1)) VIEW_SDC=$(abspath $(2)) VIEW_LIBS="$(strip $(3))" VIEW_LIB=$(abspath $(4)) \
  $(if $(5),VIEW_LEF=$(abspath $(5))) FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -exit -no_init -no_splash \
  -log $(abspath $(4)).log flow/scripts/write_views.tcl > /dev/null

# Equivalence of a placed netlist with the RTL, with scan held off
# Liberty views of every cell that the netlists can hold, at SS
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# $(call equiv_reference,TOP,MACRO_LIBS,OUT_FILE,RTL_FILES): the RTL as one
# flat reference, without the scan outputs that the RTL ties low
equiv_reference = $(SYNTH_EXE) ref --top $(1) \
  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach lib,$(2),--lib $(lib)) \
  --remove-port scan_out --findings $(3).findings -o $(3) $(4) > $(3).log 2>&1

# $(call equiv_netlist,ODB,OUT_FILE): the placed netlist without scan outputs and taps
equiv_netlist = EQUIV_DB=$(abspath $(1)) EQUIV_NETLIST=$(abspath $(2)) $(PNR_EXE) -exit -no_init -no_splash \
  flow/scripts/write_equiv_netlist.tcl > $(abspath $(2)).log 2>&1

# $(call equiv_job,TOP,CLOCK,RESET,MACRO_LIBS,FILE): the synthesis stages
# guide the search, and four clocks of reset start both designs.
equiv_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/placed.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS) $(4),'$(lib)')))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['$(2)']" \
  "reset: {$(3): 0}" \
  "reset_cycles: 4" \
  "constants: {scan_en: 0, scan_mode: 0}" \
  "hints: ['in/stages']" \
  "budget_wall_s: 1800" \
  "threads: $(TOOL_THREADS)" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" > $(5)
comma := ,

# $(call equiv_check,DIR) runs in the real folder, inputs one level down;
# only exit 0 is a pass.
equiv_check = cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > equiv.out 2>&1; \
  status=$$?; grep Verdict equiv.out; exit $$status

# Gate on a placed database: constraints matching nothing, unconstrained
# endpoints, illegal macros and supply pins on no net
# $(call check_placed,ODB,SDC,LIBS,LEFS)
check_placed = CHECK_DB=$(abspath $(1)) CHECK_SDC=$(abspath $(2)) CHECK_LIBS="$(3)" CHECK_LEFS="$(4)" \
  $(PNR_EXE) -exit -no_init -no_splash flow/scripts/check_placed.tcl

# A script of OpenROAD commands, run by the place-and-route tool with the
# caller's environment
# $(call layout_script,SCRIPT,LOG)
layout_script = $(PNR_EXE) -exit -no_init -no_splash -log $(abspath $(2)) $(1) > $(abspath $(2)).out 2>&1

# Equivalence of one release's RTL with another's. The checker takes word
# cells in the golden design only, so the revised RTL goes in as the flat
# netlist of a provable synthesis, which is checked against its own RTL too.
# Kit cells that the RTL instantiates (ties, reset bypass) come from LVT
# libraries, which the reference has to read.
EQUIV_RTL_REF_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
EQUIV_RTL_SYNTH_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(foreach vt,LVT SLVT RVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
  $(foreach vt,LVT SLVT, \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# $(call equiv_rtl_pair,DIR,TOP,MACRO_LIBS,BOXES,GOLDEN_RTL,REVISED_RTL)
# writes DIR/in: the golden reference and the revised netlist with its
# stages. BOXES are modules that both keep as black boxes.
equiv_rtl_pair = rm -rf $(1) && mkdir -p $(1)/in && \
  $(SYNTH_EXE) ref --top $(2) $(foreach lib,$(EQUIV_RTL_REF_LIBS) $(3),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
    --findings $(1)/in/golden.v.findings -o $(1)/in/golden.v $(5) > $(1)/in/golden.v.log 2>&1 && \
  $(SYNTH_EXE) --top $(2) $(foreach lib,$(EQUIV_RTL_SYNTH_LIBS) $(3),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
    --same-polarity --provable --threads $(TOOL_THREADS) --stages $(1)/in/stages \
    -o $(1)/in/netlist.v $(6) > $(1)/in/netlist.log 2>&1

# $(call equiv_rtl_job,DIR,TOP,CLOCKS,RESETS,CONSTANTS,MACRO_LIBS): resets
# and constants are inputs held at 0; with two clocks the control rule is
# off, so glitches and crossings go unchecked.
equiv_rtl_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/golden.v', 'in/golden.v.boxes']" \
  "  - ['in/netlist.v', 'in/golden.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(EQUIV_LIBS) $(6),'$(lib)')))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(eval) ,$(comma) ,$(strip $(foreach name,$(3),'$(name)')))]" \
  $(if $(4),"reset: {$(call equiv_zeros,$(4))}" "reset_cycles: 4") \
  $(if $(5),"constants: {$(call equiv_zeros,$(5))}") \
  $(if $(word 2,$(3)),"control_rule: off") \
  "hints: ['in/stages']" \
  "budget_wall_s: 900" \
  "threads: $(TOOL_THREADS)" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" > $(1)/job.yaml
EQUIV_POINTS = $(abspath tools/equiv_points.py)
equiv_zeros = $(subst @, ,$(subst $(eval) ,$(comma) ,$(strip $(foreach name,$(1),$(name):@0))))

# $(call equiv_differs,DIR,POINTS): the check has to find the designs unequal
# at exactly POINTS, named as in the netlist. The list is the checker's
# diagnosis and need not be complete, so a companion check with the
# difference taken out must prove equal.
equiv_differs = cd "$$(realpath $(1))" && { $(EQUIV_EXE) --config job.yaml > equiv.out 2>&1; status=$$?; }; \
  grep Verdict equiv.out; test $$status -eq 1 && python3 $(EQUIV_POINTS) report.json $(2)
