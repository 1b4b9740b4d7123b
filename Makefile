SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := lory_aoa
CONFIG ?= signoff/$(TOP).toml
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

# Spares that a metal-only change took into use, in the list its edit step
# writes. The spare checks of the final report, the scan trace, the targets
# and the hand-off constraints then take them off the spare counts and check
# them under their new names. Empty for a layout built from synthesis.
SPARES_USED ?=

# GRADES
# GRADE=150 builds the 150 MHz grade (clk at 6.667 ns in func) and GRADE=133 the released clock,
# each with its synthesis and layout in build/grade_GRADE, so that the builds in build/synth and
# build/flow stay as they are. The constraints read the period from CLK_PERIOD_NS, which may
# also be set alone.
GRADE ?=
GRADE_PERIOD_133 := 7.518
GRADE_PERIOD_150 := 6.667

ifneq ($(GRADE),)
ifeq ($(GRADE_PERIOD_$(GRADE)),)
$(error GRADE must be 133 or 150)
endif
CLK_PERIOD_NS := $(GRADE_PERIOD_$(GRADE))
GRADE_DIR := build/grade_$(GRADE)
SYNTH_DIR := $(GRADE_DIR)/synth
LAYOUT_WORK_DIR := $(CURDIR)/$(GRADE_DIR)/flow
LAYOUT_NETLIST := $(CURDIR)/$(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST := $(GRADE_DIR)/flow/$(TOP)_placed.v
PLACED_PICTURE ?= $(CURDIR)/$(GRADE_DIR)/$(TOP)_placed.png
FINAL_PICTURE ?= $(CURDIR)/$(GRADE_DIR)/$(TOP).png
endif

ifneq ($(CLK_PERIOD_NS),)
export CLK_PERIOD_NS
endif

# LAYOUTS
# LAYOUT=nw builds the derivative layout, an L notched at the north-west, from the same
# synthesized netlist and constraints, with its own floorplan hooks in flow/nw, its build in
# build/nw and its sign-off configurations. Mainline's layout, with the north-east notch, is the
# default and keeps build/flow.
# LAYOUT=cir512 builds the cost-down chip, whose three 512-word CIR SRAMs each hold two antennas.
# Its RTL is mainline's with LORY_CIR512 defined, synthesized into build/cir512/synth, and its
# floorplan hooks are in flow/cir512.
LAYOUT ?=
ifneq ($(LAYOUT),)
ifeq ($(filter $(LAYOUT),nw cir512),)
$(error LAYOUT must be nw, cir512 or empty)
endif
ifneq ($(GRADE),)
$(error the derivative layouts have no grade build: set LAYOUT or GRADE, not both)
endif
LAYOUT_NAME := $(TOP)_$(LAYOUT)
LAYOUT_BUILD := build/$(LAYOUT)
LAYOUT_WORK_DIR := $(CURDIR)/$(LAYOUT_BUILD)/flow
LAYOUT_CONFIG := $(CURDIR)/flow/$(LAYOUT)/config.mk
LAYOUT_OWN_FILES := $(wildcard $(CURDIR)/flow/$(LAYOUT)/*.tcl) $(LAYOUT_CONFIG)
PLACED_PICTURE := $(CURDIR)/runs/$(LAYOUT_NAME)_placed.png
FINAL_PICTURE := $(CURDIR)/runs/$(LAYOUT_NAME).png
PLACED_NETLIST := $(LAYOUT_BUILD)/flow/$(TOP)_placed.v
HANDOFF_DIR := $(CURDIR)/$(LAYOUT_BUILD)/handoff
CONFIG := signoff/$(LAYOUT_NAME).toml
CONFIG_150 := signoff/$(LAYOUT_NAME)_150.toml
LAYOUT_SUFFIX := _$(LAYOUT)
LAYOUT_LIMITS := $(CURDIR)/signoff/$(LAYOUT_NAME).limits.toml
SCAN_LOG := $(LAYOUT_BUILD)/flow/logs/ihp-sg13g2/$(TOP)/base/3_3_place_gp.log
SCAN_FLOW_DIR := $(LAYOUT_BUILD)/flow
CHECKS_DIR := $(LAYOUT_BUILD)/checks
ifeq ($(LAYOUT),nw)
LAYOUT_NOTCH := north-west
endif
ifeq ($(LAYOUT),cir512)
SYNTH_DIR := $(LAYOUT_BUILD)/synth
LAYOUT_NETLIST := $(CURDIR)/$(SYNTH_DIR)/$(TOP).v
SYNTH_DEFINES := LORY_CIR512
SYNTH_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SYNTH_MEMORIES := lory_sram_512x32 lory_sram_256x48
SYNTH_INSTANCES := u_cir01 u_cir23 u_cir45 u_steer0 u_steer1
EQUIV_DIR := $(LAYOUT_BUILD)/equiv
# The placed check holds the chip to its own plan, its own clock hook reruns the flow from the
# clock tree, and the grade tables name its SRAMs and give their reads at both corners.
LAYOUT_PLAN := cir512
LAYOUT_OWN_CTS_FILES := $(CURDIR)/flow/cir512/clock_finish.tcl
LAYOUT_OWN_FILES := $(filter-out $(LAYOUT_OWN_CTS_FILES),$(LAYOUT_OWN_FILES))
GRADE_TIMING_ENV := TIMING_MACROS="$(SYNTH_MACROS)" TIMING_WRAPPERS="$(SYNTH_INSTANCES)" TIMING_SRAM_READS=1
# Its notch is mainline's, so its hand-off SDCs name the chip in their title line.
HANDOFF_TITLE := Lory-AOA cost-down chip
endif
else
LAYOUT_NAME := $(TOP)
LAYOUT_SUFFIX :=
endif

# RTL FILES
# Each memory set reads its own CIR SRAM wrapper and leaves the other out.
ifeq ($(LAYOUT),cir512)
RTL_FILES := $(filter-out rtl/lory_sram_256x32.sv,$(sort $(wildcard rtl/*.sv)))
else
RTL_FILES := $(filter-out rtl/lory_sram_512x32.sv,$(sort $(wildcard rtl/*.sv)))
endif

# The base layout is synthesized and built at the 150 MHz grade's period, and the same layout
# is signed off at both clocks. CLK_PERIOD_NS alone sets the period of the checks that time it.
LAYOUT_PERIOD_NS := $(or $(GRADE_PERIOD_$(GRADE)),$(GRADE_PERIOD_150))

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tools/checks.mk
include eco/eco.mk
include tools/spares.mk

# The layout reads the synthesized netlist by its absolute path.
$(LAYOUT_NETLIST): $(SYNTH_NETLIST) ;


.PHONY: ci-nw ci-cir512 help cases check-cases cases-check sram-window-check grade-design-check model-test bench mutants coverage early floorplan-check placed-equiv final-equiv equiv-faults power-sources handoff ci signoff mutant-proofs abstract-check bench-150

help:
	@echo "make model-test check-cases bench mutants coverage xcheck synth flow-place floorplan-check placed-equiv scan-check early ci signoff targets"

# MODEL AND CASES
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/lory_model.py tests/cases/*/

# The committed cases must be the generator's output: it writes a copy into build/ to compare.
cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py --output build/cases > build/cases.log
	diff -r -x README.rst tests/cases build/cases

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

# The bench at the 150 MHz grade's clock, under its own configuration.
CONFIG_150 ?= signoff/$(TOP)_150.toml

bench-150:
	$(SIGNOFF) run $(CONFIG_150) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench_150

# The SRAM read window that make targets holds, on offsets inside and outside it.
sram-window-check:
	python3 tests/targets/sram_window.py

# The grade's description differs from design.json in clk's period alone, and the cost-down chip's
# pair differs the same way.
grade-design-check:
	python3 scripts/check_grade_design.py design.json design_150.json 6.667
	python3 scripts/check_grade_design.py design_cir512.json design_cir512_150.json 6.667

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# PLACED DESIGN
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out build/signoff/early$(LAYOUT_SUFFIX)

floorplan-check: flow-check

# The placed netlist, with its scan flops and repair buffers, is proved equal to the RTL.
PLACED_NETLIST ?= build/flow/$(TOP)_placed.v

$(PLACED_NETLIST): $(PLACED_DEF)
	NETLIST_DATABASE=$(LAYOUT_RESULTS_DIR)/3_place.odb NETLIST_VERILOG=$@ \
		$(OPENROAD_EXE) -no_init -exit flow/write_netlist.tcl

placed-equiv: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST)

# The routed netlist, which the release hands over, is proved the same way, each layout's in a
# folder of its own. It needs the routed layout, so CI leaves it out.
final-equiv: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_DIR=build/equiv_final$(LAYOUT_SUFFIX)

# Planted faults in the placed netlist, one cell each, whose proofs must fail: in the cones of the
# CORDIC's x_reg[10] and turn_z, the search's real_a[10] and the finder's square_i_cross[5], all
# of them points that sign-off's RTL check leaves to random cycles. The instance names are those
# of the release's placed netlist. About 10 minutes each.
EQUIV_FAULTS := u_drift/_5630_,sg13g2_xnor2_1,sg13g2_nor2_1 u_drift/_6647_,sg13g2_nand2_1,sg13g2_nor2_1 \
	u_search/_14656_,sg13g2_nand2_1,sg13g2_nor2_1 u_finder/_6020_,sg13g2_nand2_1,sg13g2_nor2_1

equiv-faults: $(PLACED_NETLIST)
	missed=0; for fault in $(EQUIV_FAULTS); do \
	    $(MAKE) --no-print-directory equiv-fault EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_FAULT="$${fault//,/ }" \
	        EQUIV_DIR=build/equiv_faults/$$(echo $${fault%%,*} | tr / _) || missed=$$((missed + 1)); \
	done; echo "$$missed of $(words $(EQUIV_FAULTS)) planted faults missed"; test $$missed -eq 0

# The scan checks read the netlists that the layout writes.
scan-check-placed: $(PLACED_NETLIST)
scan-check-final: $(FINAL_NETLIST)

GRADE_TIMER ?= openroad

# CONSTRAINTS AS READ
# Each mode's SDC as the timer reads it on the synthesized netlist, written back as plain SDC
# beside the clocks' properties, at the period that CLK_PERIOD_NS or GRADE gives.
CONSTRAINTS_READ_DIR = $(or $(GRADE_DIR),build)/constraints
CONSTRAINTS_TIMER ?= sta

.PHONY: constraints-read grade-paths-routed

constraints-read: $(SYNTH_NETLIST) scripts/constraints_read.tcl
	mkdir -p $(CONSTRAINTS_READ_DIR)
	for mode in func shift flow; do \
		READ_NETLIST=$(SYNTH_NETLIST) READ_SDC=constraints/$$mode.sdc READ_OUT=$(CONSTRAINTS_READ_DIR)/$$mode \
			$(CONSTRAINTS_TIMER) -no_init -exit scripts/constraints_read.tcl > $(CONSTRAINTS_READ_DIR)/$$mode.log 2>&1 \
			|| { tail -5 $(CONSTRAINTS_READ_DIR)/$$mode.log; exit 1; }; \
	done
	cat $(CONSTRAINTS_READ_DIR)/func.clocks

# GRADE TRIAL PATHS
# The worst path of every unit and interface, setup at the slow corner and hold at the fast
# corner, under the functional constraints at the grade's period: on the placed layout with ideal
# clocks, and after the clock tree and its repair with the clocks propagated. GRADE_COMPARE names
# the paths folder of another grade, whose slack each table gives beside.
GRADE_PATHS_DIR ?= $(or $(GRADE_DIR),$(LAYOUT_BUILD),build)/paths
GRADE_COMPARE ?=
# A layout with other SRAMs names them and their wrappers to the timing script.
GRADE_TIMING_ENV ?=

.PHONY: grade-paths

# The same tables on the routed layout, with the parasitics of the grade's sign-off run. A layout
# with other SRAMs gets its SRAM reads at both corners here too.
GRADE_SIGNOFF ?= build/signoff/$(LAYOUT_NAME)_150

grade-paths-routed: scripts/grade_timing.tcl scripts/grade_paths.py
	rm -rf $(GRADE_PATHS_DIR)/routed
	mkdir -p $(GRADE_PATHS_DIR)
	$(GRADE_TIMING_ENV) CLK_PERIOD_NS=$(GRADE_PERIOD_150) TIMING_DEF=$(GRADE_SIGNOFF)/layout/final.def TIMING_TREE=1 \
		TIMING_SPEF_SLOW=$(GRADE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		TIMING_SPEF_FAST=$(GRADE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		TIMING_SDC=constraints/func.sdc TIMING_OUT=$(GRADE_PATHS_DIR)/routed \
		$(GRADE_TIMER) -no_init -threads $(SIGNOFF_CORES) -exit scripts/grade_timing.tcl \
		> $(GRADE_PATHS_DIR)/routed.log 2>&1 || { tail -5 $(GRADE_PATHS_DIR)/routed.log; exit 1; }
	for side in max min; do \
		python3 scripts/grade_paths.py --side $$side $(GRADE_PATHS_DIR)/routed > $(GRADE_PATHS_DIR)/routed_$$side.tsv || exit 1; \
	done

# SCAN ENABLE PATHS
# Every endpoint that scan_en reaches in shift mode, by capturing clock and pin kind, with the
# worst setup at the slow corner and hold at the fast corner, on the routed layout with each
# grade's sign-off parasitics. SCAN_EN_SDC may name another shift constraint file to compare.
SCAN_EN_DIR = $(or $(LAYOUT_BUILD),build)/scan_enable
SCAN_EN_SDC ?= constraints/shift.sdc
SCAN_EN_SIGNOFF_150 ?= build/signoff/$(LAYOUT_NAME)_150
SCAN_EN_SIGNOFF_133 ?= build/signoff/$(LAYOUT_NAME)
SCAN_EN_SPEF_slow := slow_1p08V_125C.spef
SCAN_EN_SPEF_fast := fast_1p32V_m40C.spef
SCAN_EN_DELAY_slow := max
SCAN_EN_DELAY_fast := min

.PHONY: scan-enable-paths

scan-enable-paths: tests/review/scan_enable_paths.tcl $(SCAN_EN_SDC)
	rm -rf $(SCAN_EN_DIR)
	mkdir -p $(SCAN_EN_DIR)
	$(foreach grade,150 133,$(foreach corner,slow fast,\
	CLK_PERIOD_NS=$(GRADE_PERIOD_$(grade)) REVIEW_LEFS="$(LAYOUT_LEFS)" REVIEW_LIBS="$(HANDOFF_LIBS_$(corner))" \
		REVIEW_DEF=$(SCAN_EN_SIGNOFF_$(grade))/layout/final.def \
		REVIEW_SPEF=$(SCAN_EN_SIGNOFF_$(grade))/parasitics/$(SCAN_EN_SPEF_$(corner)) \
		REVIEW_SDC=$(SCAN_EN_SDC) REVIEW_DELAY=$(SCAN_EN_DELAY_$(corner)) \
		$(GRADE_TIMER) -no_init -threads $(SIGNOFF_CORES) -exit tests/review/scan_enable_paths.tcl \
		> $(SCAN_EN_DIR)/$(grade)_$(corner).log 2>&1 || { tail -5 $(SCAN_EN_DIR)/$(grade)_$(corner).log; exit 1; }; \
	grep -q '^SCAN_EN ' $(SCAN_EN_DIR)/$(grade)_$(corner).log || { echo "no scan_en figures in $(grade)_$(corner)"; exit 1; }; \
	sed -n 's/^SCAN_EN /$(grade) $(corner) /p' $(SCAN_EN_DIR)/$(grade)_$(corner).log;))

grade-paths: $(PLACED_DEF) $(CTS_DEF) scripts/grade_timing.tcl scripts/grade_paths.py
	rm -rf $(GRADE_PATHS_DIR)
	mkdir -p $(GRADE_PATHS_DIR)
	for stage in placed cts; do \
		def=$(PLACED_DEF); tree=0; \
		if [ $$stage = cts ]; then def=$(CTS_DEF); tree=1; fi; \
		$(GRADE_TIMING_ENV) TIMING_DEF=$$def TIMING_TREE=$$tree TIMING_SDC=constraints/func.sdc TIMING_OUT=$(GRADE_PATHS_DIR)/$$stage \
			$(GRADE_TIMER) -no_init -threads $(SIGNOFF_CORES) -exit scripts/grade_timing.tcl \
			> $(GRADE_PATHS_DIR)/$$stage.log 2>&1 || { tail -5 $(GRADE_PATHS_DIR)/$$stage.log; exit 1; }; \
		for side in max min; do \
			python3 scripts/grade_paths.py --side $$side $(GRADE_PATHS_DIR)/$$stage \
				$(if $(GRADE_COMPARE),--compare $(GRADE_COMPARE)/$$stage) > $(GRADE_PATHS_DIR)/$${stage}_$$side.tsv || exit 1; \
		done; \
	done

# The same tables after global routing, with the parasitics of the global routes. Those are held
# only in the router's own database, which its own timer reads.
GRADE_GRT_TIMER ?= $(OPENROAD_EXE)

.PHONY: grade-paths-grt

grade-paths-grt: $(LAYOUT_RESULTS_DIR)/5_1_grt.odb scripts/grade_timing.tcl scripts/grade_paths.py
	rm -rf $(GRADE_PATHS_DIR)/grt
	mkdir -p $(GRADE_PATHS_DIR)
	$(GRADE_TIMING_ENV) TIMING_DB=$< TIMING_TREE=1 TIMING_SDC=constraints/func.sdc TIMING_OUT=$(GRADE_PATHS_DIR)/grt \
		$(GRADE_GRT_TIMER) -no_init -threads $(SIGNOFF_CORES) -exit scripts/grade_timing.tcl \
		> $(GRADE_PATHS_DIR)/grt.log 2>&1 || { tail -5 $(GRADE_PATHS_DIR)/grt.log; exit 1; }
	for side in max min; do \
		python3 scripts/grade_paths.py --side $$side $(GRADE_PATHS_DIR)/grt \
			$(if $(GRADE_COMPARE),--compare $(GRADE_COMPARE)/grt) > $(GRADE_PATHS_DIR)/grt_$$side.tsv || exit 1; \
	done

# CONTINUOUS INTEGRATION
ci: model-test check-cases cases-check sram-window-check grade-design-check bench bench-150 mutants coverage xcheck gate-checks mutant-proofs synth flow-place floorplan-check placed-equiv scan-check-placed early ci-nw ci-cir512

# The derivative layout from the same synthesized netlist, to placement and its early sign-off.
ci-nw: synth
	$(MAKE) --no-print-directory LAYOUT=nw flow-place floorplan-check scan-check-placed early

# The cost-down chip's bench at both clocks, synthesis and reset check, its placement and the
# placement's checks.
ci-cir512:
	$(MAKE) --no-print-directory LAYOUT=cir512 bench bench-150 synth xcheck flow-place floorplan-check scan-check-placed early

# HAND-OFF VIEWS
handoff: flow-handoff

# SIGN-OFF
# The chip's TopMetal2 straps feed the grid where they cross ours; the feed points follow
# the final layout.
power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) signoff/$(LAYOUT_NAME).power.toml

# The three layouts are built one after the other, and their own checks run. The six
# configurations (each layout at both clocks) then judge them, each with SIGNOFF_CORES threads,
# mainline's and the derivative's four side by side and then the cost-down chip's pair, and the
# targets are held for each layout at both clocks. Mainline's function checks (reset check, clock
# gate checks, mutant proofs) cover the derivative, which holds the same design, and the
# comparison with the released abstract is mainline's alone. The cost-down chip's RTL is its own,
# so its reset check and clock gate checks run too.
signoff: flow-final power-sources handoff
	$(MAKE) --no-print-directory LAYOUT=nw flow-final power-sources handoff
	$(MAKE) --no-print-directory LAYOUT=cir512 flow-final power-sources handoff
	$(MAKE) --no-print-directory xcheck scan-check floorplan-check gate-checks mutant-proofs abstract-check
	$(MAKE) --no-print-directory LAYOUT=nw scan-check floorplan-check
	$(MAKE) --no-print-directory LAYOUT=cir512 xcheck scan-check floorplan-check gate-checks
	$(MAKE) --no-print-directory -j 4 signoff-133 signoff-150 signoff-nw-133 signoff-nw-150
	$(MAKE) --no-print-directory -j 2 signoff-cir512-133 signoff-cir512-150
	$(MAKE) --no-print-directory -j 4 targets CLK_PERIOD_NS=$(GRADE_PERIOD_133)
	$(MAKE) --no-print-directory -j 4 targets CLK_PERIOD_NS=$(GRADE_PERIOD_150)
	$(MAKE) --no-print-directory -j 4 LAYOUT=nw targets CLK_PERIOD_NS=$(GRADE_PERIOD_133)
	$(MAKE) --no-print-directory -j 4 LAYOUT=nw targets CLK_PERIOD_NS=$(GRADE_PERIOD_150)
	$(MAKE) --no-print-directory -j 4 LAYOUT=cir512 targets CLK_PERIOD_NS=$(GRADE_PERIOD_133)
	$(MAKE) --no-print-directory -j 4 LAYOUT=cir512 targets CLK_PERIOD_NS=$(GRADE_PERIOD_150)

.PHONY: signoff-133 signoff-150 signoff-nw-133 signoff-nw-150 signoff-cir512-133 signoff-cir512-150

signoff-nw-133 signoff-nw-150: signoff-nw-%:
	$(MAKE) --no-print-directory LAYOUT=nw signoff-$*

signoff-cir512-133 signoff-cir512-150: signoff-cir512-%:
	$(MAKE) --no-print-directory LAYOUT=cir512 signoff-$*

signoff-133:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff_133$(LAYOUT_SUFFIX).log 2>&1; \
		status=$$?; tail -40 build/signoff_133$(LAYOUT_SUFFIX).log; exit $$status

signoff-150:
	$(SIGNOFF) run $(CONFIG_150) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > build/signoff_150$(LAYOUT_SUFFIX).log 2>&1; \
		status=$$?; tail -40 build/signoff_150$(LAYOUT_SUFFIX).log; exit $$status

# ABSTRACT AGAINST THE RELEASED ONE
# The chip's floorplan holds the released abstract: 1.2's, which release 1.3 kept, and which
# equals 1.1's in all but the pins' antenna figures. A new base must equal it in outline, pins,
# layers, shapes and obstructions. The antenna figures follow the routing, so sign-off's rebuilt
# check compares them with the base's own committed abstract.
RELEASED_ABSTRACT := handoff/lory_aoa_1.2.lef

abstract-check:
	python3 scripts/compare_abstract.py $(RELEASED_ABSTRACT) $(HANDOFF_DIR)/lory_aoa.lef

# MUTANT PROOFS
# The finder's threshold-ready mutant is equivalent to the design: the noise tap count changes
# only with finder_start, and under that the two finders' outputs are equal by induction.
mutant-proofs:
	sh tests/mutants/prove.sh noise_steady design
	sh tests/mutants/prove.sh finder_pair mutant
	sh tests/mutants/prove.sh search_once design
	sh tests/mutants/prove.sh frame_environment design
	sh tests/mutants/prove.sh frame_pair mutant

# TARGETS
# The targets that sign-off does not measure, read from the built design and from the sign-off
# run. Each TARGETS_ file may be pointed at another copy, and TARGETS_ONLY picks some of the
# groups size, spares, utilization, outline and timing. The timing reports come from sessions on
# sign-off's own layout, parasitics and Liberty, one for each mode and corner, unless
# TARGETS_TIMING names a folder of reports. At the 150 MHz grade's period, whether set by GRADE or
# CLK_PERIOD_NS, the step reads the sign-off run of the grade's configuration and keeps its
# sessions apart. The cost-down chip is held to its own plan: its SRAMs and their read windows,
# its routed utilization and its die area goal.
TARGETS_GRADE := $(if $(filter $(GRADE_PERIOD_150),$(CLK_PERIOD_NS)),_150)
TARGETS_DIR ?= build/targets$(LAYOUT_SUFFIX)$(TARGETS_GRADE)
TARGETS_SIGNOFF ?= build/signoff/$(LAYOUT_NAME)$(TARGETS_GRADE)
TARGETS_REPORT ?= $(TARGETS_SIGNOFF)/report.json
TARGETS_NETLIST ?= $(SYNTH_NETLIST)
TARGETS_SYNTH_SETTINGS ?= $(SYNTH_DIR)/settings.txt
TARGETS_FLOORPLAN_DEF ?= $(FLOORPLAN_DEF)
TARGETS_DEF ?= $(FINAL_DEF)
TARGETS_TIMING ?= $(TARGETS_DIR)/timing
TARGETS_ONLY ?=
TARGETS_RUN ?= commit $(or $(shell git rev-parse --short HEAD 2>/dev/null),not known), sign-off run $(abspath $(TARGETS_SIGNOFF))
# The cost-down chip's sessions report the read registers of its 512-word SRAMs apart, since the
# read window holds their clock and the skew budget the other registers.
TARGETS_LATE_READS ?= $(if $(filter cir512,$(LAYOUT_PLAN)),RM_IHPSG13_1P_512x32_c2_bm_bist)
TARGETS_SESSIONS := $(foreach mode,func shift,$(addprefix $(TARGETS_DIR)/timing/$(mode)_,\
	slow_1p08V_125C.rpt fast_1p32V_m40C.rpt))

.PHONY: targets

TARGETS_TIMED := $(and $(filter $(TARGETS_DIR)/timing,$(TARGETS_TIMING)),$(if $(TARGETS_ONLY),$(filter timing,$(TARGETS_ONLY)),all))

targets: $(if $(TARGETS_TIMED),$(TARGETS_SESSIONS))
	python3 -B scripts/check_targets.py --run "$(TARGETS_RUN)" --netlist $(TARGETS_NETLIST) \
		--synth-settings $(TARGETS_SYNTH_SETTINGS) --rtl rtl/$(TOP).sv --sizing runs/sizing.rst \
		--floorplan-def $(TARGETS_FLOORPLAN_DEF) --def $(TARGETS_DEF) --lef $(LAYOUT_LEFS) \
		--report $(TARGETS_REPORT) --timing $(TARGETS_TIMING) $(if $(TARGETS_ONLY),--only $(TARGETS_ONLY)) \
		$(if $(SPARES_USED),--spares-used $(SPARES_USED)) $(if $(CLK_PERIOD_NS),--clk-period $(CLK_PERIOD_NS))$(if $(LAYOUT_NOTCH), --notch $(LAYOUT_NOTCH))$(strip \
		)$(if $(LAYOUT_PLAN), --plan $(LAYOUT_PLAN) --limits signoff/$(LAYOUT_NAME).limits.toml)

# A session that cannot read sign-off's files leaves no report, which the check then fails.
# OpenROAD times them, as sign-off does: the router's timer takes the early clock arrival at an
# output's reference pin, which made func setup at the fast corner 39 ps lower than sign-off's.
TARGETS_TIMER ?= openroad

$(TARGETS_SESSIONS): $(TARGETS_DIR)/timing/%.rpt: $(wildcard $(TARGETS_REPORT)) scripts/tap_report.tcl
	@mkdir -p $(@D)
	rm -f $@
	name=$*; mode=$${name%%_*}; corner=$${name#*_}; \
	TAP_MODE=$$mode TAP_CORNER=$$corner TAP_SESSION=$(TARGETS_SIGNOFF)/timing/$$mode/$$corner \
		TAP_SPEF=$(TARGETS_SIGNOFF)/parasitics/$$corner.spef TAP_DEF=$(TARGETS_SIGNOFF)/layout/final.def \
		TAP_LEFS="$(LAYOUT_LEFS)" TAP_ROOT=$(CURDIR) TAP_SDC=constraints/$$mode.sdc TAP_REPORT=$(abspath $@) \
		$(if $(TARGETS_LATE_READS),TAP_LATE_READS="$(TARGETS_LATE_READS)" )$(TARGETS_TIMER) -no_init -threads 1 -exit scripts/tap_report.tcl > $(@:.rpt=.log) 2>&1 \
		|| tail -3 $(@:.rpt=.log)
