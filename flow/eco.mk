# ECO on the routed database of FLOW_VARIANT, written as the variant FLOW_VARIANT_eco

ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(patsubst %/$(FLOW_VARIANT),%/$(ECO_VARIANT),$(RESULTS))
ECO_REPORTS := $(patsubst %/$(FLOW_VARIANT),%/$(ECO_VARIANT),$(REPORTS))
ECO_LOGS := $(patsubst %/$(FLOW_VARIANT),%/$(ECO_VARIANT),$(LOGS))
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_ROUNDS = 3

# The routed database that the ECO starts from; another folder that holds
# 6_final.odb and 1_2_yosys.v can be named, and make then leaves it as it is
ECO_SOURCE ?= $(RESULTS)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# Rounds of repair and reroute. The input and each round's result are
# extracted in a session of their own; a round is kept only if no class of
# miss got worse, and the rounds end at a clean result, at a rejected round
# or when they are used up. A round whose repair session stops is rejected:
# in run 19 the router's incremental pass stopped with DRT-0206 on a clock
# pin's wire of double width, in the second round. The last database kept
# is filled and written as the variant's 6_1_fill.
ECO_SESSION = $(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_STEP=$(1) ECO_ROUND=$(2) ECO_INPUT=$(3) \
  RUN_LOG_NAME_STEM=6_0_eco_$(2)_$(1) run >/dev/null
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_SOURCE)/6_final.odb flow/eco.tcl flow/eco_clock.tcl
	rm -f $(ECO_RESULTS)/6_* $(ECO_REPORTS)/6_0_eco_* $(ECO_LOGS)/6_*
	mkdir -p $(ECO_LOGS)
	input=$(ECO_SOURCE)/6_final.odb; \
	$(call ECO_SESSION,measure,0,$$input); \
	grep '^eco input' $(ECO_LOGS)/6_0_eco_0_measure.log; \
	test -f $(ECO_REPORTS)/6_0_eco_0.verdict || exit 1; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  test "$$(cat $(ECO_REPORTS)/6_0_eco_$$((round - 1)).verdict)" = keep || break; \
	  start=$$(date +%s); \
	  if ! $(call ECO_SESSION,repair,$${round},$$input); then \
	    grep '^eco: \|^eco round\|ERROR' $(ECO_LOGS)/6_0_eco_$${round}_repair.log; \
	    echo "eco: round $$round stopped in its repair session and is rejected"; \
	    break; \
	  fi; \
	  grep '^eco: \|^eco round' $(ECO_LOGS)/6_0_eco_$${round}_repair.log; \
	  test -f $(ECO_RESULTS)/6_0_eco_$$round.odb || exit 1; \
	  $(call ECO_SESSION,measure,$${round},$(ECO_RESULTS)/6_0_eco_$${round}.odb); \
	  grep '^eco ' $(ECO_LOGS)/6_0_eco_$${round}_measure.log; \
	  test -f $(ECO_REPORTS)/6_0_eco_$$round.verdict || exit 1; \
	  echo "eco: round $$round took $$((($$(date +%s) - start) / 60)) min"; \
	  test "$$(cat $(ECO_REPORTS)/6_0_eco_$$round.verdict)" = reject || input=$(ECO_RESULTS)/6_0_eco_$$round.odb; \
	done; \
	echo "eco: filling $$input"; \
	$(call ECO_SESSION,fill,final,$$input); \
	test -f $@

# The stock final report and GDS; the synthesized netlist comes along for sign-off
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) do-6_report do-gds
