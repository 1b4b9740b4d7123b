# HAND-OFF VIEWS
# The chip's views of the routed block, in build/handoff, those of the
# derivative layout in build/nw/handoff and those of the cost-down chip in
# build/cir512/handoff. Each Liberty model is written in a session of its own
# corner, from the functional constraints without the driving cell. The kit's
# extraction rules give one RC corner, so both corners get the same
# parasitics.
HANDOFF_DIR ?= $(LAYOUT_PROJECT_DIR)/build/handoff

# Each file name starts with the layout's name, lory_aoa for mainline's,
# lory_aoa_nw for the derivative's and lory_aoa_cir512 for the cost-down
# chip's, so that the sets cannot be mixed up. The macro, Liberty cell and
# module inside keep the design's name.
HANDOFF_NAME := $(or $(LAYOUT_NAME),lory_aoa)
HANDOFF_NOTCH := $(or $(LAYOUT_NOTCH),north-east)
HANDOFF_TITLE ?= Lory-AOA$(if $(LAYOUT), $(HANDOFF_NOTCH) layout)
HANDOFF_SCRIPTS_DIR := $(LAYOUT_DIR)/handoff
HANDOFF_DATABASE := $(LAYOUT_RESULTS_DIR)/6_final.odb
HANDOFF_SPEF := $(LAYOUT_RESULTS_DIR)/6_final.spef
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/$(HANDOFF_NAME)_model.sdc
HANDOFF_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIBS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/,$(or $(SYNTH_MACROS),\
	RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist))
HANDOFF_LIBS_slow := $(HANDOFF_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(addsuffix _slow_1p08V_125C.lib,$(HANDOFF_SRAM_LIBS))
HANDOFF_LIBS_fast := $(HANDOFF_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(addsuffix _fast_1p32V_m55C.lib,$(HANDOFF_SRAM_LIBS))
HANDOFF_RUN = $(if $(OPENROAD_EXE),,$(error OPENROAD_EXE is not set))$(OPENROAD_EXE) -no_init -exit
HANDOFF_OPENROAD ?= openroad
HANDOFF_STA ?= sta

# One SDC for each mode and corner, since the port budgets count from a
# register that is chosen at each corner, and one set for each grade of the
# layout: lory_aoa_MODE_CORNER.sdc at 133 MHz and lory_aoa_150_MODE_CORNER.sdc
# at 150 MHz (lory_aoa_nw_MODE_CORNER.sdc and so on for the derivative).
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_GRADES := 133 150
HANDOFF_PERIOD_133 := 7.518
HANDOFF_PERIOD_150 := 6.667
handoff_suffix = $(if $(filter 150,$(1)),_150)
HANDOFF_SDCS := $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_CASES:%=$(HANDOFF_DIR)/$(HANDOFF_NAME)$(call handoff_suffix,$(grade))_%.sdc))
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/sdc
HANDOFF_CONSTRAINTS := $(addprefix $(LAYOUT_PROJECT_DIR)/constraints/,common.sdc $(HANDOFF_MODES:%=%.sdc))
handoff_mode = $(firstword $(subst _, ,$*))
handoff_corner = $(lastword $(subst _, ,$*))

# INPUT STAMP
# Constraints and hand-off scripts remake every hand-off view when their
# content changes.
HANDOFF_INPUTS := $(call LAYOUT_STAMP,handoff)

$(HANDOFF_INPUTS): $(HANDOFF_CONSTRAINTS) $(LAYOUT_DIR)/handoff_sdc.py $(HANDOFF_SCRIPTS) \
		$(wildcard $(HANDOFF_SCRIPTS_DIR)/*) layout-stamps-check
	$(LAYOUT_STAMP_RECIPE)

# Mainline's released Liberty pair is timed at 133 MHz alone. The derivative
# and the cost-down chip get a pair for each grade: lory_aoa_nw_CORNER.lib at
# 133 MHz and lory_aoa_nw_150_CORNER.lib at 150 MHz, and the same for
# lory_aoa_cir512. The two grades' models are the same
# but for the library name, because the arcs and checks that the model holds
# do not depend on clk's period; only the sessions' slack reports differ.
HANDOFF_LIB_GRADES := 133 $(if $(LAYOUT),150)
HANDOFF_LIBERTY := $(foreach grade,$(HANDOFF_LIB_GRADES),\
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(HANDOFF_NAME)$(call handoff_suffix,$(grade))_%.lib))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_NAME),.gds .v .lef _slow.spef _fast.spef) $(HANDOFF_LIBERTY) \
	$(HANDOFF_SDCS)

# The abstract and the Liberty models are committed in handoff/ too. The
# first line, which names the tool that wrote them, is replaced by this one.
HANDOFF_STAMP := Written by make handoff from the routed layout; do not edit.

.PHONY: flow-handoff handoff-sdc-check handoff-lef-check

flow-handoff: $(HANDOFF_VIEWS) handoff-sdc-check
	ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(FINAL_GDS)
	mkdir -p $(@D)
	cp $< $@

# NETLIST
# Written from the routed database without fill. The antenna diodes stay in,
# so that the netlist holds every instance that the SPEF names.
$(HANDOFF_DIR)/$(HANDOFF_NAME).v: $(HANDOFF_DATABASE) $(HANDOFF_INPUTS)
	mkdir -p $(@D)
	rm -f $@
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_NETLIST=$@ \
		$(HANDOFF_RUN) $(HANDOFF_SCRIPTS_DIR)/netlist.tcl > $(HANDOFF_DIR)/$(HANDOFF_NAME)_netlist.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/$(HANDOFF_NAME)_netlist.log; rm -f $@; exit 1; }
	if grep -n "sg13g2_fill\|sg13g2_decap" $@; then rm -f $@; exit 1; fi
	test -s $@

$(HANDOFF_DIR)/$(HANDOFF_NAME)_slow.spef $(HANDOFF_DIR)/$(HANDOFF_NAME)_fast.spef: $(HANDOFF_DATABASE)
	test -s $(HANDOFF_SPEF)
	mkdir -p $(@D)
	cp $(HANDOFF_SPEF) $@

# CONSTRAINTS
# OpenROAD reads the routed DEF with the mode's own constraints at one
# corner, as sign-off does, and records the reference pins that the port
# budgets got, and the slack. It stands in for the router's timer, which
# takes the early clock arrival at a reference pin for an output's setup
# where OpenSTA takes the late one (0.1 ns apart on this block). The SDC is
# then written with these pins and every variable resolved, clk's period
# among them.
# rst_n is asynchronous in the functional mode and has a bound but no port
# delay, as sign-off wants it. check_setup counts such a port and its
# endpoints as unconstrained, so the hand-off SDC also gives it a delay of 0
# on clk, which the bound overrides.
HANDOFF_ASYNCHRONOUS := rst_n=clk

define HANDOFF_GRADE_RULES
$(HANDOFF_CHECK_DIR)$(2)/%_project.tsv: $(FINAL_DEF) $(HANDOFF_DATABASE) $(HANDOFF_INPUTS)
	mkdir -p $$(@D)
	rm -f $$@
	CLK_PERIOD_NS=$(3) HANDOFF_LEFS="$(LAYOUT_LEFS)" HANDOFF_LIBS="$$(HANDOFF_LIBS_$$(handoff_corner))" \
		HANDOFF_DEF=$(FINAL_DEF) HANDOFF_SPEF=$(HANDOFF_SPEF) \
		HANDOFF_MODE_SDC=$(LAYOUT_PROJECT_DIR)/constraints/$$(handoff_mode).sdc \
		SDC_FILE=$(LAYOUT_PROJECT_DIR)/constraints/$$(handoff_mode).sdc HANDOFF_FIGURES=$$@.partial \
		$(HANDOFF_OPENROAD) -no_init -exit $(HANDOFF_SCRIPTS_DIR)/reference.tcl > $$(@:.tsv=.log) 2>&1 \
		|| { tail -20 $$(@:.tsv=.log); rm -f $$@.partial; exit 1; }
	mv $$@.partial $$@

$(HANDOFF_DIR)/$(HANDOFF_NAME)$(2)_%.sdc: $(HANDOFF_CHECK_DIR)$(2)/%_project.tsv $(HANDOFF_INPUTS)
	CLK_PERIOD_NS=$(3) python3 $(LAYOUT_DIR)/handoff_sdc.py --references $$< --corner $$(handoff_corner) \
		$(addprefix --asynchronous ,$(HANDOFF_ASYNCHRONOUS)) \
		--title "$(HANDOFF_TITLE), $(1) MHz, mode $$(handoff_mode), $$(handoff_corner) corner. $(HANDOFF_STAMP)" \
		$(LAYOUT_PROJECT_DIR)/constraints/$$(handoff_mode).sdc $(LAYOUT_PROJECT_DIR)/constraints/common.sdc $$@

# OpenSTA reads each hand-off SDC on the hand-off netlist and SPEF. It must
# give no warning and a clean check_setup, and the same slack as the
# project's constraints on the routed layout, within 5 ps.
$(HANDOFF_CHECK_DIR)$(2)/%_handoff.tsv: $(HANDOFF_DIR)/$(HANDOFF_NAME)$(2)_%.sdc $(HANDOFF_DIR)/$(HANDOFF_NAME).v \
		$(HANDOFF_DIR)/$(HANDOFF_NAME)_slow.spef $(HANDOFF_DIR)/$(HANDOFF_NAME)_fast.spef $(HANDOFF_INPUTS)
	mkdir -p $$(@D)
	rm -f $$@
	HANDOFF_LIBS="$$(HANDOFF_LIBS_$$(handoff_corner))" HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_NAME).v \
		HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_NAME)_$$(handoff_corner).spef HANDOFF_SDC=$$< HANDOFF_FIGURES=$$@.partial \
		$(HANDOFF_STA) -no_init -exit $(HANDOFF_SCRIPTS_DIR)/check_sdc.tcl > $$(@:.tsv=.log) 2>&1 \
		|| { tail -20 $$(@:.tsv=.log); rm -f $$@.partial; exit 1; }
	mv $$@.partial $$@

HANDOFF_SDC_CHECKS += $(foreach case,$(HANDOFF_CASES),$(HANDOFF_CHECK_DIR)$(2)/$(case)_project.tsv \
	$(HANDOFF_CHECK_DIR)$(2)/$(case)_handoff.tsv)
HANDOFF_SDC_COMPARE += python3 $(HANDOFF_SCRIPTS_DIR)/compare_sdc.py --tolerance 0.005 \
	$(HANDOFF_CASES:%=$(HANDOFF_CHECK_DIR)$(2)/%) $$(if $$(SPARES_USED),--spares-used $$(abspath $$(SPARES_USED))) &&
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call HANDOFF_GRADE_RULES,$(grade),$(call handoff_suffix,$(grade)),$(HANDOFF_PERIOD_$(grade)))))

$(HANDOFF_MODEL_SDC): $(HANDOFF_INPUTS)
	mkdir -p $(@D)
	python3 $(LAYOUT_DIR)/handoff_sdc.py --drop set_driving_cell $(LAYOUT_PROJECT_DIR)/constraints/func.sdc \
		$(LAYOUT_PROJECT_DIR)/constraints/common.sdc $@

handoff-sdc-check: $(HANDOFF_SDC_CHECKS)
	$(HANDOFF_SDC_COMPARE) true

# TIMING MODELS
# A constraint that matches nothing is only a warning, so the log is
# searched for it. OpenSTA reads each model back. The model's constraints
# leave clk's period to CLK_PERIOD_NS, which each grade's sessions set.
define HANDOFF_LIBERTY_RULES
$(HANDOFF_DIR)/$(HANDOFF_NAME)$(1)_slow.lib $(HANDOFF_DIR)/$(HANDOFF_NAME)$(1)_fast.lib: $(HANDOFF_DIR)/$(HANDOFF_NAME)$(1)_%.lib: \
		$(HANDOFF_DATABASE) $(HANDOFF_MODEL_SDC) $(HANDOFF_INPUTS)
	rm -f $$@ $$@.model
	CLK_PERIOD_NS=$(2) HANDOFF_CORNER=$$* HANDOFF_LIBRARY=$$(basename $$(@F)) HANDOFF_LIBS="$$(HANDOFF_LIBS_$$*)" \
		HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_MODEL_SDC) \
		HANDOFF_LIBERTY=$$@.model $$(HANDOFF_RUN) $(LAYOUT_DIR)/handoff_timing.tcl > $$(@:.lib=.log) 2>&1 \
		|| { tail -20 $$(@:.lib=.log); rm -f $$@.model; exit 1; }
	if grep -H "WARNING STA-.* not found" $$(@:.lib=.log); then rm -f $$@.model; exit 1; fi
	test -s $$@.model
	sed -e '1i /* $(HANDOFF_STAMP) */' -e '1{/generated-by:/d;}' $$@.model > $$@
	rm $$@.model
	printf 'read_liberty %s\nputs "model [get_name [get_lib_cells */lory_aoa]]"\n' $$@ \
		| $(HANDOFF_STA) -no_init > $$(@:.lib=_read.log) 2>&1
	if grep -H -i "warning\|error" $$(@:.lib=_read.log) \
		|| ! grep -q "^model lory_aoa$$$$" $$(@:.lib=_read.log); then rm -f $$@; exit 1; fi
endef

$(foreach grade,$(HANDOFF_LIB_GRADES),$(eval $(call HANDOFF_LIBERTY_RULES,$(call handoff_suffix,$(grade)),$(HANDOFF_PERIOD_$(grade)))))

# ABSTRACT
# The abstract is read back and compared with the netlist's ports.
$(HANDOFF_DIR)/$(HANDOFF_NAME).lef: $(HANDOFF_DATABASE) $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_INPUTS)
	rm -f $@
	HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_LEF=$@ \
		$(HANDOFF_RUN) $(LAYOUT_DIR)/handoff_lef.tcl > $(HANDOFF_DIR)/$(HANDOFF_NAME)_lef.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/$(HANDOFF_NAME)_lef.log; rm -f $@; exit 1; }
	sed -i -e '1i # $(HANDOFF_STAMP)' -e '1{/generated-by:/d;}' $@
	HANDOFF_TECH_LEF=$(firstword $(LAYOUT_LEFS)) HANDOFF_LEF=$@ HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_NAME).v \
		HANDOFF_NOTCH=$(HANDOFF_NOTCH) $(HANDOFF_RUN) $(LAYOUT_DIR)/handoff_lef_check.tcl >> $(HANDOFF_DIR)/$(HANDOFF_NAME)_lef.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/$(HANDOFF_NAME)_lef.log; rm -f $@; exit 1; }
	tail -1 $(HANDOFF_DIR)/$(HANDOFF_NAME)_lef.log

# The abstract's check alone, on the abstract as built.
handoff-lef-check:
	HANDOFF_TECH_LEF=$(firstword $(LAYOUT_LEFS)) HANDOFF_LEF=$(HANDOFF_DIR)/$(HANDOFF_NAME).lef \
		HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_NAME).v HANDOFF_NOTCH=$(HANDOFF_NOTCH) \
		$(HANDOFF_RUN) $(LAYOUT_DIR)/handoff_lef_check.tcl

# RELEASED VIEWS
# A release commits its abstract, Liberty models and SDCs under handoff/ with its number in the
# name, copied from the views just built, and sign-off's rebuilt check compares each build with
# them. RELEASE names the release. The three layouts are released together, each from its own
# build: lory_aoa_RELEASE*.lef, .lib and .sdc from mainline's, lory_aoa_nw_RELEASE* from the
# derivative's and lory_aoa_cir512_RELEASE* from the cost-down chip's.
RELEASE ?=
HANDOFF_RELEASED := $(notdir $(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_LIBERTY) $(HANDOFF_SDCS))

.PHONY: handoff-release handoff-release-views

handoff-release:
	test -n "$(RELEASE)"
	$(MAKE) --no-print-directory LAYOUT= handoff-release-views
	$(MAKE) --no-print-directory LAYOUT=nw handoff-release-views
	$(MAKE) --no-print-directory LAYOUT=cir512 handoff-release-views

handoff-release-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_RELEASED))
	test -n "$(RELEASE)"
	for view in $(HANDOFF_RELEASED); do \
		cp $(HANDOFF_DIR)/$$view $(LAYOUT_PROJECT_DIR)/handoff/$${view/$(HANDOFF_NAME)/$(HANDOFF_NAME)_$(RELEASE)}; \
	done
