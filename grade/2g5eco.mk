# Release 2.1: the first metal-only ECO of the 2.5 Gb/s grade's spare base, which makes
# an AXI reset clear STICKY. Its copy is the grade's copy with release 2.1's RTL and model
# patches, in a build root of its own, $(GRADE_ECO_BUILD). Nothing of release 2.1's ECO is
# written into the grade's copy or build root.

GRADE_ECO_BUILD := $(BUILD)/2g5eco
GRADE_ECO_SRC := $(GRADE_ECO_BUILD)/src
GRADE_ECO_TOP := $(GRADE_ECO_BUILD)/fmt_top
GRADE_ECO_PATCHES := $(GRADE_PATCHES) grade/rtl-2.1.patch $(wildcard grade/model-2.1.patch)
GRADE_ECO_LISTS = $(GRADE_ECO_SRC)/part.f $(GRADE_ECO_SRC)/top.f
GRADE_ECO_BENCH = $(GRADE_ECO_SRC)/rtl/common/fmt_pkg.sv $(addprefix $(GRADE_ECO_SRC)/,$(shell cat tb/bench.f))

$(GRADE_ECO_SRC)/.applied: FORCE
	+@scripts/patched_copy.sh $(GRADE_ECO_SRC) $(GRADE_ECO_PATCHES)

grade-eco-src: $(GRADE_ECO_SRC)/.applied

# The spare base's partition, and the top's scan chains and supply taps
$(GRADE_ECO_BUILD)/fmt_part:
	@mkdir -p $(GRADE_ECO_BUILD)
	ln -sfn ../2g5/fmt_part $@

$(GRADE_ECO_TOP)/scan_chains.txt $(GRADE_ECO_TOP)/power_sources.toml: $(GRADE_ECO_TOP)/%: FORCE | $(GRADE_BUILD)/fmt_top/%
	@mkdir -p $(@D)
	@cmp -s $(GRADE_BUILD)/fmt_top/$* $@ || cp $(GRADE_BUILD)/fmt_top/$* $@

grade_eco_make = $(MAKE) --no-print-directory BUILD=$(GRADE_ECO_BUILD) SETTINGS_DIR=flow/2g5 CONSTRAINTS_DIR=constraints/2g5 DPLACE_INPUT=6_spares \
  ROUTED_fmt_top=12_eco RTL_LIST_fmt_part="$(GRADE_SRC)/part.f" RTL_LIST_fmt_top="$(GRADE_ECO_LISTS)" \
  CHECK_RTL_LISTS="$(GRADE_ECO_LISTS)" ACTIVITY_BENCH="$(GRADE_ECO_BENCH)" LIMITS_SUFFIX=_2g5 \
  XPROP_NETLISTS="$(GRADE_ECO_BUILD)/fmt_part/synth.v $(GRADE_ECO_TOP)/final.v" \
  CAPTURE_INVERTED=$(CAPTURE_INVERTED_2g5eco)
# The ECO's list of flops that store their register's complement; the capture check seen to
# fail without it runs with CAPTURE_INVERTED_2g5eco= (empty)
CAPTURE_INVERTED_2g5eco ?= $(GRADE_ECO_TOP)/inverted_registers.txt

# The patched RTL resynthesized: the reference of the ECO's equivalence
$(GRADE_ECO_TOP)/synth.v: $(GRADE_ECO_SRC)/.applied $(GRADE_ECO_BUILD)/fmt_part FORCE
	@$(grade_eco_make) $@

grade-eco-synth: $(GRADE_ECO_TOP)/synth.v

.PHONY: grade-eco-src grade-eco-synth

# The ECO stage on the spare base's routed top
GRADE_ECO_STAGE_FILES := flow/setup.tcl flow/kit.tcl flow/timing.tcl flow/eco_queries.tcl flow/spare_eco.tcl \
  flow/2g5/fmt_top.tcl flow/2g5/fmt_top_eco.tcl $(PNR_HOOKS) $(wildcard constraints/2g5/fmt_top_*.sdc)
GRADE_ECO_STAGE_INPUTS := $(GRADE_BUILD)/fmt_top/11_eco.odb $(GRADE_BUILD)/fmt_part/fmt_part.lef \
  $(GRADE_BUILD)/fmt_part/fmt_part_slow.lib $(GRADE_BUILD)/fmt_part/fmt_part_fast.lib

$(GRADE_ECO_TOP)/12_eco.sum: FORCE | $(GRADE_ECO_STAGE_INPUTS)
	+@mkdir -p $(@D)
	+@{ echo '$(PNR_VERSION)'; cat $(GRADE_ECO_STAGE_FILES); md5sum $(GRADE_ECO_STAGE_INPUTS) | cut -d' ' -f1; } \
	  | md5sum > $@.new
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(GRADE_ECO_TOP)/12_eco.odb: $(GRADE_ECO_TOP)/12_eco.sum | $(GRADE_ECO_STAGE_INPUTS) $(GRADE_ECO_BUILD)/fmt_part
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk sets it))
	@mkdir -p $(@D)/logs
	@echo "fmt_top 12_eco"
	@LEVEL=fmt_top RESULTS_DIR=$(@D) BLOCKS_DIR=$(GRADE_ECO_BUILD) THREADS=$(PNR_THREADS) STRICT_CONSTRAINTS=$(STRICT_CONSTRAINTS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS_DIR=flow/2g5 SDC_FILE=constraints/2g5/fmt_top_func.sdc \
	  MODE_SDC_FILES="constraints/2g5/fmt_top_shift.sdc" CORNERS="slow fast" \
	  INPUT_DB=$(GRADE_BUILD)/fmt_top/11_eco.odb OUTPUT_DB=$@ PNR_HOOKS=$(PNR_HOOKS) \
	  /usr/bin/time -f "12_eco: %e s, %M kB" \
	  $(PNR) flow/spare_eco.tcl > $(@D)/logs/12_eco.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/12_eco.log; exit 1; }
	@grep -h '^spare_eco:' $(@D)/logs/12_eco.log
	@tail -n 1 $(@D)/logs/12_eco.log

grade-eco-route: $(GRADE_ECO_TOP)/12_eco.odb
grade-eco-layout: $(GRADE_ECO_TOP)/12_eco.odb $(GRADE_ECO_BUILD)/fmt_part $(GRADE_ECO_TOP)/scan_chains.txt \
    $(GRADE_ECO_TOP)/power_sources.toml $(GRADE_ECO_TOP)/synth.v
	@$(grade_eco_make) gds-top views-top

grade-eco-%: grade-eco-layout
	@$(grade_eco_make) $*

.PHONY: grade-eco-route grade-eco-layout

# Close view of the change: the four nets that were routed again in red, and the spare
# inverter, the flag's flop and the two gates whose pins moved framed
GRADE_ECO_WINDOW := 890 825 1000 890
GRADE_ECO_NETS := eco_sticky_frozen_next|_04420_|u_axi_regs[.]sticky_frozen|spare_axi_regs_low0
GRADE_ECO_CELLS := ^(spare_axi_regs_01|u_axi_regs[.]sticky_frozen.*|_07204_|_08422_)$$

$(GRADE_ECO_TOP)/change.png: $(GRADE_ECO_TOP)/12_eco.odb scripts/layout_picture.sh scripts/layout_picture.py grade/2g5eco.mk
	@LEVEL=fmt_top SETTINGS_DIR=flow/2g5 PLATFORM_DIR=$(PLATFORM_DIR) BLOCKS_DIR=$(GRADE_ECO_BUILD) \
	  scripts/layout_picture.sh $(GRADE_ECO_TOP)/12_eco.def $@ 1400 routed "$(GRADE_ECO_WINDOW)" '$(GRADE_ECO_NETS)' \
	  '$(GRADE_ECO_CELLS)'

runs/fmt_top_2g5_eco-change.png: FORCE | $(GRADE_ECO_TOP)/change.png
	$(call copy_changed,$(GRADE_ECO_TOP)/change.png)
