# Hand-off views of a variant's final results

views_default_goal := $(.DEFAULT_GOAL)

VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DIR ?= $(or $(SRP_BUILD),build)/views/$(FLOW_VARIANT)
VIEWS_WORK ?= $(VIEWS_DIR)-work
VIEWS_STA ?= sta -no_init -exit
VIEWS_SCRIPT = scripts/write_views.tcl
# The level's SRAM masters (flow/levels)
VIEWS_MACROS = $(SRP_MACROS)
views_sram = $(foreach macro,$(VIEWS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(1).lib)
# The platform's cell views, which the flow and sign-off time with; the kit's
# own copy is a later revision whose tables differ
VIEWS_STDCELL = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell

# Parasitics: the flow's final SPEF at every corner, or, with VIEWS_PARASITICS
# naming sign-off's parasitics folder, its extraction of each corner. That
# folder must belong to the same database: its report.json lists the odb's
# checksum.
VIEWS_PARASITICS ?=
views_spef = $(if $(VIEWS_PARASITICS),$(VIEWS_PARASITICS)/$(1).spef,$(VIEWS_RESULTS)/6_final.spef)

# Corners, slowest first: each model's clock-to-output arcs are checked
# against the one before
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_LIBS_slow_1p08V_125C = $(VIEWS_STDCELL)_slow_1p08V_125C.lib $(call views_sram,slow_1p08V_125C)
VIEWS_LIBS_typ_1p20V_25C = $(VIEWS_STDCELL)_typ_1p20V_25C.lib $(call views_sram,typ_1p20V_25C)
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
VIEWS_LIBS_fast_1p32V_m40C = $(VIEWS_STDCELL)_fast_1p32V_m40C.lib $(call views_sram,fast_1p32V_m55C)

# Files are named after the level; the cell is srp at every level
VIEWS_NAME = $(or $(LEVEL),srp)
VIEWS_FILES = $(VIEWS_NAME).gds $(VIEWS_NAME).lef $(VIEWS_NAME).v $(VIEWS_NAME)_pg.v \
  $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).lib $(VIEWS_NAME)_$(corner).spef)

# Output load and input driver of the functional constraints, for the model check
VIEWS_LOAD = 0.020
VIEWS_DRIVER = $(shell sed -n 's/^set_driving_cell \(.*\) \[all_inputs\].*/\1/p' constraints/srp_func.sdc)

# Largest difference allowed between a model's port timing and the block's
# flat timing at its corner
VIEWS_TOLERANCE = 0.050

.PHONY: views
views: $(VIEWS_DIR)/manifest.sha256

# Layout and constraints
$(VIEWS_DIR)/$(VIEWS_NAME).gds: $(VIEWS_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEWS_NAME)_func.sdc $(VIEWS_DIR)/$(VIEWS_NAME)_shift.sdc: $(VIEWS_DIR)/$(VIEWS_NAME)_%.sdc: constraints/srp_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_pg.v &: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_STEP=layout VIEWS_DB=$< VIEWS_LEF=$(VIEWS_DIR)/$(VIEWS_NAME).lef \
	  VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v VIEWS_PG_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME)_pg.v \
	  $(OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/layout.log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/layout.log; rm -f $(VIEWS_DIR)/$(VIEWS_NAME).lef $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_pg.v; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/layout.log

# The functional constraints set a driving cell on every input, the clock
# ports too, and a load on every output. write_timing_model would add the
# cell's delay to every arc and keep the load in every clock-to-output table,
# on top of the chip's own, so the models are written from a copy without
# either. The driving cell's slews are given back to it per corner.
$(VIEWS_WORK)/srp_func_model.sdc: constraints/srp_func.sdc
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driv/d' -e '/^[[:space:]]*set_load/d' $< > $@.partial
	! grep -n 'set_driv\|set_load' $@.partial
	mv $@.partial $@

# Parasitics, one corner a session
$(VIEWS_DIR)/$(VIEWS_NAME)_%.spef: $(VIEWS_RESULTS)/6_final.odb \
  $(if $(VIEWS_PARASITICS),$(VIEWS_PARASITICS)/%.spef,$(wildcard $(VIEWS_RESULTS)/6_final.spef)) $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(if $(VIEWS_PARASITICS),grep -q "$$(sha256sum < $< | cut -c1-64)" $(VIEWS_PARASITICS)/../report.json || \
	  { echo "views: $(VIEWS_PARASITICS) was not extracted from $<"; exit 1; })
	VIEWS_STEP=parasitics VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_DB=$< \
	  VIEWS_FINAL_SPEF=$(call views_spef,$*) VIEWS_RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  VIEWS_SPEF=$@ $(OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/parasitics_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/parasitics_$*.log; rm -f $@; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/parasitics_$*.log

# The block's own port timing at each corner, flat, with the functional
# constraints and that corner's parasitics, and the input slews that the
# constraints' driving cell makes
$(VIEWS_WORK)/flat_%.txt $(VIEWS_WORK)/slews_%.sdc: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef \
  constraints/srp_func.sdc $(VIEWS_SCRIPT)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_STEP=flat VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_DB=$< VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$*.spef \
	  VIEWS_SDC=constraints/srp_func.sdc VIEWS_FIGURES=$(VIEWS_WORK)/flat_$*.partial \
	  VIEWS_SLEWS=$(VIEWS_WORK)/slews_$*.sdc $(OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/flat_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/flat_$*.log; rm -f $(VIEWS_WORK)/flat_$*.partial $(VIEWS_WORK)/slews_$*.sdc; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/flat_$*.log
	mv $(VIEWS_WORK)/flat_$*.partial $(VIEWS_WORK)/flat_$*.txt

# Keep the slews, or every run writes the models again
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/slews_$(corner).sdc)

# Timing model, one corner a session, with only that corner's Liberty loaded
$(VIEWS_DIR)/$(VIEWS_NAME)_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_DIR)/$(VIEWS_NAME)_%.spef $(VIEWS_WORK)/srp_func_model.sdc \
  $(VIEWS_WORK)/slews_%.sdc $(VIEWS_SCRIPT)
	VIEWS_STEP=timing VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_DB=$< VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_NAME)_$*.spef \
	  VIEWS_SDC=$(VIEWS_WORK)/srp_func_model.sdc VIEWS_SLEWS=$(VIEWS_WORK)/slews_$*.sdc VIEWS_LIBERTY=$@ \
	  $(OPENROAD) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/timing_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/timing_$*.log; rm -f $@; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/timing_$*.log

$(foreach corner,$(VIEWS_CORNERS),$(eval export VIEWS_LIBS_$(corner)))

# Each model read back in a fresh session, against the netlist's ports, the
# next slower corner's arcs and the block's flat timing at its corner
# (model, its corner's Liberty files, corner)
views_check = VIEWS_STEP=check VIEWS_LIBERTY=$(1) VIEWS_LIBS="$(2)" VIEWS_LOAD=$(VIEWS_LOAD) \
  VIEWS_DRIVER="$(VIEWS_DRIVER)" VIEWS_FLAT=$(VIEWS_WORK)/flat_$(3).txt VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
  VIEWS_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME).v VIEWS_PG_NETLIST=$(VIEWS_DIR)/$(VIEWS_NAME)_pg.v
$(VIEWS_WORK)/models.checked: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib $(VIEWS_WORK)/flat_$(corner).txt) \
  $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_pg.v $(VIEWS_SCRIPT)
	@rm -f $@
	@slower=""; failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_check,$(VIEWS_DIR)/$(VIEWS_NAME)_$$corner.lib,$$(printenv VIEWS_LIBS_$$corner),$$corner) \
	    VIEWS_FIGURES=$(VIEWS_WORK)/arcs_$$corner.txt VIEWS_SLOWER=$$slower \
	    $(VIEWS_STA) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/check_$$corner.log 2>&1; \
	  status=$$?; \
	  echo "views: $$corner"; \
	  grep '^views:\|^Error' $(VIEWS_WORK)/check_$$corner.log; \
	  test $$status -eq 0 || failed=1; \
	  slower=$(VIEWS_WORK)/arcs_$$corner.txt; \
	done; \
	test $$failed -eq 0
	touch $@

$(VIEWS_DIR)/manifest.sha256: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(VIEWS_WORK)/models.checked
	@for file in $(VIEWS_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	cd $(VIEWS_DIR) && sha256sum $(VIEWS_FILES) > manifest.sha256.partial && mv manifest.sha256.partial manifest.sha256
	@cd $(VIEWS_DIR) && ls -l $(VIEWS_FILES) manifest.sha256

# The model checks on bad inputs, each of which must fail, next to the fast
# model, which must pass: the slowest model posing as the fastest, and the
# fast model with the clu_valid constraints 0.1 ns larger
views_fast = $(lastword $(VIEWS_CORNERS))
views_slow = $(firstword $(VIEWS_CORNERS))
.PHONY: views-cases
views-cases: $(VIEWS_DIR)/$(VIEWS_NAME).v $(VIEWS_DIR)/$(VIEWS_NAME)_pg.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_NAME)_$(corner).lib $(VIEWS_WORK)/flat_$(corner).txt)
	@mkdir -p $(VIEWS_WORK)/case
	$(call views_check,$(VIEWS_DIR)/$(VIEWS_NAME)_$(views_fast).lib,$(VIEWS_LIBS_$(views_fast)),$(views_fast)) \
	  VIEWS_FIGURES=$(VIEWS_WORK)/case/arcs_fast.txt $(VIEWS_STA) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/case/fast.log 2>&1
	! $(call views_check,$(VIEWS_DIR)/$(VIEWS_NAME)_$(views_slow).lib,$(VIEWS_LIBS_$(views_fast)),$(views_fast)) \
	  VIEWS_FIGURES=$(VIEWS_WORK)/case/arcs_slow_as_fast.txt VIEWS_SLOWER=$(VIEWS_WORK)/case/arcs_fast.txt \
	  $(VIEWS_STA) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/case/slow_as_fast.log 2>&1
	grep 'not shorter than at the slower corner' $(VIEWS_WORK)/case/slow_as_fast.log
	awk -f tests/cases/views_setup_late.awk $(VIEWS_DIR)/$(VIEWS_NAME)_$(views_fast).lib > $(VIEWS_WORK)/case/$(VIEWS_NAME)_$(views_fast).lib
	! cmp -s $(VIEWS_DIR)/$(VIEWS_NAME)_$(views_fast).lib $(VIEWS_WORK)/case/$(VIEWS_NAME)_$(views_fast).lib
	! $(call views_check,$(VIEWS_WORK)/case/$(VIEWS_NAME)_$(views_fast).lib,$(VIEWS_LIBS_$(views_fast)),$(views_fast)) \
	  VIEWS_FIGURES=$(VIEWS_WORK)/case/arcs_setup_late.txt $(VIEWS_STA) $(VIEWS_SCRIPT) > $(VIEWS_WORK)/case/setup_late.log 2>&1
	grep 'clu_valid' $(VIEWS_WORK)/case/setup_late.log
	grep 'differ from the flat timing by more than' $(VIEWS_WORK)/case/setup_late.log

# An include ahead of the first target would otherwise make views the default
.DEFAULT_GOAL := $(views_default_goal)
