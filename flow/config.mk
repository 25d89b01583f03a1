# srp on ihp-sg13g2, read by OpenROAD-flow-scripts through the top Makefile

export DESIGN_NAME = srp
export DESIGN_NICKNAME = srp
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export SRP_ROOT := $(abspath $(FLOW_DIR)/..)
export SRP_FLOW := $(abspath $(FLOW_DIR))

export VERILOG_FILES = $(SRP_VERILOG_FILES)
export SDC_FILE = $(SRP_ROOT)/constraints/srp_flow.sdc

# Two-port SRAM views, which the platform folder does not carry
SRAM_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_MACRO).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib

# Repair and reports see both corners; synthesis maps at the slow one
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
