# ECO ON THE ROUTED BASE
# A change on a released layout keeps the frozen design as it is. Its RTL,
# testbench, model and case changes are patches in eco/, applied in name order
# to a copy of the tree in build/eco/tree, which is rebuilt when a patch or a
# copied file changes. They are applied by patch, which fails on a hunk that
# does not apply, since git apply inside the repository's own tree skips paths
# outside the folder. A change in the base layers takes the edit step
# scripts/eco_cones.py and the stage eco/eco.tcl (release 1.1 on 1.0); a
# metal-only change takes the edit step scripts/eco_spares.py and the stage
# eco/metal.tcl (release 1.3 on 1.2). Both start from the mainline layout in
# build/flow. No change is open now: eco/ holds no patch, and the change's
# logic, binding, list of spares taken and sign-off configuration
# (signoff/lory_aoa_eco.toml) are written with the next change. Release 1.3's
# stand at its commit, c52ecc2, from which it is rebuilt.
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell git ls-files rtl tb model tests/cases tests/mutants 2>/dev/null || find rtl tb model tests/cases tests/mutants -type f)

.PHONY: eco-tree

eco-tree: $(ECO_TREE)/applied.sha256

$(ECO_DIR)/tree.sha256: $(ECO_PATCHES) $(ECO_SOURCES) eco-stamps-check
	+@mkdir -p $(@D)
	+@sha256sum $(sort $(ECO_PATCHES) $(ECO_SOURCES)) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TREE)/applied.sha256: $(ECO_DIR)/tree.sha256
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; done
	cp $< $@

.PHONY: eco-stamps-check
eco-stamps-check:

# SPARES TAKEN INTO USE
# The edit step lists the spares it takes in eco/spares_used.tsv, and every
# spare check of the ECO takes that list unless SPARES_USED names another.
ECO_SPARES_USED := $(or $(SPARES_USED),$(wildcard eco/spares_used.tsv))

# ECO MODEL AND CASES
# The model's unit tests and the case check on the patched copy, and the patched generator run
# into a folder of its own and compared with the patched cases, which must be its output.
ECO_CASES_DIR := $(ECO_DIR)/cases

.PHONY: eco-model-test eco-check-cases eco-cases-check

eco-model-test: eco-tree
	cd $(ECO_TREE) && python3 -m unittest discover -s model -p 'test_*.py'

eco-check-cases: eco-tree
	cd $(ECO_TREE) && python3 model/lory_model.py tests/cases/*/

eco-cases-check: eco-tree
	rm -rf $(ECO_CASES_DIR)
	python3 $(ECO_TREE)/model/gen_cases.py --output $(ECO_CASES_DIR) > $(ECO_DIR)/cases.log
	diff -r -x README.rst $(ECO_TREE)/tests/cases $(ECO_CASES_DIR)

# ECO SYNTHESIS
# The patched RTL is synthesized with the mainline settings.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth eco-edits eco-layout eco-final

# The synthesis rules stamp their inputs' content, so make always asks them.
eco-synth: $(ECO_TREE)/applied.sha256
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): eco-synth ;
endif

# ECO EDITS
# A metal-only change on the released routed layout: the change's logic (ECO_LOGIC) is mapped
# onto the spare cells' kinds alone, and the edit step binds each gate to a free spare by the
# length of the nets that it joins (ECO_BINDING names the layout's nets). It writes
# the stage's edit list and the list of spares taken, which is committed as eco/spares_used.tsv
# and read by every check that counts spares.
ECO_WORK_DIR := $(LAYOUT_PROJECT_DIR)/build/eco/flow
ECO_BASE_WORK_DIR := $(LAYOUT_PROJECT_DIR)/build/flow
ECO_BASE_RESULTS_DIR := $(ECO_BASE_WORK_DIR)/results/ihp-sg13g2/lory_aoa/base
ECO_BASE_DEF := $(ECO_BASE_WORK_DIR)/lory_aoa_final.def
ECO_BASE_REPORTS_DIR := $(ECO_BASE_WORK_DIR)/reports/ihp-sg13g2/lory_aoa/base
ECO_BASE_NETLIST := $(ECO_BASE_WORK_DIR)/lory_aoa_final.v
ECO_LOGIC ?= eco/logic.sv
ECO_LOGIC_TOP ?= lory_eco_logic
ECO_LOGIC_NETLIST := $(ECO_DIR)/eco_logic.v
ECO_BINDING ?= eco/binding.json
ECO_EDITS := $(ECO_DIR)/edits.tcl
ECO_SPARES_WRITTEN := $(ECO_DIR)/spares_used.tsv
SPARE_KINDS := sg13g2_sdfrbpq_1 sg13g2_a22oi_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1 \
	sg13g2_nand3_1 sg13g2_nand4_1 sg13g2_nor4_1 sg13g2_a21oi_1 sg13g2_buf_4 sg13g2_tiehi sg13g2_tielo

.PHONY: eco-edits eco-spares-check

eco-edits: $(ECO_EDITS)

ifneq ($(LAYOUT_WORK_DIR),$(ECO_WORK_DIR))
$(ECO_EDITS): $(ECO_LOGIC_NETLIST) $(ECO_BINDING) $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) scripts/eco_spares.py \
		$(ECO_BASE_WORK_DIR)/logs/ihp-sg13g2/lory_aoa/base/3_3_place_gp.log
	python3 scripts/eco_spares.py --layout-netlist $(ECO_BASE_NETLIST) --layout-def $(ECO_BASE_DEF) \
		--patch-netlist $(ECO_LOGIC_NETLIST) --binding $(ECO_BINDING) --edits $@.new \
		--spares-used $(ECO_SPARES_WRITTEN) --report $(ECO_DIR)/edits_report.txt \
		--scan-log $(ECO_BASE_WORK_DIR)/logs/ihp-sg13g2/lory_aoa/base/3_3_place_gp.log
	mv $@.new $@
endif

# The committed list of spares taken must be the one that the edit step writes.
eco-spares-check: $(ECO_EDITS)
	@cmp $(ECO_SPARES_WRITTEN) eco/spares_used.tsv && echo "spares taken: as committed in eco/spares_used.tsv" \
		|| { echo "FAIL spares taken differ from eco/spares_used.tsv"; exit 1; }

# ECO LAYOUT
# A stage of its own on the released routed database, in a work folder of its own. The flow's final
# report and GDS merge then run on its result.
ECO_RESULTS_DIR := $(ECO_WORK_DIR)/results/ihp-sg13g2/lory_aoa/base
ECO_ROUTING_LAYERS ?= Metal2-Metal3
ECO_FINAL_DEF := $(ECO_WORK_DIR)/lory_aoa_final.def
ECO_FINAL_GDS := $(ECO_WORK_DIR)/lory_aoa_final.gds
ECO_FINAL_NETLIST := $(ECO_WORK_DIR)/lory_aoa_final.v
ECO_PICTURE ?= $(LAYOUT_PROJECT_DIR)/runs/lory_aoa_eco.png
ECO_STAMP := $(ECO_WORK_DIR)/stamps/eco.sha256

ECO_ORFS = $(MAKE) --no-print-directory -C $(ECO_WORK_DIR) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_DIR)/config.mk WORK_HOME=$(ECO_WORK_DIR) \
	OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_NETLIST)) SDC_FILE=$(LAYOUT_SDC)

ifneq ($(LAYOUT_WORK_DIR),$(ECO_WORK_DIR))
$(ECO_STAMP): $(ECO_EDITS) $(LAYOUT_PROJECT_DIR)/eco/metal.tcl $(ECO_BASE_RESULTS_DIR)/6_final.odb $(FINAL_SCRIPTS) layout-stamps-check
	$(LAYOUT_STAMP_RECIPE)

.PHONY: eco-layout eco-final
eco-layout: $(ECO_RESULTS_DIR)/6_1_fill.odb

$(ECO_RESULTS_DIR)/6_1_fill.odb: $(ECO_STAMP)
	rm -rf $(ECO_WORK_DIR)/results $(ECO_WORK_DIR)/logs $(ECO_WORK_DIR)/reports $(ECO_WORK_DIR)/objects
	mkdir -p $(ECO_RESULTS_DIR) $(ECO_WORK_DIR)/logs/ihp-sg13g2/lory_aoa/base $(ECO_WORK_DIR)/reports/ihp-sg13g2/lory_aoa/base
	cp $(ECO_BASE_REPORTS_DIR)/3_spares.rpt $(ECO_WORK_DIR)/reports/ihp-sg13g2/lory_aoa/base/
	cp $(ECO_BASE_RESULTS_DIR)/6_final.odb $(ECO_RESULTS_DIR)/eco_start.odb
	cp $(ECO_BASE_RESULTS_DIR)/6_final.sdc $(ECO_RESULTS_DIR)/eco_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(LAYOUT_PROJECT_DIR)/eco/metal.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS)
	test -s $@

# The final report's spare check compares every spare with the released
# layout and takes the list of those taken into use.
$(ECO_RESULTS_DIR)/6_final.odb: $(ECO_RESULTS_DIR)/6_1_fill.odb $(ECO_SPARES_USED)
	$(ECO_ORFS) do-6_final.sdc do-6_report SPARES_USED=$(abspath $(ECO_SPARES_USED)) SPARES_BASE_DEF=$(ECO_BASE_DEF)
	$(ECO_ORFS) do-gds

eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) $(ECO_PICTURE)

$(ECO_FINAL_DEF): $(ECO_RESULTS_DIR)/6_final.odb
	cp $(ECO_RESULTS_DIR)/6_final.def $@

$(ECO_FINAL_GDS): $(ECO_RESULTS_DIR)/6_final.odb
	cp $(ECO_RESULTS_DIR)/6_final.gds $@

$(ECO_FINAL_NETLIST): $(ECO_RESULTS_DIR)/6_final.odb
	cp $(ECO_RESULTS_DIR)/6_final.v $@

$(ECO_PICTURE): $(ECO_FINAL_DEF) $(LAYOUT_DIR)/picture.tcl
	rm -f $@
	PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -no_init -exit $(LAYOUT_DIR)/picture.tcl
	test -s $@
endif

# ECO HAND-OFF VIEWS
# The hand-off rules run again on the ECO's work folder. The -o options keep
# the sub-make from rebuilding the ECO's layout by the mainline flow rules, which
# would start from a routed database that the ECO does not have.
ECO_HANDOFF_DIR := $(LAYOUT_PROJECT_DIR)/build/eco/handoff
ECO_ON_LAYOUT = $(MAKE) --no-print-directory LAYOUT_WORK_DIR=$(ECO_WORK_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	SPARES_USED=$(ECO_SPARES_USED) \
	-o $(ECO_RESULTS_DIR)/5_route.odb -o $(ECO_WORK_DIR)/stamps/final.sha256

.PHONY: eco-handoff eco-checks eco-scan-check eco-xcheck eco-placed-check eco-mutant-proofs eco-targets eco-signoff

eco-handoff: eco-final
	$(ECO_ON_LAYOUT) flow-handoff

# ECO CHECKS
# Scan shift through the ECO's chains, whose lengths the edit step reports,
# the four-state reset check of the patched RTL, and the placed-design check
# of the ECO's layout against the released floorplan.
eco-checks: eco-scan-check eco-xcheck eco-placed-check eco-mutant-proofs eco-spares-check eco-model-test eco-check-cases eco-cases-check

eco-scan-check: eco-final
	$(MAKE) --no-print-directory scan-check-eco SCAN_NETLIST=$(ECO_FINAL_NETLIST) \
		SCAN_LOG=$(ECO_DIR)/edits_report.txt CHECKS_DIR=$(ECO_DIR)/checks SPARES_USED=$(ECO_SPARES_USED)

eco-xcheck: eco-tree
	$(MAKE) --no-print-directory xcheck XCHECK_RTL_DIR=$(ECO_TREE)/rtl CHECKS_DIR=$(ECO_DIR)/checks

# The two mutant proofs again, on the patched finder and frame control.
eco-mutant-proofs: eco-tree
	cd $(ECO_TREE) && sh tests/mutants/prove.sh noise_steady design
	cd $(ECO_TREE) && sh tests/mutants/prove.sh finder_pair mutant

eco-placed-check: eco-final $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --routed --floorplan $(FLOORPLAN_DEF) --placed $(ECO_FINAL_DEF) \
		--lef $(LAYOUT_LEFS) --config $(LAYOUT_DIR)/config.mk --limits signoff/lory_aoa.limits.toml \
		$(if $(ECO_SPARES_USED),--spares-used $(ECO_SPARES_USED))

# ECO SIGN-OFF
ECO_CONFIG := signoff/$(TOP)_eco.toml

eco-signoff: eco-synth eco-final eco-handoff eco-checks
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-targets: eco-synth
	$(MAKE) --no-print-directory targets TARGETS_DIR=$(ECO_DIR)/targets TARGETS_SIGNOFF=build/signoff/$(TOP)_eco \
		TARGETS_NETLIST=$(ECO_SYNTH_NETLIST) TARGETS_SYNTH_SETTINGS=$(ECO_SYNTH_DIR)/settings.txt \
		TARGETS_DEF=$(ECO_FINAL_DEF) SPARES_USED=$(ECO_SPARES_USED)

# ECO NETS
# Slew, load and worst setup path of every net that the change touched, at the slow corner on
# sign-off's parasitics of the ECO's run.
ECO_NETS_SPEF ?= build/signoff/$(TOP)_eco/parasitics/slow_1p08V_125C.spef
ECO_NETS_SESSION ?= build/signoff/$(TOP)_eco/timing/func/slow_1p08V_125C

.PHONY: eco-nets
eco-nets: $(ECO_FINAL_DEF) $(ECO_EDITS)
	test -s $(ECO_NETS_SPEF)
	ECO_NETS_REPORT=$(ECO_DIR)/edits_report.txt NETS_LEFS="$(LAYOUT_LEFS)" NETS_DEF=$(ECO_FINAL_DEF) \
		NETS_SESSION=$(ECO_NETS_SESSION) NETS_SPEF=$(ECO_NETS_SPEF) NETS_SDC=constraints/func.sdc NETS_OUT=$(ECO_DIR)/nets.tsv \
		openroad -no_init -exit scripts/eco_nets.tcl > $(ECO_DIR)/nets.log 2>&1 || { tail -5 $(ECO_DIR)/nets.log; exit 1; }
	grep -v none $(ECO_DIR)/nets.tsv | sort -t $$'\t' -k 5 -g | head -6
