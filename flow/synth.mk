synth_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# front end
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(synth_dir)/synth.tcl

# mapping
# pads are barred, or ABC takes input pads for buffers
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
ifeq ($(SPEED_GRADE),133)
export ABC_CLOCK_PERIOD_IN_PS = 7500
endif
export DONT_USE_CELLS += sg13g2_IOPad*

# the buffers that ABC leaves are removed at the floorplan, so that repair
# buffers the placed netlist afresh
export REMOVE_ABC_BUFFERS = 1

# clock gates
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_MIN_REGISTERS = 8
