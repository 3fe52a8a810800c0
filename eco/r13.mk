# Release 1.3 of the 2.2 Gb/s grade: clk_axi from a clock gate in place of the test clock
# mux. Its copy is release 1.2's with eco/rtl-1.3.patch and its tests, and its top is laid
# out anew from that copy at 7.272 ns on release 1.2's outline and pins, in a build root
# of its own, $(R13_BUILD). The root rebuilds release 1.0.1's partition from the same
# sources and settings, so that no step of this root writes into another's.

R13_BUILD := $(BUILD)/r13
R13_SRC := $(R13_BUILD)/src
R13_TOP := $(R13_BUILD)/fmt_top
R13_PATCHES := $(ECO2_PATCHES) eco/rtl-1.3.patch $(wildcard eco/model-1.3.patch) $(wildcard eco/bench-1.3.patch)
R13_LISTS = $(R13_SRC)/part.f $(R13_SRC)/top.f
R13_BENCH = $(R13_SRC)/rtl/common/fmt_pkg.sv $(addprefix $(R13_SRC)/,$(shell cat tb/bench.f))

$(R13_SRC)/.applied: FORCE
	+@scripts/patched_copy.sh $(R13_SRC) $(R13_PATCHES)

r13-src: $(R13_SRC)/.applied

r13_make = $(MAKE) --no-print-directory BUILD=$(R13_BUILD) SETTINGS_DIR=flow/r13 CONSTRAINTS_DIR=constraints/r13 \
  RTL_LIST_fmt_top="$(R13_LISTS)" CHECK_RTL_LISTS="$(R13_LISTS)" ACTIVITY_BENCH="$(R13_BENCH)" \
  XPROP_NETLISTS="$(R13_BUILD)/fmt_part/synth.v $(R13_TOP)/final.v"

r13-synth: r13-src
	@$(r13_make) synth-part synth-top

r13-layout: r13-src
	@$(r13_make) gds-part views-part gds-top views-top

$(R13_BUILD)/fmt_top/11_eco.odb: r13-src FORCE
	@$(r13_make) $@

r13-activity: r13-src
	@$(r13_make) activity

# The rebuilt partition against release 1.0.1's, the top's equivalence with its RTL, then
# every own check on the new top
r13-signoff-scripts: r13-layout
	@status=0; $(MAKE) --no-print-directory r13-same-partition || status=1; \
	  $(MAKE) --no-print-directory r13-equiv-top || status=1; \
	  $(r13_make) -k signoff-scripts || status=1; exit $$status

r13-same-partition: r13-layout gds-part
	@scripts/same_layout.sh $(BUILD)/fmt_part $(R13_BUILD)/fmt_part fmt_part

r13-%: r13-src
	@$(r13_make) $*

# The hand-off of the 2.2 Gb/s grade: release 1.3's top with the partition of release
# 1.0.1, and the verdicts of every configuration of the grade. The 2.5 Gb/s grade's goes
# into a folder of its own.
handoff: handoff-2g2 handoff-2g5

handoff-2g2: r13-layout
	@$(r13_make) HANDOFF=$(BUILD)/handoff HANDOFF_SIGNOFF=$(BUILD)/signoff \
	  HANDOFF_VERDICTS="$(SIGNOFF_CONFIGS_2g2)" \
	  HANDOFF_ORIGINS='fmt_part {the partition of release 1.0.1 (build/fmt_part, rebuilt byte for byte in build/r13/fmt_part), signed off as fmt_part} fmt_top {the top of release 1.3 (build/r13/fmt_top), laid out anew at 7.272 ns from release 1.2'"'"'s twice-patched RTL with clk_axi from a clock gate, signed off as fmt_top_r13}' \
	  handoff-folder

.PHONY: r13-src r13-synth r13-layout r13-activity r13-signoff-scripts r13-same-partition handoff handoff-2g2

# Picture of the new top in runs/
runs/fmt_top_r13-routed.png: FORCE
	@$(r13_make) $(R13_TOP)/routed.png
	$(call copy_changed,$(R13_TOP)/routed.png)
