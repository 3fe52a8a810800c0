# Release 1.2: STICKY kept through a core reset and a refused START. Its patches go onto
# a copy of their own, after release 1.1's, and its ECO starts from release 1.1's routed
# top in a build root of its own, $(ECO2_BUILD). Nothing of release 1.2 is written into
# release 1.1's copy or build root.

ECO2_BUILD := $(BUILD)/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_TOP := $(ECO2_BUILD)/fmt_top
ECO2_PATCHES := $(ECO_PATCHES) eco/rtl-1.2.patch $(wildcard eco/model-1.2.patch) $(wildcard eco/bench-1.2.patch)
ECO2_LISTS = $(ECO2_SRC)/part.f $(ECO2_SRC)/top.f

$(ECO2_SRC)/.applied: FORCE
	+@scripts/patched_copy.sh $(ECO2_SRC) $(ECO2_PATCHES)

eco2-src: $(ECO2_SRC)/.applied

# The partition of release 1.0.1, and the top's scan chains and supply taps
$(ECO2_BUILD)/fmt_part:
	@mkdir -p $(ECO2_BUILD)
	ln -sfn ../fmt_part $@

$(ECO2_TOP)/scan_chains.txt $(ECO2_TOP)/power_sources.toml: $(ECO2_TOP)/%: FORCE | $(BUILD)/fmt_top/%
	@mkdir -p $(@D)
	@cmp -s $(BUILD)/fmt_top/$* $@ || cp $(BUILD)/fmt_top/$* $@

ECO2_BENCH = $(ECO2_SRC)/rtl/common/fmt_pkg.sv $(addprefix $(ECO2_SRC)/,$(shell cat tb/bench.f))
eco2_make = $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) ROUTED_fmt_top=13_eco \
  RTL_LIST_fmt_top="$(ECO2_LISTS)" CHECK_RTL_LISTS="$(ECO2_LISTS)" \
  ACTIVITY_BENCH="$(ECO2_BENCH)" XPROP_NETLISTS="$(ECO2_BUILD)/fmt_part/synth.v $(ECO2_TOP)/final.v"

# The twice-patched RTL resynthesized: the reference of the ECO's equivalence
$(ECO2_TOP)/synth.v: $(ECO2_SRC)/.applied $(ECO2_BUILD)/fmt_part FORCE
	@$(eco2_make) $@

eco2-synth: $(ECO2_TOP)/synth.v

# The ECO stage on release 1.1's routed top
ECO2_STAGE_FILES := flow/setup.tcl flow/kit.tcl flow/timing.tcl flow/eco_queries.tcl flow/func_eco2.tcl flow/fmt_top.tcl \
  flow/fmt_top_eco2.tcl $(PNR_HOOKS) $(wildcard constraints/fmt_top_*.sdc)
ECO2_STAGE_INPUTS := $(ECO_TOP)/12_eco.odb $(BUILD)/fmt_part/fmt_part.lef \
  $(BUILD)/fmt_part/fmt_part_slow.lib $(BUILD)/fmt_part/fmt_part_fast.lib

$(ECO2_TOP)/13_eco.sum: FORCE | $(ECO2_STAGE_INPUTS)
	+@mkdir -p $(@D)
	+@{ echo '$(PNR_VERSION)'; cat $(ECO2_STAGE_FILES); md5sum $(ECO2_STAGE_INPUTS) | cut -d' ' -f1; } \
	  | md5sum > $@.new
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO2_TOP)/13_eco.odb: $(ECO2_TOP)/13_eco.sum | $(ECO2_STAGE_INPUTS)
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk sets it))
	@mkdir -p $(@D)/logs
	@echo "fmt_top 13_eco"
	@LEVEL=fmt_top RESULTS_DIR=$(@D) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) STRICT_CONSTRAINTS=$(STRICT_CONSTRAINTS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(fmt_top_SDC) MODE_SDC_FILES="$(fmt_top_MODE_SDCS)" CORNERS="slow fast" \
	  INPUT_DB=$(ECO_TOP)/12_eco.odb OUTPUT_DB=$@ PNR_HOOKS=$(PNR_HOOKS) \
	  /usr/bin/time -f "13_eco: %e s, %M kB" \
	  $(PNR) flow/func_eco2.tcl > $(@D)/logs/13_eco.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/13_eco.log; exit 1; }
	@grep -h '^func_eco2:' $(@D)/logs/13_eco.log
	@tail -n 1 $(@D)/logs/13_eco.log

eco2-route: $(ECO2_TOP)/13_eco.odb
eco2-layout: $(ECO2_TOP)/13_eco.odb $(ECO2_BUILD)/fmt_part $(ECO2_TOP)/scan_chains.txt $(ECO2_TOP)/power_sources.toml \
    $(ECO2_TOP)/synth.v
	@$(eco2_make) gds-top views-top

eco2-activity: eco2-src $(ECO2_BUILD)/fmt_part
	@$(eco2_make) activity

# Both ECO equivalences, then every own check on release 1.2's layout
eco2-signoff-scripts: eco2-layout
	@status=0; $(MAKE) --no-print-directory equiv-eco || status=1; \
	  $(MAKE) --no-print-directory equiv-eco2 || status=1; \
	  $(eco2_make) -k signoff-scripts || status=1; exit $$status

eco2-%: eco2-layout
	@$(eco2_make) $*

# The core reset's shortest paths to the STICKY view at the edge that asserts it, at both
# corners with the ECO's extraction (a report for the run record, not a pass or fail)
$(ECO2_TOP)/sticky_reset_paths.rpt.inputs: FORCE | $(ECO2_TOP)/13_eco.odb
	$(call input_sums,$(ECO2_TOP)/13_eco.odb $(ECO2_TOP)/final.spef sta/sticky_reset_paths.tcl flow/setup.tcl \
	  flow/kit.tcl flow/timing.tcl $(fmt_top_SDC),fmt_top design)

$(ECO2_TOP)/sticky_reset_paths.rpt: $(ECO2_TOP)/sticky_reset_paths.rpt.inputs
	@LEVEL=fmt_top RESULTS_DIR=$(@D) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$(fmt_top_SDC) CORNERS="slow fast" INPUT_DB=$(ECO2_TOP)/13_eco.odb SPEF=$(ECO2_TOP)/final.spef \
	  $(PNR) sta/sticky_reset_paths.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@grep -v '^\[INFO' $@.log > $@
	@grep -E 'slack|Corner' $@

eco2-reset-paths: $(ECO2_TOP)/sticky_reset_paths.rpt

# Close view of the change: the new gate beside the view's load logic, with the five nets
# that were routed again in red
ECO2_WINDOW := 700 860 920 1030
ECO2_NETS := eco_sticky_load_out|_01372_|_03156_|u_axi_regs[.]start_pulse|net3328

$(eval $(call layout_picture,$(ECO2_TOP)/change.png,fmt_top,$(ECO2_TOP)/13_eco.odb,1400,routed,$(ECO2_WINDOW),$(ECO2_NETS)))

runs/fmt_top_eco2-change.png: FORCE | $(ECO2_TOP)/change.png
	$(call copy_changed,$(ECO2_TOP)/change.png)

.PHONY: eco2-src eco2-synth eco2-route eco2-layout eco2-activity eco2-signoff-scripts eco2-reset-paths
