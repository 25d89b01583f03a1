# ECO on the routed database of FLOW_VARIANT, written as the variant FLOW_VARIANT_eco

ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(patsubst %/$(FLOW_VARIANT),%/$(ECO_VARIANT),$(RESULTS))
ECO_LOGS := $(patsubst %/$(FLOW_VARIANT),%/$(ECO_VARIANT),$(LOGS))
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# Repair, reroute and fill, written as the variant's 6_1_fill
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl
	rm -f $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.* $(ECO_LOGS)/6_report.log
	$(ECO_ORFS) ECO_SOURCE=$(RESULTS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run

# The stock final report and GDS; the synthesized netlist comes along for sign-off
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) do-6_report do-gds
