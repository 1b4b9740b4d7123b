# THE COST-DOWN DERIVATIVE
# Three 512-word CIR SRAMs in place of mainline's six, in an L notched at the
# north-east as mainline's. The corners, constraints and flow settings are
# mainline's. The outline, the macro places, the pins, the SRAM grid and the
# SRAM clocks are the derivative's own.
DERIVATIVE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(DERIVATIVE_DIR)/../config.mk

# SRAM VIEWS
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(DERIVATIVE_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(DERIVATIVE_DIR)/floorplan.tcl
export PDN_TCL = $(DERIVATIVE_DIR)/pdn.tcl

# CLOCK TREE
# The tree cannot clock the 512-word macros 1.35 ns ahead of their read
# registers, so delay cells stand in front of their read gates (run record
# of the trial). SRAM_READ_DELAY=0 leaves them out.
export POST_CTS_TCL = $(DERIVATIVE_DIR)/clock_finish.tcl
export SRAM_READ_DELAY ?= 1

# RUN
export NUM_CORES = 4
