# Release 2.0: the 2.5 Gb/s grade, with the core clock at 156.25 MHz. Both levels are laid
# out anew from release 1.2's twice-patched RTL, in a build root of their own, with the
# grade's own constraints (constraints/2g5) and layout settings (flow/2g5). Nothing of the
# grade is written into the copies, build roots or configurations of releases 1.0.1 to 1.2.

GRADE_BUILD := $(BUILD)/2g5
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(ECO2_PATCHES) $(wildcard grade/rtl-2g5.patch) $(wildcard grade/bench-2g5.patch)
GRADE_LISTS = $(GRADE_SRC)/part.f $(GRADE_SRC)/top.f
GRADE_BENCH = $(GRADE_SRC)/rtl/common/fmt_pkg.sv $(addprefix $(GRADE_SRC)/,$(shell cat tb/bench.f))

# The grade's core period, read from its functional constraints, so that the activity runs
# and the checks that read them take the clock that sign-off times
GRADE_PERIOD_NS := $(shell sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' constraints/2g5/fmt_top_func.sdc)

$(GRADE_SRC)/.applied: FORCE
	+@scripts/patched_copy.sh $(GRADE_SRC) $(GRADE_PATCHES)

grade-src: $(GRADE_SRC)/.applied

grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SETTINGS_DIR=flow/2g5 CONSTRAINTS_DIR=constraints/2g5 \
  RTL_LIST_fmt_part="$(GRADE_SRC)/part.f" RTL_LIST_fmt_top="$(GRADE_LISTS)" CHECK_RTL_LISTS="$(GRADE_LISTS)" \
  ACTIVITY_BENCH="$(GRADE_BENCH)" LIMITS_SUFFIX=_2g5

# The released pin placement that the grade's layouts keep: release 1.0.1's partition and
# release 1.2's top, whose pins are those of release 1.0.1's top
grade-pins: $(BUILD)/fmt_part/11_eco.odb $(BUILD)/eco2/fmt_top/13_eco.odb
	python3 scripts/pins_from_def.py $(BUILD)/fmt_part/11_eco.def "release 1.0.1's routed partition" \
	  > flow/2g5/fmt_part_pins.tcl
	python3 scripts/pins_from_def.py $(BUILD)/eco2/fmt_top/13_eco.def "release 1.2's routed top" \
	  > flow/2g5/fmt_top_pins.tcl

grade-synth: grade-src
	@$(grade_make) synth-part synth-top

# Trial: both levels placed. The top reads the partition's views, which come from its routed layout.
grade-trial: grade-src
	@$(grade_make) place-part
	@$(grade_make) views-part place-top

grade-layout: grade-src
	@$(grade_make) gds-part views-part gds-top views-top

grade-activity: grade-src
	@$(grade_make) activity

grade-signoff-scripts: grade-layout
	@$(grade_make) -k signoff-scripts

grade-%: grade-src
	@$(grade_make) $*

.PHONY: grade-src grade-pins grade-synth grade-trial grade-layout grade-activity grade-signoff-scripts
