# Project checks beside the signoff command, on the flow's results

CHECK_RESULTS ?= build/flow/results/ihp-sg13g2/srp/main
CHECK_LOGS ?= build/flow/logs/ihp-sg13g2/srp/main
CHECK_LEVEL_BUILD = $(or $(SRP_BUILD),build)
CHECK_BUILD ?= $(CHECK_LEVEL_BUILD)/own-checks
CHECK_REPORTS ?= $(CHECK_LEVEL_BUILD)/reports
CHECK_THREADS ?= 2
CHECK_PYTHON ?= python3
CHECK_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD = openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

CHECK_SYNTH_NETLIST ?= $(CHECK_RESULTS)/1_2_yosys.v
CHECK_FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_DB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_PARASITICS ?= $(CHECK_RESULTS)/6_final.spef
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
CHECK_FUNC_SDC ?= constraints/srp_func.sdc
CHECK_SHIFT_SDC ?= constraints/srp_shift.sdc

# The level's SRAM masters (flow/levels)
CHECK_MACROS = $(SRP_MACROS)
CHECK_LEFS = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lef/$(macro).lef)
CHECK_SLOW_LIBS = $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: xprop scan-flush clock-report hold-report util-report top-metal2 macro-hold own-checks own-checks-cases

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
	@mkdir -p $(CHECK_REPORTS) && rm -f $(CHECK_REPORTS)/$(subst -,_,$@).rpt $(CHECK_REPORTS)/skew_schedule.rst
	$(CHECK_PYTHON) scripts/clock_report.py --db $(CHECK_DB) --parasitics $(CHECK_PARASITICS) \
	  --rc $(CHECK_PLATFORM)/setRC.tcl --mode func=$(CHECK_FUNC_SDC) --mode shift=$(CHECK_SHIFT_SDC) \
	  --threads $(CHECK_THREADS) --build $(CHECK_BUILD)/clock --report $(CHECK_REPORTS)/clock_report.rpt \
	  --schedule $(CHECK_REPORTS)/skew_schedule.rst

# Hold repair cells against standard-cell area, by class and site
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

# Nothing on TopMetal2, so that the kit's TM2.bR spacing rule has no line to judge
top-metal2:
	@mkdir -p $(CHECK_REPORTS) && rm -f $(CHECK_REPORTS)/$(subst -,_,$@).rpt
	$(CHECK_KLAYOUT_PYTHON) scripts/check_top_metal2.py --gds $(CHECK_GDS) --top srp \
	  --report $(CHECK_REPORTS)/top_metal2.rpt

# Hold at every SRAM input pin, in both modes at the slow and fast corners, on
# sign-off's layout and extraction. The SRAM has no -40 C view, so its fast
# corner is read from the -55 C one.
CHECK_SIGNOFF ?= $(CHECK_LEVEL_BUILD)/signoff/$(or $(LEVEL),srp)
CHECK_MACRO_HOLD_MARGIN ?= 0.15
CHECK_SRAM_LIB = $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
check_sram_libs = $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lib/$(macro)_$(1).lib)
MACRO_HOLD_CORNERS = slow_1p08V_125C/slow_1p08V_125C fast_1p32V_m40C/fast_1p32V_m55C
macro-hold:
	@mkdir -p $(CHECK_REPORTS) $(CHECK_BUILD)/macro_hold && rm -f $(CHECK_REPORTS)/macro_hold.rpt
	@rm -f $(CHECK_BUILD)/macro_hold/*.rpt $(CHECK_BUILD)/macro_hold/*.log; \
	failed=""; \
	for mode in func shift; do \
	  for corners in $(MACRO_HOLD_CORNERS); do \
	    corner=$${corners%/*}; \
	    session=$(CHECK_BUILD)/macro_hold/$${mode}_$$corner; \
	    echo "macro-hold: $$mode $$corner"; \
	    MACRO_HOLD_DB=$(CHECK_SIGNOFF)/layout/final.odb MACRO_HOLD_SPEF=$(CHECK_SIGNOFF)/parasitics/$$corner.spef \
	      MACRO_HOLD_LIBS="$(CHECK_PLATFORM)/lib/sg13g2_stdcell_$$corner.lib $(call check_sram_libs,$${corners#*/})" \
	      MACRO_HOLD_SDC=$$(test $$mode = func && echo $(CHECK_FUNC_SDC) || echo $(CHECK_SHIFT_SDC)) \
	      MACRO_HOLD_MODE=$$mode MACRO_HOLD_CORNER=$$corner MACRO_HOLD_MARGIN=$(CHECK_MACRO_HOLD_MARGIN) \
	      MACRO_HOLD_REPORT=$$session.rpt $(CHECK_OPENROAD) scripts/macro_hold.tcl > $$session.log 2>&1 \
	      || failed="$$failed $${mode}_$$corner"; \
	    if [ -f $$session.rpt ]; then cat $$session.rpt >> $(CHECK_REPORTS)/macro_hold.rpt; \
	    else echo "macro-hold: FAIL $$mode $$corner wrote no report, see $$session.log" >> $(CHECK_REPORTS)/macro_hold.rpt; fi; \
	    echo >> $(CHECK_REPORTS)/macro_hold.rpt; \
	  done; \
	done; \
	grep "^macro-hold: " $(CHECK_REPORTS)/macro_hold.rpt; \
	if [ -n "$$failed" ]; then echo "macro-hold: FAIL in$$failed" | tee -a $(CHECK_REPORTS)/macro_hold.rpt; exit 1; fi; \
	echo "macro-hold: PASS" | tee -a $(CHECK_REPORTS)/macro_hold.rpt

# Power by cell class and by unit from sign-off's instance power table
# (typical corner, workload activity). POWER_BEFORE=TABLE adds a comparison
# with an earlier table or a summary. The base's ceiling is release 1.2's
# goal, 10% below release 1.1's 85.7 mW. srp256 has no ceiling and is
# compared with the base of release 1.2 (run 21's summary).
POWER_TABLE ?= $(CHECK_SIGNOFF)/power/instances.tsv
ifeq ($(LEVEL),srp)
POWER_LIMIT_MW ?= 77.0
else
POWER_BEFORE ?= runs/21_power_summary.json
endif
.PHONY: power-report
power-report:
	@mkdir -p $(CHECK_REPORTS) && rm -f $(CHECK_REPORTS)/$(subst -,_,$@).rpt
	$(CHECK_PYTHON) scripts/power_report.py --table $(POWER_TABLE) $(if $(POWER_BEFORE),--before $(POWER_BEFORE)) \
	  $(if $(POWER_LIMIT_MW),--limit-mw $(POWER_LIMIT_MW)) --report $(CHECK_REPORTS)/power_report.rpt

# The level as the integration scripts take it (flow/levels)
INTEGRATION_LEVEL_ENV = INTEGRATION_LEVEL=$(or $(LEVEL),srp) INTEGRATION_LEVEL_BUILD=$(CHECK_LEVEL_BUILD) \
  INTEGRATION_MACROS="$(CHECK_MACROS)" INTEGRATION_SRAM_PLAN=$(SRP_SRAM_OFFSET)

# Release documents go to doc/ under the base's names, and under names that
# end in the level's for a derivative (doc/integration-srp256.rst)
RELEASE_SUFFIX = $(if $(filter-out srp,$(or $(LEVEL),srp)),-$(LEVEL))

# The skew schedule and hold-cell report of a release, copied from its own
# checks into doc/
.PHONY: release-reports
release-reports: $(CHECK_REPORTS)/skew_schedule.rst $(CHECK_REPORTS)/hold_report.rpt
	cp $(CHECK_REPORTS)/skew_schedule.rst doc/skew_schedule$(RELEASE_SUFFIX).rst
	cp $(CHECK_REPORTS)/hold_report.rpt doc/hold_report$(RELEASE_SUFFIX).rpt

# Integration notes of a release from its level's build: the final database,
# sign-off's report, layout and extraction, the project's reports and the views, e.g.
#   make integration-notes INTEGRATION_RUN="run 19" RELEASE=1.2 [LEVEL=srp256]
# The run and release have no default and are taken from the command line only,
# since a name left over in the environment would go into the notes unseen. The
# notes reach doc/ only when every figure supports them. INTEGRATION_FROM is
# laid out as the level's build folder: flow/, signoff/$(LEVEL)/, reports/ and views/.
INTEGRATION_FROM ?= $(CHECK_LEVEL_BUILD)
INTEGRATION_BUILD ?= $(CHECK_LEVEL_BUILD)/integration
INTEGRATION_NOTES ?= doc/integration$(RELEASE_SUFFIX).rst
.PHONY: integration-notes
integration-notes:
	$(if $(filter command line,$(origin INTEGRATION_RUN)),,$(error INTEGRATION_RUN must name the run on the command line, for example INTEGRATION_RUN="run 19"))
	$(if $(filter command line,$(origin RELEASE)),,$(error RELEASE must name the release on the command line, for example RELEASE=1.2))
	rm -rf $(INTEGRATION_BUILD)
	FLOW_HOME=$(FLOW_HOME) $(INTEGRATION_LEVEL_ENV) scripts/integration/run_all.sh $(INTEGRATION_FROM) $(INTEGRATION_BUILD) \
	  "$(INTEGRATION_RUN)" "$(RELEASE)"
	cp $(INTEGRATION_BUILD)/integration.rst $(INTEGRATION_NOTES)

# All eight, each run even when an earlier one fails
own-checks:
	@failed=""; \
	for check in xprop scan-flush clock-report hold-report util-report top-metal2 macro-hold power-report; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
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
	SRP_SRAM_OFFSET=-1.3 $(CHECK_PYTHON) scripts/clock_report.py --table tests/cases/clock_table_sram_late.txt \
	  --report $(CASE_BUILD)/clock_report.rpt --schedule $(CASE_BUILD)/skew_schedule.rst; \
	  test $$? -eq 1 && grep -q "clock-report: FAIL" $(CASE_BUILD)/clock_report.rpt
	grep -q "MISS sram_early mean is +0.290 ns" $(CASE_BUILD)/clock_report.rpt
	grep -q "MISS sram_early has a pin -1.675 ns off the mean, limit 1.5" $(CASE_BUILD)/clock_report.rpt
	grep -q "MISS 1 clock-tree pins over 0.3 ns" $(CASE_BUILD)/clock_report.rpt
	grep -q "^   ..sram_early.. .* missed " $(CASE_BUILD)/skew_schedule.rst
	grep -q "^macro_drivers: .* judged pin by pin at both corners by macro-hold" $(CASE_BUILD)/clock_report.rpt
	HOLD_DESIGN=tests/cases/hold_heavy.v HOLD_LEFS="$(CHECK_LEFS)" HOLD_TOP=srp HOLD_LOGS=tests/cases/hold_heavy.log \
	  HOLD_LIMIT_PCT=8 HOLD_REPORT=$(CASE_BUILD)/hold_report.rpt $(CHECK_OPENROAD) scripts/hold_report.tcl; \
	  test $$? -eq 1 && grep -q "hold-report: FAIL" $(CASE_BUILD)/hold_report.rpt
	for class in "macro input  *1 " "port  *6 " "scan path  *1 " "other  *1 "; do \
	  grep -q "^$$class" $(CASE_BUILD)/hold_report.rpt || exit 1; \
	done
	$(CHECK_KLAYOUT_PYTHON) tests/cases/tm2_one_shape.py $(CASE_BUILD)/tm2_one_shape.gds
	$(CHECK_KLAYOUT_PYTHON) scripts/check_top_metal2.py --gds $(CASE_BUILD)/tm2_one_shape.gds --top srp \
	  --report $(CASE_BUILD)/tm2_one_shape.rpt; \
	  test $$? -eq 1 && grep -q "MISS 1 shapes on TopMetal2" $(CASE_BUILD)/tm2_one_shape.rpt
	echo "not a layout" > $(CASE_BUILD)/tm2_unreadable.gds
	for name in tm2_unreadable tm2_missing; do \
	  $(CHECK_KLAYOUT_PYTHON) scripts/check_top_metal2.py --gds $(CASE_BUILD)/$$name.gds --top srp \
	    --report $(CASE_BUILD)/$$name.rpt; \
	  test $$? -eq 1 && grep -q "top-metal2: FAIL" $(CASE_BUILD)/$$name.rpt || exit 1; \
	done
	UTIL_LEFS="$(CHECK_LEFS)" UTIL_CASE_NETLIST=tests/cases/util_small_synth.v UTIL_CASE_DB=$(CASE_BUILD)/util_small.odb \
	  $(CHECK_OPENROAD) tests/cases/util_small_layout.tcl
	UTIL_SYNTH=tests/cases/util_small_synth.v UTIL_LAYOUT=$(CASE_BUILD)/util_small.odb UTIL_LEFS="$(CHECK_LEFS)" \
	  UTIL_LIBS="$(CHECK_SLOW_LIBS)" UTIL_TOP=srp UTIL_TARGET_PCT=52 UTIL_TOLERANCE_PCT=0.5 \
	  UTIL_REPORT=$(CASE_BUILD)/util_report.rpt $(CHECK_OPENROAD) scripts/util_report.tcl; \
	  test $$? -eq 1 && grep -q "util-report: FAIL" $(CASE_BUILD)/util_report.rpt
	MACRO_HOLD_LEFS="$(CHECK_LEFS)" MACRO_HOLD_NETLIST=tests/cases/macro_hold_late_clock.v \
	  MACRO_HOLD_DB=$(CASE_BUILD)/macro_hold_late_clock.odb $(CHECK_OPENROAD) tests/cases/macro_hold_layout.tcl
	for name in macro_hold_late_clock macro_hold_missing; do \
	  MACRO_HOLD_DB=$(CASE_BUILD)/macro_hold_late_clock.odb MACRO_HOLD_SPEF=tests/cases/$$name.spef \
	    MACRO_HOLD_LIBS="$(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_SRAM_LIB)_slow_1p08V_125C.lib" \
	    MACRO_HOLD_SDC=tests/cases/macro_hold_late_clock.sdc MACRO_HOLD_MODE=func MACRO_HOLD_CORNER=slow_1p08V_125C \
	    MACRO_HOLD_MARGIN=0.15 MACRO_HOLD_REPORT=$(CASE_BUILD)/$$name.rpt $(CHECK_OPENROAD) scripts/macro_hold.tcl; \
	  test $$? -eq 1 && grep -q "^macro-hold: FAIL" $(CASE_BUILD)/$$name.rpt || exit 1; \
	done
	grep -q "MISS 4 pins have a hold slack below 0.150 ns, worst -" $(CASE_BUILD)/macro_hold_late_clock.rpt
	grep -q "MISS 1 pins have no hold check, such as macro/A_DIN.1." $(CASE_BUILD)/macro_hold_late_clock.rpt
	grep -q "^  A_BIST_EN = 0  *every macro" $(CASE_BUILD)/macro_hold_late_clock.rpt
	grep -q "macro-hold: FAIL missing input tests/cases/macro_hold_missing.spef" $(CASE_BUILD)/macro_hold_missing.rpt
	$(CHECK_PYTHON) scripts/power_report.py --table tests/cases/power_table_bad.tsv \
	  --report $(CASE_BUILD)/power_table_bad.rpt; \
	  test $$? -eq 1 && test "$$(tail -n 1 $(CASE_BUILD)/power_table_bad.rpt)" = "power-report: FAIL"
	grep -q "^FAIL: .*power_table_bad.tsv line 6: 4 fields, expected 6$$" $(CASE_BUILD)/power_table_bad.rpt
	$(CHECK_PYTHON) scripts/power_report.py --table tests/cases/power_table_small.tsv \
	  --before tests/cases/power_summary_bad.json --report $(CASE_BUILD)/power_summary_bad.rpt > /dev/null; \
	  test $$? -eq 1 && grep -q "^FAIL: tests/cases/power_summary_bad.json is not a summary: no units$$" \
	  $(CASE_BUILD)/power_summary_bad.rpt
	$(CHECK_PYTHON) scripts/power_report.py --table tests/cases/power_table_small.tsv --limit-mw 12 \
	  --report $(CASE_BUILD)/power_table_small.rpt > /dev/null
	for row in "macros  *1 .* 5\.0000" "clock buffers  *4 .* 2\.5000" "delay and dummy cells  *2 .* 1\.0000" \
	  "clock gates  *1 .* 0\.3000" "flip-flops  *2 .* 1\.0000" "data buffers  *5 .* 1\.0000" \
	  "  placement repair  *1  *0\.2000" "  hold  *1  *0\.2000" "  ports  *2  *0\.4000" "  other  *1  *0\.2000" \
	  "logic  *2 .* 0\.8000" "tie cells  *1 .* 0\.0000" "fill and taps  *2 .* 0\.0000" "total  *20 .* 11\.6000"; do \
	  grep -q "^$$row  *[0-9.]*%$$" $(CASE_BUILD)/power_table_small.rpt || { echo "power-report: no row '$$row'"; exit 1; }; \
	done
	for row in "g_bank\[0\]\.u_bank  *2 .* 5\.500" "u_packer  *3 .* 0\.800" "flow-inserted  *13 .* 4\.500" \
	  "synthesis, flat  *2 .* 0\.800" "block clock nets  *3  *2\.000" "u_packer  *1  *0\.500"; do \
	  grep -q "^$$row$$" $(CASE_BUILD)/power_table_small.rpt || { echo "power-report: no row '$$row'"; exit 1; }; \
	done
	tail -n 1 $(CASE_BUILD)/power_table_small.rpt | grep -q "^power-report: PASS$$"
	$(CHECK_PYTHON) scripts/power_report.py --table tests/cases/power_table_small.tsv --limit-mw 11 \
	  --report $(CASE_BUILD)/power_table_over.rpt > /dev/null; \
	  test $$? -eq 1 && grep -q "^MISS total power 11.600 mW is over the limit of 11.000 mW$$" \
	  $(CASE_BUILD)/power_table_over.rpt
	$(CHECK_PYTHON) scripts/integration/fill.py tests/cases/integration_sram_late.json "run 16" 1.1 \
	  $(CASE_BUILD)/integration_sram_late.rst > $(CASE_BUILD)/integration_sram_late.log; \
	  test $$? -eq 1 && test -s $(CASE_BUILD)/integration_sram_late.rst
	grep -q "^fill: CHECK SRAM group at -1.1 ns is outside the schedule's 0.15 ns" $(CASE_BUILD)/integration_sram_late.log
	test "$$(grep -c '^fill: CHECK' $(CASE_BUILD)/integration_sram_late.log)" -eq 1
	$(CHECK_PYTHON) scripts/integration/fill.py tests/cases/integration_level_bad.json "run 0" 0.0 \
	  $(CASE_BUILD)/integration_level_bad.rst > $(CASE_BUILD)/integration_level_bad.log; \
	  test $$? -eq 1 && test -s $(CASE_BUILD)/integration_level_bad.rst
	for check in "doc/spec.rst has no section Derivative srp512 " "no wrapper rtl/srp_sram_2p2048x32.sv " \
	  "fifo macros have tied pin counts \[256, 258\]" "tied SRAM pins differ from the table: " \
	  "2,560 wrapper ties and the A_DIN ties do not add up to 2,600" "sram_early planned at 0.2 ns" \
	  "the short VDD pieces are not all west " "sign-off fed VDD at 677 points, .* at 650$$" \
	  "the chip's VSS straps do not all cross "; do \
	  grep -q "^fill: CHECK $$check" $(CASE_BUILD)/integration_level_bad.log || { echo "fill: no CHECK '$$check'"; exit 1; }; \
	done
	run=$(CASE_BUILD)/integration_stale; \
	for file in flow/results/ihp-sg13g2/srp/base_eco/6_final.odb flow/results/ihp-sg13g2/srp/base_eco/6_final.v \
	  signoff/$(or $(LEVEL),srp)/layout/final.odb reports/clock_report.rpt reports/skew_schedule.rst \
	  reports/scan_flush.rpt reports/top_metal2.rpt; do \
	  mkdir -p $$run/$$(dirname $$file) && echo "$$file after a later ECO round" > $$run/$$file || exit 1; \
	done; \
	hash=$$(echo "6_final.odb that sign-off read" | sha256sum | cut -c1-64); \
	echo "{\"inputs\": {\"$(CHECK_LEVEL_BUILD)/flow/results/ihp-sg13g2/srp/base_eco/6_final.odb\": \"$$hash\"}}" \
	  > $$run/signoff/$(or $(LEVEL),srp)/report.json; \
	FLOW_HOME=$(FLOW_HOME) $(INTEGRATION_LEVEL_ENV) scripts/integration/run_all.sh $$run \
	  $(CASE_BUILD)/integration_stale_notes "run 0" 0.0 \
	  > $(CASE_BUILD)/integration_stale.log; \
	test $$? -eq 1 && grep -q "^run_all: report.json was not made from $$run/.*/6_final.odb" $(CASE_BUILD)/integration_stale.log
	rm $(CASE_BUILD)/integration_stale/reports/top_metal2.rpt
	FLOW_HOME=$(FLOW_HOME) $(INTEGRATION_LEVEL_ENV) scripts/integration/run_all.sh $(CASE_BUILD)/integration_stale \
	  $(CASE_BUILD)/integration_missing_notes "run 0" 0.0 > $(CASE_BUILD)/integration_missing.log; \
	  test $$? -eq 1 && grep -q "^run_all: missing .*/reports/top_metal2.rpt" $(CASE_BUILD)/integration_missing.log
	@echo "every check failed on its case, as it must"
