# Release 1.1: the change to the RTL, model and testbench is a set of patches, applied to
# a copy of the released sources under the build folder. The tree keeps release 1.0.1's
# sources, so that its layout still rebuilds. The ECO's layout and every view and check of
# it live in a build root of their own, $(ECO_BUILD), beside a link to the 1.0.1 partition.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_TOP := $(ECO_BUILD)/fmt_top
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch) $(wildcard eco/bench.patch)
ECO_LISTS = $(ECO_SRC)/part.f $(ECO_SRC)/top.f

# The copy is made again when the content of a patch or of the released tree changes
$(ECO_SRC)/.applied: FORCE
	+@scripts/patched_copy.sh $(ECO_SRC) $(ECO_PATCHES)

eco-src: $(ECO_SRC)/.applied

# The ECO's build root: the partition of release 1.0.1, and the top's scan chains and
# supply taps, which the ECO leaves as they are
$(ECO_BUILD)/fmt_part:
	@mkdir -p $(ECO_BUILD)
	ln -sfn ../fmt_part $@

$(ECO_TOP)/scan_chains.txt $(ECO_TOP)/power_sources.toml: $(ECO_TOP)/%: FORCE | $(BUILD)/fmt_top/%
	@mkdir -p $(@D)
	@cmp -s $(BUILD)/fmt_top/$* $@ || cp $(BUILD)/fmt_top/$* $@

# Make in the ECO's build root, with the patched sources
ECO_BENCH = $(ECO_SRC)/rtl/common/fmt_pkg.sv $(addprefix $(ECO_SRC)/,$(shell cat tb/bench.f))
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ROUTED_fmt_top=12_eco \
  RTL_LIST_fmt_top="$(ECO_LISTS)" CHECK_RTL_LISTS="$(ECO_LISTS)" \
  ACTIVITY_BENCH="$(ECO_BENCH)" XPROP_NETLISTS="$(ECO_BUILD)/fmt_part/synth.v $(ECO_TOP)/final.v"

# The patched RTL resynthesized: the reference of the ECO's equivalence
$(ECO_TOP)/synth.v: $(ECO_SRC)/.applied $(ECO_BUILD)/fmt_part FORCE
	@$(eco_make) $@

eco-synth: $(ECO_TOP)/synth.v

# The ECO stage on the routed top of release 1.0.1. It reruns when the content of its
# scripts, settings, constraints or input database changes.
ECO_STAGE_FILES := flow/setup.tcl flow/kit.tcl flow/timing.tcl flow/func_eco.tcl flow/fmt_top.tcl \
  flow/fmt_top_eco.tcl $(wildcard constraints/fmt_top_*.sdc)
ECO_STAGE_INPUTS := $(BUILD)/fmt_top/11_eco.odb $(BUILD)/fmt_part/fmt_part.lef \
  $(BUILD)/fmt_part/fmt_part_slow.lib $(BUILD)/fmt_part/fmt_part_fast.lib

$(ECO_TOP)/12_eco.sum: FORCE | $(ECO_STAGE_INPUTS)
	@mkdir -p $(@D)
	@{ echo '$(PNR_VERSION)'; cat $(ECO_STAGE_FILES); md5sum $(ECO_STAGE_INPUTS) | cut -d' ' -f1; } \
	  | md5sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_TOP)/12_eco.odb: $(ECO_TOP)/12_eco.sum | $(ECO_STAGE_INPUTS)
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk sets it))
	@mkdir -p $(@D)/logs
	@echo "fmt_top 12_eco"
	@LEVEL=fmt_top RESULTS_DIR=$(@D) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) STRICT_CONSTRAINTS=$(STRICT_CONSTRAINTS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(fmt_top_SDC) MODE_SDC_FILES="$(fmt_top_MODE_SDCS)" CORNERS="slow fast" \
	  INPUT_DB=$(BUILD)/fmt_top/11_eco.odb OUTPUT_DB=$@ \
	  /usr/bin/time -f "12_eco: %e s, %M kB" \
	  $(PNR) flow/func_eco.tcl > $(@D)/logs/12_eco.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/12_eco.log; exit 1; }
	@grep -h '^func_eco:' $(@D)/logs/12_eco.log
	@tail -n 1 $(@D)/logs/12_eco.log

# GDS and views of the ECO's top, with the partition's of release 1.0.1
eco-route: $(ECO_TOP)/12_eco.odb
eco-layout: $(ECO_TOP)/12_eco.odb $(ECO_BUILD)/fmt_part $(ECO_TOP)/scan_chains.txt $(ECO_TOP)/power_sources.toml \
    $(ECO_TOP)/synth.v
	@$(eco_make) gds-top views-top

# The project's own checks on the ECO's layout, activity first
eco-activity: eco-src $(ECO_BUILD)/fmt_part
	@$(eco_make) activity

# The equivalence of the ECO's netlist, then every own check of release 1.0.1 on the ECO
eco-signoff-scripts: eco-layout
	@status=0; $(MAKE) --no-print-directory equiv-eco || status=1; \
	  $(eco_make) -k signoff-scripts || status=1; exit $$status

eco-%: eco-layout
	@$(eco_make) $*

# Close view of the change: the three new gates beside the sequencer's logic, and the
# test-mode synchronizer, with the nets that were routed again in red
ECO_WINDOW := 720 880 960 1030
ECO_NETS := eco_.*|u_clock_reset[.]u_tap_reset[.]rst_n|u_clock_reset[.]u_test_mode_sync[.]data_out

$(eval $(call layout_picture,$(ECO_TOP)/change.png,fmt_top,$(ECO_TOP)/12_eco.odb,1400,routed,$(ECO_WINDOW),$(ECO_NETS)))

runs/fmt_top_eco-change.png: FORCE | $(ECO_TOP)/change.png
	$(call copy_changed,$(ECO_TOP)/change.png)

runs/fmt_top_eco-routed.png: eco-layout
	@$(eco_make) $(ECO_TOP)/routed.png
	$(call copy_changed,$(ECO_TOP)/routed.png)

.PHONY: eco-src eco-synth eco-route eco-layout eco-activity eco-signoff-scripts
