SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := lory_aoa
CONFIG := signoff/$(TOP).toml
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tools/checks.mk

# The layout reads the synthesized netlist by its absolute path.
$(LAYOUT_NETLIST): $(SYNTH_NETLIST) ;


.PHONY: help cases check-cases model-test bench mutants coverage early floorplan-check placed-equiv power-sources handoff ci signoff

help:
	@echo "make model-test check-cases bench mutants coverage xcheck synth flow-place floorplan-check placed-equiv scan-check early ci signoff"

# MODEL AND CASES
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/lory_model.py tests/cases/*/

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

# PLACED DESIGN
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out build/signoff/early

floorplan-check: flow-check

# The placed netlist, with its scan flops and repair buffers, is proved equal to the RTL.
PLACED_NETLIST := build/flow/$(TOP)_placed.v

$(PLACED_NETLIST): $(PLACED_DEF)
	NETLIST_DATABASE=$(LAYOUT_RESULTS_DIR)/3_place.odb NETLIST_VERILOG=$@ \
		$(OPENROAD_EXE) -no_init -exit flow/write_netlist.tcl

placed-equiv: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST)

# The scan checks read the netlists that the layout writes.
scan-check-placed: $(PLACED_NETLIST)
scan-check-final: $(FINAL_NETLIST)

# CONTINUOUS INTEGRATION
ci: model-test check-cases bench mutants coverage xcheck synth flow-place floorplan-check placed-equiv scan-check-placed early

# HAND-OFF VIEWS
handoff: flow-handoff

# SIGN-OFF
# The chip's TopMetal2 straps feed the grid where they cross ours; the feed points follow
# the final layout.
power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) signoff/$(TOP).power.toml

signoff: flow-final power-sources handoff
	$(MAKE) --no-print-directory xcheck scan-check floorplan-check
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
