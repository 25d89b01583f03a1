# Hand-off views of a variant's final results

views_default_goal := $(.DEFAULT_GOAL)

VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DIR ?= build/views/$(FLOW_VARIANT)
VIEWS_WORK ?= $(REPORTS)/views
VIEWS_STA ?= sta -no_init -exit
VIEWS_SCRIPT = scripts/write_views.tcl
VIEWS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEWS_SRAM = $(VIEWS_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
VIEWS_STDCELL = $(VIEWS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell

# Corners, slowest first: each model's clock-to-output arcs are checked
# against the one before
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS_slow_1p08V_125C = $(VIEWS_STDCELL)_slow_1p08V_125C.lib $(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ_1p20V_25C = $(VIEWS_STDCELL)_typ_1p20V_25C.lib $(VIEWS_SRAM)_typ_1p20V_25C.lib
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
VIEWS_LIBS_fast_1p32V_m40C = $(VIEWS_STDCELL)_fast_1p32V_m40C.lib $(VIEWS_SRAM)_fast_1p32V_m55C.lib

VIEWS_FILES = srp.gds srp.lef srp.v srp_pg.v srp_func.sdc srp_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),srp_$(corner).lib srp_$(corner).spef)

# Output load of the functional constraints, for the model check
VIEWS_LOAD = 0.020

.PHONY: views
views: $(VIEWS_DIR)/manifest.sha256

# Layout and constraints
$(VIEWS_DIR)/srp.gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/srp_func.sdc $(VIEWS_DIR)/srp_shift.sdc: $(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(VIEWS_DIR)/srp.lef $(VIEWS_DIR)/srp.v $(VIEWS_DIR)/srp_pg.v &: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_STEP=layout VIEWS_DB=$< VIEWS_LEF=$(VIEWS_DIR)/srp.lef \
	  VIEWS_NETLIST=$(VIEWS_DIR)/srp.v VIEWS_PG_NETLIST=$(VIEWS_DIR)/srp_pg.v \
	  $(OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/layout.log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/layout.log; rm -f $(VIEWS_DIR)/srp.lef $(VIEWS_DIR)/srp.v $(VIEWS_DIR)/srp_pg.v; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/layout.log

# The functional constraints set a driving cell on every input, the clock
# ports too, and write_timing_model would add that cell's delay to every arc.
# The models are written from a copy without it.
$(VIEWS_WORK)/srp_func_model.sdc: constraints/srp_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driv/d' $< > $@.partial
	! grep -n 'set_driv' $@.partial
	mv $@.partial $@

# Timing model and parasitics, one corner a session, with only that
# corner's Liberty loaded
$(VIEWS_DIR)/srp_%.lib $(VIEWS_DIR)/srp_%.spef: $(VIEWS_RESULTS)/6_final.odb $(wildcard $(VIEWS_RESULTS)/6_final.spef) \
  $(VIEWS_WORK)/srp_func_model.sdc $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_STEP=timing VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_DB=$< \
	  VIEWS_SDC=$(VIEWS_WORK)/srp_func_model.sdc VIEWS_FINAL_SPEF=$(VIEWS_RESULTS)/6_final.spef \
	  VIEWS_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  VIEWS_LIBERTY=$(VIEWS_DIR)/srp_$*.lib VIEWS_SPEF=$(VIEWS_DIR)/srp_$*.spef \
	  $(OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/timing_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/timing_$*.log; rm -f $(VIEWS_DIR)/srp_$*.lib $(VIEWS_DIR)/srp_$*.spef; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/timing_$*.log

# Each model read back in a fresh session, against the netlist's ports and
# the next slower corner's arcs
$(VIEWS_WORK)/models.checked: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/srp_$(corner).lib) \
  $(VIEWS_DIR)/srp.v $(VIEWS_DIR)/srp_pg.v $(VIEWS_SCRIPT)
	@rm -f $@
	@slower=""; \
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_STEP=check VIEWS_LIBERTY=$(VIEWS_DIR)/srp_$$corner.lib VIEWS_LOAD=$(VIEWS_LOAD) \
	    VIEWS_NETLIST=$(VIEWS_DIR)/srp.v VIEWS_PG_NETLIST=$(VIEWS_DIR)/srp_pg.v \
	    VIEWS_FIGURES=$(VIEWS_WORK)/arcs_$$corner.txt VIEWS_SLOWER=$$slower \
	    $(VIEWS_STA) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/check_$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^views:\|^Error' $(VIEWS_WORK)/check_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	  slower=$(VIEWS_WORK)/arcs_$$corner.txt; \
	done
	touch $@

$(VIEWS_DIR)/manifest.sha256: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_WORK)/models.checked
	@for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES) > manifest.sha256.partial && mv manifest.sha256.partial manifest.sha256
	@cd $(VIEWS_DIR) && ls -l $(VIEWS_FILES) manifest.sha256

# The model check on the slowest model posing as a faster one: it must fail
.PHONY: views-cases
views-cases: $(VIEWS_WORK)/models.checked
	! VIEWS_STEP=check VIEWS_LIBERTY=$(VIEWS_DIR)/srp_$(firstword $(VIEWS_CORNERS)).lib VIEWS_LOAD=$(VIEWS_LOAD) \
	  VIEWS_NETLIST=$(VIEWS_DIR)/srp.v VIEWS_PG_NETLIST=$(VIEWS_DIR)/srp_pg.v \
	  VIEWS_FIGURES=$(VIEWS_WORK)/arcs_case.txt VIEWS_SLOWER=$(VIEWS_WORK)/arcs_$(firstword $(VIEWS_CORNERS)).txt \
	  $(VIEWS_STA) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/check_case.log 2>&1
	grep 'not shorter than at the slower corner' $(VIEWS_WORK)/check_case.log

# An include ahead of the first target would otherwise make views the default
.DEFAULT_GOAL := $(views_default_goal)
