export DESIGN_NAME = lory_aoa
export DESIGN_NICKNAME = lory_aoa
export PLATFORM = ihp-sg13g2

LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(LAYOUT_DIR)))

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/lory_aoa.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc

# CORNERS AND SRAM VIEWS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# FLOORPLAN
# The outline hook sizes the die from the netlist and sets DIE_AREA and
# CORE_AREA for the step, so neither is given here.
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan.tcl
export MAKE_TRACKS = $(LAYOUT_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LAYOUT_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# The floorplan hook sets the macros' halos as blockages of its own.
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(LAYOUT_DIR)/rows.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/grid_check.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/place_report.tcl

# CLOCK TREE
# Leaves of at most 8 sinks, the library's fanout limit. Repair waits for
# the hook after the tree, which reads the constraints again first.
export PRE_CTS_TCL = $(LAYOUT_DIR)/clock_prepare.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/clock_finish.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)

# TIMING REPAIR
# Hold into the SRAMs needs the margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/route_report.tcl

# Fill cells only: the kit's decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_report.tcl

# RUN
export OR_SEED = 1
export NUM_CORES = 8
