# LAYOUT FLOW
# Runs OpenROAD-flow-scripts from the synthesized netlist to the routed
# layout and its GDS in build/flow. OPENROAD_EXE names the place-and-route
# binary. Each stage keeps its database, and a changed input reruns the
# flow from the stage that reads it: the netlist, constraints, floorplan and
# placement scripts and config.mk from the floorplan, clock scripts from the
# clock tree, routing scripts from global routing and report scripts from
# the final report. The hand-off scripts remake only the hand-off views.
LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LAYOUT_PROJECT_DIR := $(patsubst %/,%,$(dir $(LAYOUT_DIR)))
LAYOUT_WORK_DIR ?= $(LAYOUT_PROJECT_DIR)/build/flow
LAYOUT_RESULTS_DIR := $(LAYOUT_WORK_DIR)/results/ihp-sg13g2/lory_aoa/base

LAYOUT_NETLIST ?= $(LAYOUT_PROJECT_DIR)/build/synth/lory_aoa.v

# A layout of its own (the derivative) names its configuration, which reads
# mainline's and replaces some hooks, and the files of its own folder, which
# its floorplan stamp holds beside mainline's scripts. Mainline's layout
# leaves both as they are.
LAYOUT_CONFIG ?= $(LAYOUT_DIR)/config.mk
LAYOUT_LIMITS ?= $(LAYOUT_PROJECT_DIR)/signoff/lory_aoa.limits.toml
LAYOUT_OWN_FILES ?=
LAYOUT_SDC ?= $(LAYOUT_PROJECT_DIR)/constraints/flow.sdc
# A layout's own clock tree hook reruns the flow from the clock tree.
LAYOUT_OWN_CTS_FILES ?=
CTS_SCRIPTS := $(addprefix $(LAYOUT_DIR)/,clock_prepare.tcl clock_finish.tcl clock_report.tcl timing_report.tcl)
ROUTE_SCRIPTS := $(addprefix $(LAYOUT_DIR)/,route_report.tcl)
FINAL_SCRIPTS := $(addprefix $(LAYOUT_DIR)/,final_report.tcl)
HANDOFF_SCRIPTS := $(addprefix $(LAYOUT_DIR)/,handoff_lef.tcl handoff_lef_check.tcl handoff_timing.tcl)
LAYOUT_SCRIPTS := $(filter-out %/picture.tcl $(CTS_SCRIPTS) $(ROUTE_SCRIPTS) $(FINAL_SCRIPTS) $(HANDOFF_SCRIPTS),$(wildcard $(LAYOUT_DIR)/*.tcl)) \
	$(LAYOUT_DIR)/config.mk $(LAYOUT_OWN_FILES)

FLOORPLAN_DEF := $(LAYOUT_WORK_DIR)/lory_aoa_floorplan.def
PLACED_DEF := $(LAYOUT_WORK_DIR)/lory_aoa_placed.def
CTS_DEF := $(LAYOUT_WORK_DIR)/lory_aoa_cts.def
PLACED_PICTURE ?= $(LAYOUT_PROJECT_DIR)/runs/lory_aoa_placed.png
FINAL_DEF := $(LAYOUT_WORK_DIR)/lory_aoa_final.def
FINAL_GDS := $(LAYOUT_WORK_DIR)/lory_aoa_final.gds
FINAL_NETLIST := $(LAYOUT_WORK_DIR)/lory_aoa_final.v
FINAL_PICTURE ?= $(LAYOUT_PROJECT_DIR)/runs/lory_aoa.png
LAYOUT_VIEWER ?= openroad

# The SRAMs are mainline's unless the layout's memory set names others.
LAYOUT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/,$(addsuffix .lef,$(or $(SYNTH_MACROS),\
	RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist)))

# INPUT STAMPS
# Each stage depends on a list of its inputs' hashes, rewritten only when it
# differs, so a fresh checkout over a kept build reruns nothing. The + lets
# make -n write the lists too, or it would take every stage as out of date.
# Every stage reads the constraints at the layout's period, which each list
# holds too.
LAYOUT_STAMP_DIR := $(LAYOUT_WORK_DIR)/stamps
LAYOUT_STAMP = $(LAYOUT_STAMP_DIR)/$(1).sha256
LAYOUT_STAMPS := $(call LAYOUT_STAMP,floorplan) $(call LAYOUT_STAMP,cts) $(call LAYOUT_STAMP,route) \
	$(call LAYOUT_STAMP,final) $(call LAYOUT_STAMP,placed_picture) $(call LAYOUT_STAMP,final_picture)

.PHONY: layout-stamps-check

define LAYOUT_STAMP_RECIPE
+@mkdir -p $(@D)
+@cd $(LAYOUT_PROJECT_DIR) && sha256sum $(sort $(patsubst $(LAYOUT_PROJECT_DIR)/%,%,$(filter-out layout-stamps-check,$^))) > $@.new
+@echo 'CLK_PERIOD_NS=$(LAYOUT_PERIOD_NS)' >> $@.new
+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LAYOUT_STAMPS): $(LAYOUT_STAMP_DIR)/%.sha256: layout-stamps-check
	$(LAYOUT_STAMP_RECIPE)

$(call LAYOUT_STAMP,floorplan): $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_PROJECT_DIR)/constraints/common.sdc \
	$(LAYOUT_SCRIPTS)
$(call LAYOUT_STAMP,cts): $(CTS_SCRIPTS) $(LAYOUT_OWN_CTS_FILES)
$(call LAYOUT_STAMP,route): $(ROUTE_SCRIPTS)
$(call LAYOUT_STAMP,final): $(FINAL_SCRIPTS)

# The netlist and constraints are copied in as the flow's synthesis
# results, which make is told never to remake.
ORFS = $(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set))$(MAKE) --no-print-directory CLK_PERIOD_NS=$(LAYOUT_PERIOD_NS) \
	-C $(LAYOUT_WORK_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(LAYOUT_WORK_DIR) \
	OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	-o $(LAYOUT_RESULTS_DIR)/1_2_yosys.v -o $(LAYOUT_RESULTS_DIR)/1_2_yosys.sdc

.PHONY: flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-check placed-check flow-clean

flow-floorplan: $(FLOORPLAN_DEF)

flow-place: $(FLOORPLAN_DEF) $(PLACED_DEF) $(PLACED_PICTURE)

flow-cts: $(LAYOUT_RESULTS_DIR)/4_cts.odb $(CTS_DEF)

flow-grt: $(LAYOUT_RESULTS_DIR)/5_1_grt.odb

flow-route: $(LAYOUT_RESULTS_DIR)/5_route.odb

flow-final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_PICTURE)

# The placed-design check; placed-check reads the DEFs as they are built.
# LAYOUT_NOTCH names the notched quarter of a layout other than mainline's,
# and LAYOUT_PLAN a derivative's own macro and pin plan.
define PLACED_CHECK
python3 $(LAYOUT_PROJECT_DIR)/scripts/check_floorplan.py \
	--floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) --lef $(LAYOUT_LEFS) \
	--config $(LAYOUT_DIR)/config.mk --limits $(LAYOUT_LIMITS)$(if $(LAYOUT_NOTCH), --notch $(LAYOUT_NOTCH))$(strip \
	)$(if $(LAYOUT_PLAN), --plan $(LAYOUT_PLAN))
endef

flow-check: $(FLOORPLAN_DEF) $(PLACED_DEF)
	$(PLACED_CHECK)

placed-check:
	$(PLACED_CHECK)

flow-clean:
	rm -rf $(LAYOUT_WORK_DIR)/results $(LAYOUT_WORK_DIR)/logs $(LAYOUT_WORK_DIR)/reports \
		$(LAYOUT_WORK_DIR)/objects $(FLOORPLAN_DEF) $(PLACED_DEF) $(CTS_DEF) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

# INPUTS
# The flow does not track its hook scripts, so a new netlist, constraint
# file, floorplan or placement script starts the layout afresh.
$(LAYOUT_RESULTS_DIR)/1_2_yosys.v: $(call LAYOUT_STAMP,floorplan)
	rm -rf $(LAYOUT_WORK_DIR)/results $(LAYOUT_WORK_DIR)/logs $(LAYOUT_WORK_DIR)/reports $(LAYOUT_WORK_DIR)/objects
	mkdir -p $(LAYOUT_RESULTS_DIR)
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS_DIR)/1_2_yosys.sdc
	cp $(LAYOUT_NETLIST) $@

# FLOORPLAN
$(LAYOUT_RESULTS_DIR)/2_floorplan.odb: $(LAYOUT_RESULTS_DIR)/1_2_yosys.v
	$(ORFS) floorplan

$(FLOORPLAN_DEF): $(LAYOUT_RESULTS_DIR)/2_floorplan.odb
	$(ORFS) 2_floorplan.odb.def
	cp $(LAYOUT_RESULTS_DIR)/2_floorplan.odb.def $@

# PLACEMENT
# A constraint that matches nothing is only a warning to the timer, so the
# logs are searched for it.
$(LAYOUT_RESULTS_DIR)/3_place.odb: $(LAYOUT_RESULTS_DIR)/2_floorplan.odb
	$(ORFS) place
	if grep -H "WARNING STA-.* not found" $(LAYOUT_WORK_DIR)/logs/ihp-sg13g2/lory_aoa/base/*.log; then \
		rm -f $@; exit 1; fi

$(PLACED_DEF): $(LAYOUT_RESULTS_DIR)/3_place.odb
	$(ORFS) 3_place.odb.def
	cp $(LAYOUT_RESULTS_DIR)/3_place.odb.def $@

# CLOCK TREE
# The do- targets run a stage without the flow's own dependency check,
# which knows nothing of the hook scripts. The stage reads the constraints
# again, so its log is searched as well.
$(LAYOUT_RESULTS_DIR)/4_cts.odb: $(LAYOUT_RESULTS_DIR)/3_place.odb $(call LAYOUT_STAMP,cts)
	$(ORFS) do-cts
	if grep -H "WARNING STA-.* not found" $(LAYOUT_WORK_DIR)/logs/ihp-sg13g2/lory_aoa/base/4_1_cts.log; then \
		rm -f $@; exit 1; fi

$(CTS_DEF): $(LAYOUT_RESULTS_DIR)/4_cts.odb
	$(ORFS) 4_cts.odb.def
	cp $(LAYOUT_RESULTS_DIR)/4_cts.odb.def $@

# GLOBAL ROUTE ALONE
# A trial stops here, before detailed routing. The routing stage below
# runs global routing again for itself.
$(LAYOUT_RESULTS_DIR)/5_1_grt.odb: $(LAYOUT_RESULTS_DIR)/4_cts.odb $(call LAYOUT_STAMP,route)
	$(ORFS) do-grt

# ROUTING
# Global and detailed routing, antenna repair and fill cells.
$(LAYOUT_RESULTS_DIR)/5_route.odb: $(LAYOUT_RESULTS_DIR)/4_cts.odb $(call LAYOUT_STAMP,route)
	$(ORFS) do-route

# FINAL REPORT AND GDS
# The final DEF is written from the final database and the GDS is merged
# from it by KLayout.
$(LAYOUT_RESULTS_DIR)/6_final.odb: $(LAYOUT_RESULTS_DIR)/5_route.odb $(call LAYOUT_STAMP,final)
	$(ORFS) do-finish
	$(ORFS) do-gds

$(FINAL_DEF): $(LAYOUT_RESULTS_DIR)/6_final.odb
	cp $(LAYOUT_RESULTS_DIR)/6_final.def $@

$(FINAL_GDS): $(LAYOUT_RESULTS_DIR)/6_final.odb
	cp $(LAYOUT_RESULTS_DIR)/6_final.gds $@

$(FINAL_NETLIST): $(LAYOUT_RESULTS_DIR)/6_final.odb
	cp $(LAYOUT_RESULTS_DIR)/6_final.v $@

# PICTURE
# The picture is drawn by OpenROAD from the DEF. save_image ends without an
# error when it cannot write, so the file is checked. The pictures are kept
# in runs/, where a checkout renews their dates, so they follow the stamp of
# the DEF's content.
$(call LAYOUT_STAMP,placed_picture): $(PLACED_DEF) $(LAYOUT_DIR)/picture.tcl
$(call LAYOUT_STAMP,final_picture): $(FINAL_DEF) $(LAYOUT_DIR)/picture.tcl

$(PLACED_PICTURE): $(call LAYOUT_STAMP,placed_picture)
	rm -f $@
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -no_init -exit $(LAYOUT_DIR)/picture.tcl
	test -s $@

$(FINAL_PICTURE): $(call LAYOUT_STAMP,final_picture)
	rm -f $@
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -no_init -exit $(LAYOUT_DIR)/picture.tcl
	test -s $@
