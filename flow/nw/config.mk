# THE DERIVATIVE LAYOUT
# The same netlist, constraints, corners and flow settings as mainline's
# layout, in an L notched at the north-west. Only the macro places, the
# notch's keep-out and obstructions, the pins and the rows differ, so only
# those hooks are the derivative's own.
DERIVATIVE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(DERIVATIVE_DIR)/../config.mk

export POST_FLOORPLAN_TCL = $(DERIVATIVE_DIR)/floorplan.tcl
export TAPCELL_TCL = $(DERIVATIVE_DIR)/rows.tcl
