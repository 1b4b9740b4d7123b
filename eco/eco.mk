# RELEASE 1.1 ECO
# The frozen design stays as it is. The ECO's RTL, testbench, model and case
# changes are patches in eco/, applied in name order to a copy of the tree in
# build/eco/tree, which is rebuilt when a patch or a copied file changes.
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell git ls-files rtl tb model tests/cases 2>/dev/null || find rtl tb model tests/cases -type f)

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
	for patch in $(ECO_PATCHES); do (cd $(ECO_TREE) && git apply --whitespace=nowarn $(CURDIR)/$$patch) || exit 1; done
	cp $< $@

.PHONY: eco-stamps-check
eco-stamps-check:
