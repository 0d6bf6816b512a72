export DESIGN_NAME = loss_processor
export DESIGN_NICKNAME = loss_processor
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export PROJECT_FLOW_DIR := $(FLOW_DIR)
export PROJECT_SCRIPTS_DIR := $(PROJECT_DIR)/scripts

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_VIEWS = $(WORK_HOME)/views

# sources and sizing
export VERILOG_FILES ?= $(shell python3 $(PROJECT_SCRIPTS_DIR)/rtl_files.py $(PROJECT_DIR))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/loss_processor_func.sdc
export TRACKED_PULSES ?= 2
export VERILOG_TOP_PARAMS = TRACKED_PULSES $(TRACKED_PULSES)

# libraries and corners
# The memory's Liberty views are run-time copies with the output load limit in picofarads.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast
export LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_REPEATABLE_BUILD = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export CORE_TARGET_UTILIZATION = 0.52
export CORE_WIDTH_UM = 2348.16
export CORE_HEIGHT_UM = 1470.42
export CORE_MARGIN_UM = 10
export LANE_CHANNEL_UM = 110
export LANE_GAP_UM = 4
export MACRO_KEEPOUT_PIN_UM = 10
export MACRO_KEEPOUT_UM = 5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SCAN_CHAINS = 8

# repair margins
# On long nets of weak drivers the extracted slew reached 1.4 ns, and 1.55 ns with sign-off's
# 12% more capacitance at the slow corner, where the global-route estimate had met the 1.0 ns
# limit, so every repair of slew and load aims well under it.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# reports
export SKIP_REPORT_METRICS = 1

# clock tree, routing and fill
include $(FLOW_DIR)/clock.mk
include $(FLOW_DIR)/route.mk

# derivative outlines of the same netlist
ifneq ($(filter-out base,$(VARIANT)),)
include $(FLOW_DIR)/$(VARIANT).mk
endif
