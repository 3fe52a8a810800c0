# Release 2.2 of the 2.5 Gb/s grade: clk_axi from a clock gate in place of the test clock
# mux. Its copy is release 2.1's with eco/rtl-1.3.patch and its tests, so the top carries
# release 2.1's STICKY change in its RTL, and the top is laid out anew from that copy at
# 6.4 ns with the grade's spare cells, on release 1.2's outline and pins, in a build root
# of its own, $(R22_BUILD). The root rebuilds the spare base's partition from the same
# sources and settings.

R22_BUILD := $(BUILD)/2g5r22
R22_SRC := $(R22_BUILD)/src
R22_TOP := $(R22_BUILD)/fmt_top
R22_PATCHES := $(GRADE_ECO_PATCHES) eco/rtl-1.3.patch $(wildcard grade/model-2.2.patch) $(wildcard grade/bench-2.2.patch)
R22_LISTS = $(R22_SRC)/part.f $(R22_SRC)/top.f
R22_BENCH = $(R22_SRC)/rtl/common/fmt_pkg.sv $(addprefix $(R22_SRC)/,$(shell cat tb/bench.f))

$(R22_SRC)/.applied: FORCE
	+@scripts/patched_copy.sh $(R22_SRC) $(R22_PATCHES)

r22-src: $(R22_SRC)/.applied

r22_make = $(MAKE) --no-print-directory BUILD=$(R22_BUILD) SETTINGS_DIR=flow/2g5r22 CONSTRAINTS_DIR=constraints/2g5r22 \
  DPLACE_INPUT=6_spares RTL_LIST_fmt_part="$(R22_SRC)/part.f" RTL_LIST_fmt_top="$(R22_LISTS)" \
  CHECK_RTL_LISTS="$(R22_LISTS)" ACTIVITY_BENCH="$(R22_BENCH)" LIMITS_SUFFIX=_2g5 \
  XPROP_NETLISTS="$(R22_BUILD)/fmt_part/synth.v $(R22_TOP)/final.v"

r22-synth: r22-src
	@$(r22_make) synth-part synth-top

r22-layout: r22-src
	@$(r22_make) gds-part views-part gds-top views-top

$(R22_BUILD)/fmt_top/11_eco.odb: r22-src FORCE
	@$(r22_make) $@

r22-activity: r22-src
	@$(r22_make) activity

# The rebuilt partition against the spare base's, the top's equivalence with its RTL and
# its spares, then every own check on the new top
r22-signoff-scripts: r22-layout
	@status=0; $(MAKE) --no-print-directory r22-same-partition || status=1; \
	  $(MAKE) --no-print-directory r22-equiv-top || status=1; \
	  $(MAKE) --no-print-directory $(R22_TOP)/spares_check.txt || status=1; \
	  $(r22_make) -k signoff-scripts || status=1; exit $$status

r22-same-partition: r22-layout grade-layout
	@scripts/same_layout.sh $(GRADE_BUILD)/fmt_part $(R22_BUILD)/fmt_part fmt_part

# Spares of the new top, by the grade's spare check
$(eval $(call spare_check,$(R22_TOP)/spares_check.txt,fmt_top,$(R22_TOP)/11_eco.def,$(R22_TOP)/11_eco.odb))

r22-%: r22-src
	@$(r22_make) $*

# The hand-off of the 2.5 Gb/s grade: release 2.2's top with the spare base's partition,
# and the grade's verdicts
handoff-2g5: r22-layout
	@$(r22_make) HANDOFF=$(BUILD)/handoff-2g5 HANDOFF_SIGNOFF=$(BUILD)/signoff \
	  HANDOFF_VERDICTS="$(SIGNOFF_CONFIGS_2g5)" \
	  HANDOFF_ORIGINS='fmt_part {the spare base partition of the 2.5 Gb/s grade (build/2g5/fmt_part, rebuilt byte for byte in build/2g5r22/fmt_part), laid out at 6.4 ns from release 1.2'"'"'s RTL with 288 spare cells, signed off as fmt_part_2g5} fmt_top {the top of release 2.2 (build/2g5r22/fmt_top), laid out anew at 6.4 ns with spare cells from release 2.1'"'"'s patched RTL with clk_axi from a clock gate, signed off as fmt_top_2g5_r22}' \
	  handoff-folder

.PHONY: r22-src r22-synth r22-layout r22-activity r22-signoff-scripts r22-same-partition handoff-2g5

# Picture of the new top in runs/
runs/fmt_top_2g5_r22-routed.png: FORCE
	@$(r22_make) $(R22_TOP)/routed.png
	$(call copy_changed,$(R22_TOP)/routed.png)
