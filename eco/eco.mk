# Release 1.1: the change to the RTL, model and testbench is a set of patches, applied to
# a copy of the released sources under the build folder. The tree keeps release 1.0.1's
# sources, so that its layout still rebuilds.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/bench.patch)
ECO_TREE := rtl model tb
ECO_TREE_FILES := $(shell find $(ECO_TREE) -type f)

# Each patch must apply exactly, with no offset fuzz, to the released files
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_TREE_FILES) eco/eco.mk
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREE) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -F0 -N --no-backup-if-mismatch < $$patch > $(ECO_BUILD)/patch.log 2>&1; \
	  status=$$?; sed 's/^/  /' $(ECO_BUILD)/patch.log; [ $$status -eq 0 ] || exit 1; \
	done
	@for list in part top; do sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/$$list.f > $(ECO_SRC)/$$list.f; done
	@touch $@

eco-src: $(ECO_SRC)/.applied

.PHONY: eco-src
