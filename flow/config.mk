# Kimberlite-MLM, OpenROAD flow settings shared by every stage

export DESIGN_NAME = kimberlite
export DESIGN_NICKNAME = kimberlite
export PLATFORM = sky130hd

KML_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export KML_FLOW := $(KML_ROOT)/flow
KML_VIEWS := $(KML_ROOT)/build/views
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SC_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export NUM_CORES = 8

# Sources and constraints
export VERILOG_FILES ?= $(addprefix $(KML_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(KML_ROOT)/design.json"))["files"]))'))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(KML_ROOT)/constraints/kimberlite_flow.sdc

# SRAM views, run-time copies made by scripts/sram_views.tcl
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KML_VIEWS)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(KML_VIEWS)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)

# Timing corners, with the SRAMs' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Signals on met1 to met4, met5 for the grid only
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(KML_FLOW)/fastroute.tcl

include $(KML_FLOW)/synth.mk
include $(KML_FLOW)/floorplan.mk
include $(KML_FLOW)/place.mk
include $(KML_FLOW)/cts.mk
include $(KML_FLOW)/route.mk
