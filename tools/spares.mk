# SPARE CELL MAPPING
# A metal-only change is mapped onto the spare cells' kinds alone. Included after eco/eco.mk,
# which names the files and the kinds.
$(ECO_LOGIC_NETLIST): $(ECO_LOGIC) tools/spare_synth.tcl
	@mkdir -p $(@D)
	$(SYNTH) tools/spare_synth.tcl top $(ECO_LOGIC_TOP) file $(ECO_LOGIC) netlist $@ kinds "$(SPARE_KINDS)" \
	    > $(@D)/floor_logic.log 2>&1 || { tail -20 $(@D)/floor_logic.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(@D)/floor_logic.log
