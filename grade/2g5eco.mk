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

grade_eco_make = $(MAKE) --no-print-directory BUILD=$(GRADE_ECO_BUILD) SETTINGS_DIR=flow/2g5 CONSTRAINTS_DIR=constraints/2g5 \
  ROUTED_fmt_top=12_eco RTL_LIST_fmt_part="$(GRADE_ECO_SRC)/part.f" RTL_LIST_fmt_top="$(GRADE_ECO_LISTS)" \
  CHECK_RTL_LISTS="$(GRADE_ECO_LISTS)" ACTIVITY_BENCH="$(GRADE_ECO_BENCH)" LIMITS_SUFFIX=_2g5 \
  XPROP_NETLISTS="$(GRADE_ECO_BUILD)/fmt_part/synth.v $(GRADE_ECO_TOP)/final.v"

# The patched RTL resynthesized: the reference of the ECO's equivalence
$(GRADE_ECO_TOP)/synth.v: $(GRADE_ECO_SRC)/.applied $(GRADE_ECO_BUILD)/fmt_part FORCE
	@$(grade_eco_make) $@

grade-eco-synth: $(GRADE_ECO_TOP)/synth.v

.PHONY: grade-eco-src grade-eco-synth
