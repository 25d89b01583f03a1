# Project checks beside the signoff command, on the flow's results

CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/srp/main
CHECK_LOGS ?= build/flow/logs/ihp-sg13g2/srp/main
CHECK_BUILD ?= build/own-checks
CHECK_REPORTS ?= build/reports
CHECK_THREADS ?= 2
CHECK_PYTHON ?= python3
CHECK_OPENROAD = openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

CHECK_SYNTH_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
CHECK_FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_DB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_PARASITICS ?= $(CHECK_RESULTS)/6_final.spef
CHECK_FUNC_SDC ?= constraints/srp_func.sdc
CHECK_SHIFT_SDC ?= constraints/srp_shift.sdc

CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CHECK_SLOW_LIBS = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: xprop scan-flush clock-report hold-report util-report own-checks own-checks-cases

# Four-state reset check of the synthesized and final netlists
xprop:
	@mkdir -p $(CHECK_REPORTS) && rm -f $(CHECK_REPORTS)/$(subst -,_,$@).rpt
	$(CHECK_PYTHON) scripts/xprop.py --netlist synth=$(CHECK_SYNTH_NETLIST) --netlist final=$(CHECK_FINAL_NETLIST) \
	  --build $(CHECK_BUILD)/xprop --report $(CHECK_REPORTS)/xprop.rpt

# Scan chains of the final netlist, traced and flushed
scan-flush:
	@mkdir -p $(CHECK_REPORTS) && rm -f $(CHECK_REPORTS)/$(subst -,_,$@).rpt
	$(CHECK_PYTHON) scripts/scan_flush.py --netlist $(CHECK_FINAL_NETLIST) \
	  --build $(CHECK_BUILD)/scan --report $(CHECK_REPORTS)/scan_flush.rpt

# Insertion delay, skew and skew schedule at the slow corner, and clock-tree
# slew at every corner where the SDC limits it; CHECK_PARASITICS=placement
# estimates wires on a database that is not routed yet
clock-report:
	@mkdir -p $(CHECK_REPORTS) && rm -f $(CHECK_REPORTS)/$(subst -,_,$@).rpt
	$(CHECK_PYTHON) scripts/clock_report.py --db $(CHECK_DB) --parasitics $(CHECK_PARASITICS) \
	  --rc $(CHECK_PLATFORM)/setRC.tcl --mode func=$(CHECK_FUNC_SDC) --mode shift=$(CHECK_SHIFT_SDC) \
	  --threads $(CHECK_THREADS) --build $(CHECK_BUILD)/clock --report $(CHECK_REPORTS)/clock_report.rpt

# Hold repair cells against standard-cell area
hold-report:
	@mkdir -p $(CHECK_REPORTS) && rm -f $(CHECK_REPORTS)/$(subst -,_,$@).rpt
	HOLD_DESIGN=$(CHECK_DB) HOLD_LOGS="$(CHECK_LOGS)" HOLD_LIMIT_PCT=8 \
	  HOLD_REPORT=$(CHECK_REPORTS)/hold_report.rpt $(CHECK_OPENROAD) scripts/hold_report.tcl

# Starting utilization of the final core
util-report:
	@mkdir -p $(CHECK_REPORTS) && rm -f $(CHECK_REPORTS)/$(subst -,_,$@).rpt
	UTIL_SYNTH=$(CHECK_SYNTH_NETLIST) UTIL_LAYOUT=$(CHECK_DB) UTIL_LEFS="$(CHECK_LEFS)" UTIL_LIBS="$(CHECK_SLOW_LIBS)" \
	  UTIL_TOP=srp UTIL_TARGET_PCT=52 UTIL_TOLERANCE_PCT=0.5 UTIL_REPORT=$(CHECK_REPORTS)/util_report.rpt \
	  $(CHECK_OPENROAD) scripts/util_report.tcl

# All five, each run even when an earlier one fails
own-checks:
	@failed=""; \
	for check in xprop scan-flush clock-report hold-report util-report; do \
	  $(MAKE) --no-print-directory $(addprefix -f ,$(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Each check on its failing case in tests/cases: it must run, judge and fail
CASE_BUILD = $(CHECK_BUILD)/cases
own-checks-cases:
	@rm -rf $(CASE_BUILD) && mkdir -p $(CASE_BUILD)
	$(CHECK_PYTHON) scripts/xprop.py --netlist case=tests/cases/xprop_unreset_ready.v \
	  --build $(CASE_BUILD)/xprop --report $(CASE_BUILD)/xprop.rpt; \
	  test $$? -eq 1 && grep -q "xprop: FAIL" $(CASE_BUILD)/xprop.rpt
	for name in scan_stuck_enable scan_broken_chain; do \
	  $(CHECK_PYTHON) scripts/scan_flush.py --netlist tests/cases/$$name.v \
	    --build $(CASE_BUILD)/$$name --report $(CASE_BUILD)/$$name.rpt; \
	  test $$? -eq 1 && grep -q "scan-flush: FAIL" $(CASE_BUILD)/$$name.rpt || exit 1; \
	done
	$(CHECK_PYTHON) scripts/clock_report.py --table tests/cases/clock_table_sram_late.txt \
	  --report $(CASE_BUILD)/clock_report.rpt; \
	  test $$? -eq 1 && grep -q "clock-report: FAIL" $(CASE_BUILD)/clock_report.rpt
	HOLD_DESIGN=tests/cases/hold_heavy.v HOLD_LEFS="$(CHECK_LEFS)" HOLD_TOP=srp HOLD_LOGS=tests/cases/hold_heavy.log \
	  HOLD_LIMIT_PCT=8 HOLD_REPORT=$(CASE_BUILD)/hold_report.rpt $(CHECK_OPENROAD) scripts/hold_report.tcl; \
	  test $$? -eq 1 && grep -q "hold-report: FAIL" $(CASE_BUILD)/hold_report.rpt
	UTIL_LEFS="$(CHECK_LEFS)" UTIL_CASE_NETLIST=tests/cases/util_small_synth.v UTIL_CASE_DB=$(CASE_BUILD)/util_small.odb \
	  $(CHECK_OPENROAD) tests/cases/util_small_layout.tcl
	UTIL_SYNTH=tests/cases/util_small_synth.v UTIL_LAYOUT=$(CASE_BUILD)/util_small.odb UTIL_LEFS="$(CHECK_LEFS)" \
	  UTIL_LIBS="$(CHECK_SLOW_LIBS)" UTIL_TOP=srp UTIL_TARGET_PCT=52 UTIL_TOLERANCE_PCT=0.5 \
	  UTIL_REPORT=$(CASE_BUILD)/util_report.rpt $(CHECK_OPENROAD) scripts/util_report.tcl; \
	  test $$? -eq 1 && grep -q "util-report: FAIL" $(CASE_BUILD)/util_report.rpt
	@echo "every check failed on its case, as it must"
