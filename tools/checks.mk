# PROJECT CHECKS
# Scan shift through every chain of a stitched netlist, and a four-state
# reset check of the RTL. Both run in the simulator of tools.mk.
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v
SRAM_MODELS := $(addprefix $(SRAM_MODEL_DIR)/,$(addsuffix .v,$(or $(SYNTH_MACROS),\
	RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist) RM_IHPSG13_1P_core_behavioral_bm_bist))
CHECK_SIM_OPTIONS := $(strip -DFUNCTIONAL $(addprefix -D,$(SYNTH_DEFINES)) --threads $(CHECKS_THREADS))

.PHONY: checks scan-check xcheck gate-checks $(addprefix xcheck-,four_state two_state_random)

checks: scan-check xcheck

# SCAN SHIFT
# scan-check-NAME takes $(TOP)_NAME.v of the layout's build unless SCAN_NETLIST names
# another netlist. The chain lengths come from the netlist, are compared with
# the stitch lines of the placement log, and drive the shift testbench.
# SCAN_LENGTHS_DIR may point the testbench at the lengths of another run.
# SPARES_USED names the spares taken into use, which must be chained.
SCAN_LOG ?= build/flow/logs/ihp-sg13g2/$(TOP)/base/3_3_place_gp.log
SCAN_SEED ?= 1
SCAN_TIMEOUT_S ?= 1800
SCAN_FLOW_DIR ?= build/flow
SCAN_NETLIST_FOR = $(or $(SCAN_NETLIST),$(SCAN_FLOW_DIR)/$(TOP)_$(1).v)

scan-check: scan-check-placed scan-check-final

define SCAN_TRACE
@mkdir -p $(CHECKS_DIR)/scan/$*
set -o pipefail; python3 scripts/scan_chains.py $(call SCAN_NETLIST_FOR,$*) \
    --models $(CELL_MODELS) $(SRAM_MODELS) --log $(SCAN_LOG) $(if $(SPARES_USED),--spares-used $(SPARES_USED)) \
    --out $(CHECKS_DIR)/scan/$*/scan_chains.svh | tee $(CHECKS_DIR)/scan/$*/chains.log
endef

# A netlist runs from X in four states, with the kit's cell models and
# without their timing.
define SCAN_SIM
@mkdir -p $(CHECKS_DIR)/scan/$*
set -o pipefail; timeout $(SCAN_TIMEOUT_S) $(SIM) $(CHECK_SIM_OPTIONS) -nospecify \
    +incdir+$(or $(SCAN_LENGTHS_DIR),$(CHECKS_DIR)/scan/$*) \
    --seed $(SCAN_SEED) --top scan_shift_tb \
    tests/scan/scan_shift_tb.sv $(call SCAN_NETLIST_FOR,$*) \
    $(addprefix -v ,$(CELL_MODELS) $(SRAM_MODELS)) \
    2>&1 | tee $(CHECKS_DIR)/scan/$*/sim.log
grep -q '^SCAN SHIFT PASSED' $(CHECKS_DIR)/scan/$*/sim.log
endef

scan-check-%:
	$(SCAN_TRACE)
	$(SCAN_SIM)

scan-chains-%:
	$(SCAN_TRACE)

scan-sim-%:
	$(SCAN_SIM)

# FOUR-STATE RESET CHECK
# The RTL runs once from X and once from a random two-state start of the
# design, a trial mode of the simulator. XCHECK_RTL_DIR may point at another
# copy of the RTL.
XCHECK_RTL_DIR ?= rtl
XCHECK_SEED ?= 1
XCHECK_TIMEOUT_S ?= 600
XCHECK_STARTS ?= four_state two_state_random

XCHECK_START_four_state :=
XCHECK_START_two_state_random = --two-state=random:$(XCHECK_SEED) --two-state-module $(TOP)

XCHECK_TARGETS := $(addprefix xcheck-,$(XCHECK_STARTS))

xcheck: $(XCHECK_TARGETS)

$(XCHECK_TARGETS): xcheck-%:
	@mkdir -p $(CHECKS_DIR)/xcheck
	set -o pipefail; timeout $(XCHECK_TIMEOUT_S) $(SIM) $(CHECK_SIM_OPTIONS) $(XCHECK_START_$*) \
	    --seed $(XCHECK_SEED) --top reset_xcheck_tb \
	    tests/xcheck/reset_xcheck_tb.sv $(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv)) \
	    $(addprefix -v ,$(CELL_MODELS) $(SRAM_MODELS)) \
	    2>&1 | tee $(CHECKS_DIR)/xcheck/$*.log
	grep -q '^RESET XCHECK PASSED' $(CHECKS_DIR)/xcheck/$*.log

# CLOCK GATE CHECKS
# Every bench run again, with a checker of the gated clocks bound in. A layout with a design
# description of its own (design_cir512.json) runs that one's bench, defines and files.
GATE_DESIGN ?= $(or $(wildcard design$(LAYOUT_SUFFIX).json),design.json)

gate-checks:
	DESIGN=$(GATE_DESIGN) SIM="$(SIM)" MODELS="$(CELL_MODELS) $(SRAM_MODELS)" sh tests/review/run_gate_checks.sh $(CHECKS_DIR)/gates
