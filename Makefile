# srp implementation through OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
FLOW_VARIANT ?= base
PYTHON ?= python3

# Level: srp (the base) or srp256, each with its design file, macros, outline
# and build folder (flow/levels)
LEVEL ?= srp
ifeq ($(wildcard flow/levels/$(LEVEL).mk),)
$(error LEVEL=$(LEVEL) has no settings in flow/levels)
endif
include flow/levels/$(LEVEL).mk
include flow/levels/$(LEVEL)_clock.mk

WORK_HOME := $(CURDIR)/$(SRP_BUILD)/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/srp/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/srp/$(FLOW_VARIANT)
LOGS := $(WORK_HOME)/logs/ihp-sg13g2/srp/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SRP_DESIGN_FILE)"))["files"]))')
RTL_DEFINES ?= $(shell $(PYTHON) -c 'import json; print(" ".join("-D %s=%s" % item for item in json.load(open("$(SRP_DESIGN_FILE)")).get("defines", {}).items()))')

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) SRP_LEVEL=$(LEVEL) SRP_VERILOG_FILES="$(abspath $(RTL_FILES))" \
  SRP_VERILOG_DEFINES="$(RTL_DEFINES)"
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: all synth floorplan outline global_place place place_repair report-place picture ci-place check-place check-cases early clean cts route finish FORCE
all: place

# Content stamps: each holds the checksums of a stage's inputs and is
# rewritten only when one of them changes, so a stage is redone on a change
# of content, never of date alone
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; echo "$(@F): inputs changed"; fi
endef

SYNTH_INPUTS = $(RTL_FILES) $(SRP_DESIGN_FILE) flow/levels/$(LEVEL).mk flow/config.mk flow/synth.mk constraints/srp_flow.sdc
FLOORPLAN_INPUTS = flow/floorplan.mk flow/floorplan.tcl flow/tracks.tcl flow/route_layers.tcl \
  flow/macros.tcl flow/rows.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS = flow/place.mk flow/scan_stitch.tcl flow/pins.tcl flow/place_connect.tcl

$(STAMPS)/synth.sum: FORCE
	$(call content_sum,$(SYNTH_INPUTS))
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call content_sum,$< $(FLOORPLAN_INPUTS))
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call content_sum,$< $(PLACE_INPUTS))

# Synthesis
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth

# Floorplan, macros, rows, scan flops and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum | $(RESULTS)/1_synth.odb
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

# Starting utilization of the floorplan, and the outline that gives 52% at
# an aspect of 1.3 from the level's synthesis, to freeze in flow/levels
outline: $(RESULTS)/2_floorplan.odb
	@mkdir -p $(REPORTS)
	UTIL_SYNTH=$(RESULTS)/1_2_yosys.v UTIL_LAYOUT=$< UTIL_LEFS="$(CHECK_LEFS)" UTIL_LIBS="$(CHECK_SLOW_LIBS)" \
	  UTIL_TOP=srp UTIL_TARGET_PCT=52 UTIL_TOLERANCE_PCT=0.5 UTIL_ASPECT=1.3 UTIL_REPORT=$(REPORTS)/outline.rpt \
	  $(CHECK) scripts/util_report.tcl

# Global placement, with scan stitching and pins
global_place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sum | $(RESULTS)/2_floorplan.odb
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Resizing and detailed placement
place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing repair on the placed design, to judge the placement before the clock tree
place_repair: $(RESULTS)/3_6_place_repair_timing.odb
$(RESULTS)/3_6_place_repair_timing.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing

# Clock tree, routing and finishing, each from the stage before
CTS_INPUTS = flow/cts.mk flow/levels/$(LEVEL)_clock.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_procs.tcl flow/reset_tree.tcl flow/scan_restitch.tcl constraints/srp_flow.sdc
ROUTE_INPUTS = flow/route.mk flow/route_layers.tcl flow/route_capacity.tcl
$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call content_sum,$< $(CTS_INPUTS))
$(STAMPS)/route.sum: $(STAMPS)/cts.sum FORCE
	$(call content_sum,$< $(ROUTE_INPUTS))

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum | $(RESULTS)/3_place.odb
	$(ORFS) clean_cts
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.sum | $(RESULTS)/4_cts.odb
	$(ORFS) clean_route
	$(ORFS) do-route

finish: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds $(RESULTS)/6_final.odb &: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# Reports and checks run in openroad sessions of their own
CHECK = FLOW_HOME=$(FLOW_HOME) $(OPENROAD)
FLOW_SETTINGS = flow/config.mk flow/levels/$(LEVEL).mk flow/synth.mk flow/floorplan.mk flow/place.mk flow/cts.mk flow/route.mk
SRAM_LEFS = $(foreach macro,$(SRP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
LIMITS = signoff/$(LEVEL).limits.toml

# Counts, area and functional slack at the slow corner after placement
# (PLACED=3_6_place_repair_timing for the repaired placement)
PLACED ?= 3_place
report-place: $(RESULTS)/$(PLACED).odb
	@mkdir -p $(REPORTS)
	PLACED_DB=$< SRP_SDC=constraints/srp_func.sdc $(CHECK) flow/report_place.tcl > $(REPORTS)/srp_$(PLACED).rpt
	@grep '^srp ' $(REPORTS)/srp_$(PLACED).rpt

# Placement picture, for runs/ by default
PICTURE ?= runs/$(LEVEL)_place.png
picture: $(RESULTS)/3_place.odb
	echo "read_db $<; write_def $(RESULTS)/3_place.def" | $(OPENROAD) > /dev/null
	klayout -zz -r scripts/layout_picture.py -rd layout=$(RESULTS)/3_place.def \
	  -rd lefs="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEFS)" \
	  -rd out=$(PICTURE) -rd width=600 -rd height=760

# CI: the flow through global placement, held to the floorplan targets, to
# every mode's constraints and to its supplies
ci-place: $(RESULTS)/3_3_place_gp.odb
	SYNTH_DB=$(RESULTS)/1_synth.odb PLACED_DB=$< SETTINGS="$(FLOW_SETTINGS)" LIMITS=$(LIMITS) $(CHECK) scripts/check_floorplan.tcl
	for mode in flow func shift; do \
	  PLACED_DB=$< SRP_MODE=$$mode SRP_SDC=constraints/srp_$$mode.sdc $(CHECK) scripts/check_placed.tcl || exit 1; \
	done

# The floorplan targets again after legalization, cells in the keep-outs included
check-place: $(RESULTS)/$(PLACED).odb
	LEGALIZED=1 SYNTH_DB=$(RESULTS)/1_synth.odb PLACED_DB=$< SETTINGS="$(FLOW_SETTINGS)" LIMITS=$(LIMITS) \
	  $(CHECK) scripts/check_floorplan.tcl

# The two checks on their bad inputs: each must fail
check-cases: $(RESULTS)/3_3_place_gp.odb
	! SYNTH_DB=$(RESULTS)/1_synth.odb PLACED_DB=$< SETTINGS="$(FLOW_SETTINGS) tests/cases/floorplan_top_layer.mk" \
	  LIMITS=$(LIMITS) $(CHECK) scripts/check_floorplan.tcl
	! PLACED_DB=$< SRP_MODE=func SRP_SDC=tests/cases/constraints_unmatched.sdc $(CHECK) scripts/check_placed.tcl
	PLACED_DB=$< BAD_DB=$(RESULTS)/port_buffer_moved.odb $(CHECK) tests/cases/port_buffer_moved.tcl
	! SYNTH_DB=$(RESULTS)/1_synth.odb PLACED_DB=$(RESULTS)/port_buffer_moved.odb SETTINGS="$(FLOW_SETTINGS)" \
	  LIMITS=$(LIMITS) $(CHECK) scripts/check_floorplan.tcl > $(RESULTS)/port_buffer_moved.log
	grep 'FAIL port cells: .* 1 buffers over' $(RESULTS)/port_buffer_moved.log

# Constraints and taps in every mode, before routing
early: $(RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) --early $< --out $(SRP_BUILD)/signoff-early

clean:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/srp/$(FLOW_VARIANT) $(STAMPS)

FORCE:

# Timing and electrical ECO on the routed database, as the variant base_eco
include flow/eco.mk

# Project checks beside the signoff command, and the hand-off views, on the
# ECO's results
CHECK_RESULTS := $(ECO_RESULTS)
CHECK_LOGS := $(LOGS) $(ECO_LOGS)
include flow/signoff_scripts.mk
VIEWS_RESULTS := $(ECO_RESULTS)
include flow/views.mk

SIGNOFF = signoff run signoff/$(LEVEL).toml

# CI: the sources, bench, coverage and mutants; the flow through global
# placement with its checks; the early sign-off of every mode's constraints.
# The base runs every step, srp256 those of its own sources and layout.
CI_STEPS = ci-function ci-place check-cases own-checks-cases ci-early
CI_STEPS_SRP256 = ci-function ci-place ci-early
.PHONY: ci signoff ci-function ci-early
ci:
	@passed=0; failed=0; \
	for step in $(addprefix srp:,$(CI_STEPS)) $(addprefix srp256:,$(CI_STEPS_SRP256)); do \
	  if $(MAKE) --no-print-directory LEVEL=$${step%%:*} $${step#*:}; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SRP_BUILD)/signoff/ci-function

ci-early: $(RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) --early $< --out $(SRP_BUILD)/signoff/ci-early

# Sign-off: every stage to GDS and the ECO, the whole run with its record,
# then the project's own checks on sign-off's extraction; both run even when
# the first fails
# (SIGNOFF_FROM=finish signs off the routed database without the ECO)
SIGNOFF_FROM ?= eco
SIGNOFF_RESULTS = $(if $(filter finish,$(SIGNOFF_FROM)),$(RESULTS),$(ECO_RESULTS))
signoff: $(SIGNOFF_RESULTS)/6_final.gds
	@status=0; \
	$(SIGNOFF) -D results=$(SIGNOFF_RESULTS) --record --out $(SRP_BUILD)/signoff/$(LEVEL) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_RESULTS=$(SIGNOFF_RESULTS) \
	  CHECK_PARASITICS=$(SRP_BUILD)/signoff/$(LEVEL)/parasitics/slow_1p08V_125C.spef || status=1; \
	exit $$status

# Proofs that the mutants left by the bench change nothing at the ports, and
# that the core's MAX_AGE copy stays within its limit; every task named *bad*
# runs its proof on a bad input from tests/cases and must fail
FORMAL_OUT ?= build/formal
FORMAL_PROOFS = ring_core_reset_sync bank_read_valid address_row_group address_beat_lanes bank_capture packer_lanes ring_max_age
.PHONY: formal
formal:
	@mkdir -p $(FORMAL_OUT); failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  for task in $$(sed -n '/^\[tasks\]/,/^$$/{/^\[/d;/^$$/d;s/[: ].*//;p}' formal/$$proof.sby); do \
	    sby -f -d $(FORMAL_OUT)/$$proof-$$task formal/$$proof.sby $$task > /dev/null; status=$$?; \
	    case $$task in *bad*) expected=2 ;; *) expected=0 ;; esac; \
	    if [ $$status -ne $$expected ]; then failed=$$((failed + 1)); fi; \
	    echo "formal: $$proof $$task $$(cut -d" " -f1 $(FORMAL_OUT)/$$proof-$$task/status 2>/dev/null || echo ERROR) (rc $$status, expected $$expected)"; \
	  done; \
	done; \
	test $$failed -eq 0
