# srp on ihp-sg13g2, read by OpenROAD-flow-scripts through the top Makefile

export DESIGN_NAME = srp
export DESIGN_NICKNAME = srp
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export SRP_ROOT := $(abspath $(FLOW_DIR)/..)
export SRP_FLOW := $(abspath $(FLOW_DIR))

export VERILOG_FILES = $(SRP_VERILOG_FILES)
export SDC_FILE = $(SRP_ROOT)/constraints/srp_flow.sdc

# Level: its macros and outline (flow/levels)
SRP_LEVEL ?= srp
include $(FLOW_DIR)/levels/$(SRP_LEVEL).mk

# Configuration defines of the level's design file, such as SRP_PERIODS
ifneq ($(strip $(SRP_VERILOG_DEFINES)),)
export VERILOG_DEFINES = $(SRP_VERILOG_DEFINES)
endif

# Two-port SRAM views, which the platform folder does not carry
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach macro,$(SRP_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRP_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRP_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRP_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRP_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Repair and reports see both corners; synthesis maps at the slow one
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

include $(FLOW_DIR)/synth.mk
include $(FLOW_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
