# Release 2.0: the 2.5 Gb/s grade, with the core clock at 156.25 MHz. Both levels are laid
# out anew from release 1.2's twice-patched RTL, in a build root of their own, with the
# grade's own constraints (constraints/2g5) and layout settings (flow/2g5). Nothing of the
# grade is written into the copies, build roots or configurations of releases 1.0.1 to 1.2.

GRADE_BUILD := $(BUILD)/2g5
GRADE_SRC := $(GRADE_BUILD)/src
# Release 2.1's tests that hold for both of the grade's functions join the grade's copy
# after release 2.0's bench patch: the model decides what each read must give
GRADE_PATCHES := $(ECO2_PATCHES) $(wildcard grade/rtl-2g5.patch) $(wildcard grade/bench-2g5.patch) \
  $(wildcard grade/bench-2.1.patch)
GRADE_LISTS = $(GRADE_SRC)/part.f $(GRADE_SRC)/top.f
GRADE_BENCH = $(GRADE_SRC)/rtl/common/fmt_pkg.sv $(addprefix $(GRADE_SRC)/,$(shell cat tb/bench.f))

$(GRADE_SRC)/.applied: FORCE
	+@scripts/patched_copy.sh $(GRADE_SRC) $(GRADE_PATCHES)

grade-src: $(GRADE_SRC)/.applied

grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SETTINGS_DIR=flow/2g5 CONSTRAINTS_DIR=constraints/2g5 DPLACE_INPUT=6_spares \
  RTL_LIST_fmt_part="$(GRADE_SRC)/part.f" RTL_LIST_fmt_top="$(GRADE_LISTS)" CHECK_RTL_LISTS="$(GRADE_LISTS)" \
  ACTIVITY_BENCH="$(GRADE_BENCH)" LIMITS_SUFFIX=_2g5

# The released pin placement that the grade's layouts keep: release 1.0.1's partition and
# release 1.2's top, whose pins are those of release 1.0.1's top
grade-pins: $(BUILD)/fmt_part/11_eco.odb $(BUILD)/eco2/fmt_top/13_eco.odb
	python3 scripts/pins_from_def.py $(BUILD)/fmt_part/11_eco.def "release 1.0.1's routed partition" \
	  > flow/2g5/fmt_part_pins.tcl
	python3 scripts/pins_from_def.py $(BUILD)/eco2/fmt_top/13_eco.def "release 1.2's routed top" \
	  > flow/2g5/fmt_top_pins.tcl

# Release 1.2's routed layouts (release 1.0.1's partition and 1.2's top) timed with the
# grade's constraints at sign-off's slow extraction: where the time goes at 6.4 ns
define released_paths
$(GRADE_BUILD)/released/$(1)_paths.txt: $(2) scripts/sta/trial_paths.tcl scripts/sta/path_classes.py
	@mkdir -p $$(@D)
	@LEVEL=$(1) RESULTS_DIR=$$(@D) BLOCKS_DIR=$(3) THREADS=$(PNR_THREADS) STRICT_CONSTRAINTS=0 PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(2) SDC_FILE=constraints/2g5/$(1)_func.sdc CORNER=slow PROPAGATED=1 PATHS=$(TRIAL_PATHS) \
	  SPEF=$(dir $(2))parasitics/slow_1p08V_125C.spef REPORT=$$(@D)/$(1)_paths.rpt \
	  $(PNR) scripts/sta/trial_paths.tcl > $$(@D)/$(1)_paths.log 2>&1 || { tail -n 20 $$(@D)/$(1)_paths.log; exit 1; }
	@python3 scripts/sta/path_classes.py $$(@D)/$(1)_paths.rpt --limit $(TRIAL_LIMIT_NS) --srams "$(4)" --blocks "$(5)" > $$@.new
	@grep -h '^trial paths:' $$(@D)/$(1)_paths.log | tee -a $$@.new
	@mv $$@.new $$@
endef
$(eval $(call released_paths,fmt_part,$(BUILD)/fmt_part/11_eco.odb,$(BUILD),RM_IHPSG13_1P_256x64_c2_bm_bist,))
$(eval $(call released_paths,fmt_top,$(ECO2_TOP)/13_eco.odb,$(ECO2_BUILD),RM_IHPSG13_1P_256x48_c2_bm_bist,fmt_part))

grade-released-paths: $(GRADE_BUILD)/released/fmt_part_paths.txt $(GRADE_BUILD)/released/fmt_top_paths.txt

grade-synth: grade-src
	@$(grade_make) synth-part synth-top

# Trial: both levels placed and the classes of their worst paths. The top reads the
# partition's views, which come from its routed layout.
grade-trial: grade-src
	@$(grade_make) place-part
	@$(grade_make) views-part place-top
	@$(grade_make) trial-paths

# The grade's layouts that the main build reads (the equivalence checks in tools/), each made
# in the grade's build root. They are made one after another, so that two sub-makes never
# build the partition at once.
$(GRADE_BUILD)/fmt_part/6_gplace.odb: grade-src FORCE
	@$(grade_make) $@

$(GRADE_BUILD)/fmt_part/11_eco.odb: grade-src FORCE | $(GRADE_BUILD)/fmt_part/6_gplace.odb
	@$(grade_make) $@

$(GRADE_BUILD)/fmt_top/11_eco.odb: grade-src FORCE | $(GRADE_BUILD)/fmt_part/11_eco.odb
	@$(grade_make) $@

grade-layout: grade-src
	@$(grade_make) gds-part views-part gds-top views-top

grade-activity: grade-src
	@$(grade_make) activity

# The spare base's equivalences with release 1.2's RTL and the spare count of its routed
# levels. The own checks run on release 2.2's top, the grade's layout that goes out
grade-signoff-scripts: grade-layout
	@status=0; $(MAKE) --no-print-directory grade-equiv-part || status=1; \
	  $(MAKE) --no-print-directory grade-equiv-top || status=1; \
	  $(MAKE) --no-print-directory check-spares || status=1; exit $$status

# The grade's sign-off: the spare base's partition first, since both tops read its
# result, then side by side the spare base's top and release 2.2's top, whose [frozen]
# tables start at release 1.0.1's routed top, each with SIGNOFF_JOBS, then the grade's
# own checks and release 2.2's. Release 2.1's ECO stays outside (flow/flow.mk).
signoff-2g5: grade-layout route-top r22-layout
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/fmt_part_2g5.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff/fmt_part_2g5.status
	{ signoff run signoff/fmt_top_2g5.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/fmt_top_2g5.out 2>&1; \
	    echo $$? > $(BUILD)/signoff/fmt_top_2g5.status; } & \
	  { signoff run signoff/fmt_top_2g5_r22.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff/fmt_top_2g5_r22.out 2>&1; \
	    echo $$? > $(BUILD)/signoff/fmt_top_2g5_r22.status; } & \
	  wait; cat $(BUILD)/signoff/fmt_top_2g5.out $(BUILD)/signoff/fmt_top_2g5_r22.out
	$(MAKE) -k grade-signoff-scripts r22-signoff-scripts; echo $$? > $(BUILD)/signoff/scripts_2g5.status

grade-%: grade-src
	@$(grade_make) $*

# Pictures of the grade's routed levels in runs/
runs/%_2g5-routed.png: FORCE
	@$(grade_make) $(GRADE_BUILD)/$*/routed.png
	$(call copy_changed,$(GRADE_BUILD)/$*/routed.png)

grade-pictures: runs/fmt_part_2g5-routed.png runs/fmt_top_2g5-routed.png

.PHONY: grade-pictures grade-released-paths grade-src grade-pins grade-synth grade-trial grade-layout grade-activity grade-signoff-scripts signoff-2g5
