# Reports from the routed levels: bus plan, budgets and flat timing summary

REPORTS := build/reports
REPORT_TOP = $(CHECKED_TOP)
REPORT_BLOCK := $(CHECKED_BLOCK)
REPORT_FLAT := $(BUILD)/flat
REPORT_SIGNOFF := $(TOP_SIGNOFF)/report.json
REPORT_DEFS := --top-def $(REPORT_TOP)/greenfinch_dpc.def --block-def $(REPORT_BLOCK)/corrector.def
REPORT_LEFS := $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
REPORT_NETLISTS := --top-netlist $(TOP_SIGNOFF_NETLIST) --top-spef '$(TOP_SIGNOFF)/parasitics/{corner}.spef' \
  --block-netlist $(CORRECTOR_SIGNOFF)/layout/final.v --block-spef '$(CORRECTOR_SIGNOFF)/parasitics/{corner}.spef'
REPORT_TIMED := $(FLAT_SIGNOFF_FILES) $(CHECKED_TOP_FUNC_SDC) constraints/greenfinch_dpc.shift.sdc

.PHONY: reports test-reports

# The flat timing run's own logs, made once for each sign-off of the levels.
# A run that finds a violation exits 1 but leaves complete logs, and the
# summary reports the violation. A run that did not finish leaves no figures
# in its log, or an older log, and the summary then fails.
$(REPORTS)/flat_timing.done: $(REPORT_TIMED) scripts/flat_sta.py scripts/flat_timing.tcl scripts/flat_load.tcl \
  scripts/flat_liberty.tcl | $(CHECKED_ROUTES)
	$(MAKE) --no-print-directory flat-timing || echo "reports: flat timing found a violation or did not finish"
	mkdir -p $(REPORTS) && touch $@

# Stations and wiring from the routed DEFs, flat timing through every bus
# (one session per mode and corner in turn, each run only when its inputs
# changed), then the three documents. The timing step also times the
# endpoints that the last sign-off report names.
reports: $(CHECKED_ROUTES) $(REPORTS)/flat_timing.done
	python3 scripts/bus_plan.py layout $(REPORT_DEFS) $(REPORT_LEFS) $(if $(filter 2.0 2.1 2.2 3.0 3.1 3.2,$(RELEASE)),--scan-segments) \
	  --out $(REPORTS)
	python3 scripts/bus_plan.py timing --layout $(REPORTS)/buses.json $(REPORT_NETLISTS) \
	  --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib --macro-lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	  --mode func=$(CHECKED_TOP_FUNC_SDC) --mode shift=constraints/greenfinch_dpc.shift.sdc \
	  --signoff-report $(REPORT_SIGNOFF) --flow-home $(FLOW_HOME) --out $(REPORTS)
	python3 scripts/bus_plan.py write --layout $(REPORTS)/buses.json --timing $(REPORTS) --flat $(REPORT_FLAT) \
	  $(REPORT_DEFS) $(REPORT_NETLISTS) --block-sdc func=constraints/corrector$(RELEASE_SDC).func.sdc \
	  --block-sdc shift=constraints/corrector.shift.sdc --signoff-report $(REPORT_SIGNOFF) \
	  $(FLAT_UNCLOCKED) --bus-plan doc/bus_plan.rst --budgets doc/budgets.rst --summary runs/flat_timing.rst

# The bus plan must fail on a layout that lacks a station
test-reports:
	python3 tests/test_bus_plan.py
