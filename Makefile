# Northwich-FMT build. The tool commands live in tools/tools.mk.

BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
# Layout settings and constraints of the grade being built; the 2.5 Gb/s grade names its own
SETTINGS_DIR ?= flow
CONSTRAINTS_DIR ?= constraints
export SETTINGS_DIR CONSTRAINTS_DIR

all: synth-part synth-top

# Kit views for synthesis at the slow corner
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := \
  $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
CELL_LEFS := \
  $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(KIT_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Levels
RTL_LIST_fmt_part := rtl/part.f
RTL_LIST_fmt_top := rtl/part.f rtl/top.f
SYNTH_SDC_fmt_part := $(CONSTRAINTS_DIR)/fmt_part_func.sdc
SYNTH_SDC_fmt_top := $(CONSTRAINTS_DIR)/fmt_top_func.sdc
SYNTH_BOXES_fmt_top := fmt_part

# Stage checkpoints
PART_SYNTH := $(BUILD)/fmt_part/synth.v
PART_FLOORPLAN := $(BUILD)/fmt_part/1_floorplan.odb
PART_GPLACE := $(BUILD)/fmt_part/6_gplace.odb
PART_PLACED := $(BUILD)/fmt_part/7_dplace.odb
TOP_SYNTH := $(BUILD)/fmt_top/synth.v
TOP_FLOORPLAN := $(BUILD)/fmt_top/1_floorplan.odb
TOP_GPLACE := $(BUILD)/fmt_top/6_gplace.odb
TOP_PLACED := $(BUILD)/fmt_top/7_dplace.odb
EQUIV_PART_NETLIST := $(BUILD)/fmt_part/equivalence_netlist.v

include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
include sim/owncheck.mk
include sta/owncheck.mk
include eco/eco.mk
include eco/eco2.mk
include grade/2g5.mk
include grade/2g5eco.mk
include grade/spares.mk
include eco/r13.mk
include grade/2g5r22.mk

# Synthesis reruns when the content of its inputs changes, not their dates. The sum of
# the inputs stands beside the netlist and is replaced only when it differs. Sums are
# worked out in a dry run too (+), so make -n shows only the steps that would run.
$(BUILD)/%/synth.sha256: FORCE
	+@mkdir -p $(@D)
	+@{ echo '$(SYNTH_VERSION)' $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEFS); \
	  for file in tools/synth.tcl $(RTL_LIST_$*) $$(sed -e 's@//.*@@' $(RTL_LIST_$*)) \
	    $(sort $(wildcard $(CONSTRAINTS_DIR)/$*_*.sdc)); do \
	    echo "$$file"; cat "$$file"; \
	  done; } | sha256sum > $@.new
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PRECIOUS: $(BUILD)/%/synth.sha256

# The later steps rerun on content as well. Each target depends on a stamp, mostly
# TARGET.inputs, with the sums of the files and settings that the step reads, and the
# upstream build files are order-only prerequisites of the stamp, so they are built first.
# A stamp's recipe is $(call input_sums,FILES,LEVEL ARRAYS,SETTINGS[,TARGET]): the files,
# a level and those of its setting arrays that the step reads (levels apart by ;), the
# settings on its command line, and the target where the stamp is named otherwise. Like
# the sums above, it runs in a dry run too.
input_sums = +@BUILD=$(BUILD) LEVEL_ARRAYS='$(2)' SETTINGS='$(subst ','\'',$(3))' \
  scripts/input_sums.sh $@ $(or $(4),$(basename $@)) $(1)

# A copy that is replaced only when its source differs
copy_changed = @mkdir -p $(@D) && cmp -s $(1) $@ || cp -v $(1) $@

synth-part: $(PART_SYNTH)
synth-top: $(TOP_SYNTH)

.PHONY: all synth-part synth-top FORCE
FORCE:

# Continuous integration: the sign-off command on sources (with the release 1.1 and 1.2
# patches applied for the ECOs' configurations, and the grade's copy for the 2.5 Gb/s
# grade), the partition's flow through global placement with its equivalence proof, the
# floorplan rules of both levels, the 2.5 Gb/s grade's flow through global placement of
# both levels, and early constraint checks on every level of both grades.
SIGNOFF_JOBS ?= 8
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
# The ECO configurations of releases 1.1, 1.2 and 2.1 (fmt_top_eco, fmt_top_eco2,
# fmt_top_2g5_eco) stay outside CI, as outside make signoff (flow/flow.mk)
CI_CONFIGS := fmt_part fmt_top fmt_top_r13 fmt_part_2g5 fmt_top_2g5 fmt_top_2g5_r22
CI_LAYOUT_TARGETS := ci-layout ci-layout-2g5 ci-layout-r13 ci-layout-r22
# The function checks of the six configurations all start at once beside the layout
# targets of both grades and of releases 1.3 and 2.2. Each top takes about half an hour of one core, so with fewer
# slots the last top to start runs on alone for minutes after the rest are done.
CI_PARALLEL ?= 10
CI_SIGNOFF_JOBS ?= 4

# The logs of an earlier run are removed first, so that only this run's logs can pass the
# check that follows the function jobs
ci:
	rm -f $(CI_FUNCTION_LOGS)
	$(MAKE) -j $(CI_PARALLEL) --no-print-directory SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) $(CI_FUNCTION_TARGETS) $(CI_LAYOUT_TARGETS)
	$(MAKE) --no-print-directory ci-function-check
	$(MAKE) -k --no-print-directory ci-early

CI_FUNCTION_TARGETS := $(foreach config,$(CI_CONFIGS),ci-function-$(config))
CI_FUNCTION_LOGS := $(foreach config,$(CI_CONFIGS),$(BUILD)/signoff/ci_$(config).log)

ci-function: $(CI_FUNCTION_TARGETS)

# A static pattern rule, since make looks for no implicit rule for a phony target
$(CI_FUNCTION_TARGETS): ci-function-%: eco-src eco2-src
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_$* \
	  > $(BUILD)/signoff/ci_$*.log 2>&1; status=$$?; tail -n 1 $(BUILD)/signoff/ci_$*.log; \
	  [ $$status -eq 0 ] || cat $(BUILD)/signoff/ci_$*.log; exit $$status

# The grade's design files name the sources of its own patched copies
ci-function-fmt_part_2g5 ci-function-fmt_top_2g5: grade-src
ci-function-fmt_top_r13: r13-src
ci-function-fmt_top_2g5_r22: r22-src

# Every configuration's log must show each function check judged and the final verdict
ci-function-check:
	scripts/check_function_logs.sh $(BUILD)/signoff $(CI_FUNCTION_CHECKS) $(CI_CONFIGS)

ci-layout:
	$(MAKE) gplace-part
	$(MAKE) equiv-part
	$(MAKE) place-part views-part place-top

# The grade's levels with its own constraints and layout settings. The top is placed
# against the partition's views, which come from the partition's routed layout.
ci-layout-2g5: grade-src
	@$(grade_make) $(GRADE_BUILD)/fmt_part/6_gplace.odb
	@$(grade_make) views-part
	@$(grade_make) $(GRADE_BUILD)/fmt_top/6_gplace.odb

# The tops of releases 1.3 and 2.2 in their own build roots, each placed against the
# views of the root's own partition
ci-layout-r13: r13-src
	@$(r13_make) views-part
	@$(r13_make) $(R13_BUILD)/fmt_top/6_gplace.odb

ci-layout-r22: r22-src
	@$(r22_make) views-part
	@$(r22_make) $(R22_BUILD)/fmt_top/6_gplace.odb

# Early constraint checks, one CONFIG:INPUT pair a level, each with its own output folder
CI_EARLY_CHECKS := \
  fmt_part:$(BUILD)/fmt_part/6_gplace.def \
  fmt_top:$(BUILD)/fmt_top/6_gplace.def \
  fmt_part_2g5:$(GRADE_BUILD)/fmt_part/6_gplace.def \
  fmt_top_2g5:$(GRADE_BUILD)/fmt_top/6_gplace.def \
  fmt_top_r13:$(R13_BUILD)/fmt_top/6_gplace.def \
  fmt_top_2g5_r22:$(R22_BUILD)/fmt_top/6_gplace.def
CI_EARLY_TARGETS := $(foreach check,$(CI_EARLY_CHECKS),ci-early-$(firstword $(subst :, ,$(check))))
early_input = $(lastword $(subst :, ,$(filter $(1):%,$(CI_EARLY_CHECKS))))

ci-early: $(CI_EARLY_TARGETS)

$(CI_EARLY_TARGETS): ci-early-%: $(CI_LAYOUT_TARGETS)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(call early_input,$*) --out $(BUILD)/signoff/early_$*

.PHONY: ci ci-function ci-function-check ci-early $(CI_LAYOUT_TARGETS) $(CI_EARLY_TARGETS) $(CI_FUNCTION_TARGETS)

# Views of both levels and the hand-off folder
include flow/handoff.mk
