# TOOLS
SYNTH ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
SIM ?= poppy sim
VERILATE ?= poppy verilate
EQUIV ?= eqcheck
export OPENROAD_EXE

# DESIGN
TOP ?= lory_aoa
WINDOW_TAPS ?=
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# SYNTHESIS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium

# A memory set other than mainline's names its defines, SRAM cells, wrapper modules and placed
# wrapper instances. Left empty, synthesis keeps mainline's six CIR SRAMs and the settings list
# stays as it was.
SYNTH_DEFINES ?=
SYNTH_MACROS ?=
SYNTH_MEMORIES ?=
SYNTH_INSTANCES ?=
SYNTH_MEMORY_OPTIONS = $(strip $(if $(SYNTH_DEFINES),defines "$(SYNTH_DEFINES)") $(if $(SYNTH_MACROS),macros "$(SYNTH_MACROS)") \
	$(if $(SYNTH_MEMORIES),memories "$(SYNTH_MEMORIES)") $(if $(SYNTH_INSTANCES),instances "$(SYNTH_INSTANCES)"))

# EQUIVALENCE
EQUIV_DIR ?= build/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_BUDGET_S ?= 3600

.PHONY: synth equiv equiv-fault synth-settings

synth: $(SYNTH_NETLIST)

# The netlist is built again when a setting on the command line or an
# input's content changes, not its date. Both lists are rewritten only when
# they differ. The + lets make -n write them too, or it would take the
# netlist as out of date. The constraints take clk's period from
# CLK_PERIOD_NS, which synthesis gets from the layout's period, so the
# period joins the list.
SYNTH_PERIOD = $(if $(LAYOUT_PERIOD_NS), CLK_PERIOD_NS=$(LAYOUT_PERIOD_NS))
SYNTH_SETTINGS = $(TOP) $(WINDOW_TAPS) $(SYNTH_SDC) $(SYNTH_EFFORT) $(RTL_FILES)$(SYNTH_PERIOD)$(if $(SYNTH_MEMORY_OPTIONS), $(SYNTH_MEMORY_OPTIONS))
SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC) constraints/common.sdc

$(SYNTH_DIR)/settings.txt: synth-settings
	+@mkdir -p $(SYNTH_DIR)
	+@echo '$(SYNTH_SETTINGS)' | cmp -s - $@ || echo '$(SYNTH_SETTINGS)' > $@

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) synth-settings
	+@mkdir -p $(SYNTH_DIR)
	+@sha256sum $(sort $(SYNTH_INPUTS)) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/settings.txt
	$(if $(LAYOUT_PERIOD_NS),CLK_PERIOD_NS=$(LAYOUT_PERIOD_NS)) $(SYNTH) tools/synth.tcl top $(TOP) taps "$(WINDOW_TAPS)" sdc $(SYNTH_SDC) \
	    netlist $@ stages $(SYNTH_DIR)/stages reports $(SYNTH_DIR)/reports \
	    threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT) files "$(RTL_FILES)" \
	    $(SYNTH_MEMORY_OPTIONS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log
	@column -t $(SYNTH_DIR)/reports/units.tsv

equiv: $(EQUIV_NETLIST)
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" MACROS="$(SYNTH_MACROS)" DEFINES="$(SYNTH_DEFINES)" sh tools/equiv.sh $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) "$(WINDOW_TAPS)" \
	    $(EQUIV_BUDGET_S) $(RTL_FILES)

# PLANTED FAULT
# EQUIV_FAULT names an instance of EQUIV_NETLIST, its cell and a cell with the same pins to put in
# its place. The proof of that copy must end with a difference (1) or no answer (2). A refused
# netlist or a run that could not start (3 and over) fails the target like a pass does.
EQUIV_FAULT ?=

equiv-fault: $(EQUIV_NETLIST)
	@test -n "$(EQUIV_FAULT)" || { echo "EQUIV_FAULT: instance, cell, new cell"; exit 1; }
	@mkdir -p $(EQUIV_DIR)
	python3 scripts/swap_cell.py $(EQUIV_NETLIST) $(EQUIV_DIR)/fault.v $(EQUIV_FAULT)
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" MACROS="$(SYNTH_MACROS)" DEFINES="$(SYNTH_DEFINES)" sh tools/equiv.sh $(EQUIV_DIR)/fault.v $(SYNTH_DIR)/stages $(EQUIV_DIR)/run \
	    "$(WINDOW_TAPS)" $(EQUIV_BUDGET_S) $(RTL_FILES); status=$$?; \
	case $$status in \
	    1|2) echo "planted fault $(EQUIV_FAULT): no pass (exit $$status)";; \
	    0) echo "planted fault $(EQUIV_FAULT): the proof passed"; exit 1;; \
	    *) echo "planted fault $(EQUIV_FAULT): the run failed (exit $$status)"; exit 1;; \
	esac
