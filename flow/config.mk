flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
repo_dir := $(abspath $(flow_dir)/..)

export DESIGN_NAME = binturong_chip
export DESIGN_NICKNAME = binturong
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(repo_dir)/build/flow
export NUM_CORES = 4

# sources
export VERILOG_FILES = $(sort $(wildcard $(repo_dir)/rtl/*.sv))
export SDC_FILE = $(repo_dir)/constraints/flow.sdc

# 133 MHz speed grade (SPEED_GRADE=133, grade133.mk): release 1.2's function
# from its patched copy, its own functional constraints, and spare cells
ifeq ($(SPEED_GRADE),133)
export VERILOG_FILES = $(sort $(wildcard $(REV1_SRC)/rtl/*.sv))
export FUNC_SDC = binturong_133_func.sdc
export SPARE_CELLS = 1
export MEMORY_CLONES = u_core.bist_data
export HOLD_PAD_NETS = 1
endif

# memories
# the Liberty files are run-time copies that flow.mk makes with a usable output
# load limit, since the kit's files state 6.4e-14 under a pF unit
sram_names = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(sram_names),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(sram_names),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(sram_names),$(WORK_HOME)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(sram_names),$(WORK_HOME)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(sram_names),$(WORK_HOME)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# timing
export CORNERS = slow fast

# wire parasitics fitted to the kit's extraction (layer_rc.tcl says why), and
# repair margins for the spread of single nets about that fit, which was 0.82
# to 1.20 of the extracted capacitance on the worst nets of the first sign-off
export LAYER_PARASITICS_FILE = $(flow_dir)/layer_rc.tcl
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# synthesis
include $(flow_dir)/synth.mk

# floorplan
# die, core and the floorplan plan come from floorplan.py, run by flow.mk
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(flow_dir)/pad.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macro_place.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export POST_PDN_TCL = $(flow_dir)/pad_straps.tcl
export TAPCELL_TCL = $(flow_dir)/tapcell.tcl

# routing layers
# signals on Metal1 to Metal5, with Metal1 for pin access only
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
# the bin density is the 52% starting utilization plus the ten points that
# scan flops, repair buffers and the clock tree add later
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/detail_place.tcl

# clock tree, routing and finishing
-include $(flow_dir)/backend.mk
