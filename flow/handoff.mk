# Views of both routed levels, and the hand-off folder built from them; $(PNR) comes from
# tools/tools.mk

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_THREADS ?= 8
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := fmt_part fmt_top
HANDOFF_MODES := func shift mbist
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -exit -threads $(PNR_THREADS)

# Sign-off corners: the flow's name, the name in the views, and the factor on extracted
# capacitance that sign-off takes for the corner
HANDOFF_CORNERS := slow typ fast
corner_name_slow := slow_1p08V_125C
corner_name_typ := typ_1p20V_25C
corner_name_fast := fast_1p32V_m40C
capacitance_slow := 1.12
capacitance_typ := 1.0
capacitance_fast := 0.88

# Parasitics of a routed level at each sign-off corner. Sign-off extracts from the DEF
# with the kit's rules, and so does this. One stamp, named after the slow corner's file,
# stands for all three.
SPEF_CORNERS := $(foreach corner,$(HANDOFF_CORNERS),$(corner_name_$(corner)) $(capacitance_$(corner)))

define level_parasitics
$(BUILD)/$(1)/parasitics/$(corner_name_slow).spef.inputs: FORCE | $(BUILD)/$(1)/$(ROUTED_$(1)).odb $(block_lef_$(1))
	$$(call input_sums,$(BUILD)/$(1)/$(ROUTED_$(1)).def $(block_lef_$(1)) scripts/handoff/extract.tcl \
	  flow/kit.tcl,$(1) design route,$(SPEF_CORNERS))

$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/parasitics/$(corner_name_$(corner)).spef) &: \
    $(BUILD)/$(1)/parasitics/$(corner_name_slow).spef.inputs
	@mkdir -p $$(@D)
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BLOCKS_DIR=$(BUILD) DEF=$(BUILD)/$(1)/$(ROUTED_$(1)).def \
	  SPEF_CORNERS="$(SPEF_CORNERS)" SPEF_PREFIX=$$(@D)/ $(HANDOFF_OPENROAD) scripts/handoff/extract.tcl > $(BUILD)/$(1)/logs/parasitics.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/parasitics.log; exit 1; }
	@grep -h '^extract:' $(BUILD)/$(1)/logs/parasitics.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_parasitics,$(level))))

# A session on a routed level, $(call session_files,LEVEL,CORNERS), reads the level's
# database and the partition's timing views of its corners (flow/setup.tcl)
session_files = flow/setup.tcl flow/kit.tcl $(BUILD)/$(1)/$(ROUTED_$(1)).odb $(call block_libs_$(1),$(2))

# Abstracts and timing views. Each corner's view is written in a session of its own from
# that corner's parasitics, and the top's reads the partition's of the same corner.

define level_view
$(BUILD)/$(1)/$(1)_$(2).lib.inputs: FORCE | $(call session_files,$(1),$(2)) $(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef
	$$(call input_sums,$(call session_files,$(1),$(2)) $(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef \
	  flow/view.tcl $(wildcard $(CONSTRAINTS_DIR)/$(1)_*.sdc),$(1) design,$(2))

$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/$(1)_$(2).lib.inputs
	@LEVEL=$(1) RESULTS_DIR=$$(@D) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC_FILE=$$($(1)_SDC) FMT_VIEW_SDC=1 CORNER=$(2) INPUT_DB=$(BUILD)/$(1)/$(ROUTED_$(1)).odb \
	  SPEF=$(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef VIEW=$$@ \
	  $(PNR) flow/view.tcl > $$(@D)/logs/view_$(2).log 2>&1 || { tail -n 30 $$(@D)/logs/view_$(2).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call level_view,$(level),$(corner)))))

define level_abstract
$(BUILD)/$(1)/$(1).lef.inputs: FORCE | $(call session_files,$(1),slow)
	$$(call input_sums,$(call session_files,$(1),slow) flow/view.tcl,$(1) design)

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef.inputs
	@LEVEL=$(1) RESULTS_DIR=$$(@D) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(BUILD)/$(1)/$(ROUTED_$(1)).odb VIEW=$$@ \
	  $(PNR) flow/view.tcl > $$(@D)/logs/view_lef.log 2>&1 || { tail -n 30 $$(@D)/logs/view_lef.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_abstract,$(level))))

level_views_files = $(BUILD)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib)
views-part: $(call level_views_files,fmt_part)
views-top: $(call level_views_files,fmt_top)

# Each view against full timing of its layout with the same parasitics, on the ports
# listed for its level. A pair is a port and the clock that it is timed against.
VIEW_CHECK_LOAD_PF ?= 0.010
VIEW_CHECK_TOLERANCE_NS ?= 0.010
VIEW_CHECK_INPUTS_fmt_part ?= cyc_start clk_core cyc_vector[0] clk_core cyc_vector[23] clk_core \
  tsm_req clk_core tsm_wdata[0] clk_core bist_addr[0] clk_core
VIEW_CHECK_OUTPUTS_fmt_part ?= ser_drive[0] clk_core ser_strobe[31] clk_core ser_strobe_fall[7] clk_core \
  tsm_ack clk_core tsm_rdata[63] clk_core bist_fail[1] clk_core status_clamp[0] clk_core
VIEW_CHECK_INPUTS_fmt_top ?= vec_valid clk_core vec_data[0] clk_core vec_data[63] clk_core \
  s_axi_awvalid clk_core s_axi_wdata[0] clk_core jtag_tms tck jtag_tdi tck
VIEW_CHECK_OUTPUTS_fmt_top ?= ser_drive[0] clk_core ser_strobe[127] clk_core ser_enable_fall[31] clk_core \
  vec_ready clk_core axi_phase clk_core s_axi_rdata[0] clk_core s_axi_bvalid clk_core jtag_tdo tck

view_check_settings = $(2) $(VIEW_CHECK_INPUTS_$(1)) $(VIEW_CHECK_OUTPUTS_$(1)) $(VIEW_CHECK_LOAD_PF) $(VIEW_CHECK_TOLERANCE_NS)

define view_check
$(BUILD)/$(1)/view_check/$(2).txt.inputs: FORCE | $(call session_files,$(1),$(2)) $(BUILD)/$(1)/$(1)_$(2).lib \
    $(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef
	$$(call input_sums,$(call session_files,$(1),$(2)) $(BUILD)/$(1)/$(1)_$(2).lib \
	  $(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef scripts/handoff/view_check.tcl \
	  $(wildcard $(CONSTRAINTS_DIR)/$(1)_*.sdc),$(1) design,$$(call view_check_settings,$(1),$(2)))

$(BUILD)/$(1)/view_check/$(2).txt: $(BUILD)/$(1)/view_check/$(2).txt.inputs
	@mkdir -p $$(@D)/$(2)
	@export LEVEL=$(1) CORNER=$(2) WORK_DIR=$$(@D)/$(2) VIEW=$(BUILD)/$(1)/$(1)_$(2).lib \
	  SPEF=$(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef REPORT=$$@.new \
	  CHECK_INPUTS="$$(VIEW_CHECK_INPUTS_$(1))" CHECK_OUTPUTS="$$(VIEW_CHECK_OUTPUTS_$(1))" \
	  RESULTS_DIR=$(BUILD)/$(1) INPUT_DB=$(BUILD)/$(1)/$(ROUTED_$(1)).odb SDC_FILE=$$($(1)_SDC) \
	  BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FMT_VIEW_SDC=1 \
	  LOAD_PF=$(VIEW_CHECK_LOAD_PF) TOLERANCE_NS=$(VIEW_CHECK_TOLERANCE_NS); \
	  for phase in layout view; do \
	    PHASE=$$$$phase $(PNR) scripts/handoff/view_check.tcl > $$(@D)/$(2)/$$$$phase.log 2>&1; status=$$$$?; \
	    [ $$$$status -eq 0 ] || break; \
	  done; \
	  grep -h '^view check:' $$(@D)/$(2)/$$$$phase.log || tail -n 20 $$(@D)/$(2)/$$$$phase.log; \
	  [ $$$$status -eq 0 ] && mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_check,$(level),$(corner)))))

view_check_files = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/view_check/$(corner).txt)
view-check-part: $(call view_check_files,fmt_part)
view-check-top: $(call view_check_files,fmt_top)

.PHONY: views-part views-top view-check-part view-check-top

# Hand-off folder: for each level the filled GDS, the abstract, timing views and
# parasitics of each corner, the netlist with and without physical cells, the scan
# chains, and the constraints of each mode as read on the routed layout
handoff_files = $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v $(HANDOFF)/$(1)/$(1)_scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner_name_$(corner)).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner_name_$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# The stamps of the folder's netlists and constraints stand in a folder beside it, because
# the folder keeps only hand-off files. Every build root that fills the folder finds them.
HANDOFF_INPUTS = $(HANDOFF)_inputs

define level_handoff
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/%: FORCE | $(BUILD)/$(1)/%
	$$(call copy_changed,$(BUILD)/$(1)/$$*)

# Scan chains in shift order, as stitched
$(HANDOFF)/$(1)/$(1)_scan_chains.txt: FORCE | $(BUILD)/$(1)/$(ROUTED_$(1)).odb
	$$(call copy_changed,$(BUILD)/$(1)/scan_chains.txt)

$(HANDOFF_INPUTS)/$(1)/$(1).v.inputs: FORCE | $(call session_files,$(1),slow)
	$$(call input_sums,$(call session_files,$(1),slow) scripts/handoff/netlists.tcl,$(1) design,,$(HANDOFF)/$(1)/$(1).v)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v &: $(HANDOFF_INPUTS)/$(1)/$(1).v.inputs
	@mkdir -p $$(@D)
	@LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(BUILD)/$(1)/$(ROUTED_$(1)).odb NETLIST=$(HANDOFF)/$(1)/$(1).v PHYSICAL_NETLIST=$(HANDOFF)/$(1)/$(1)_physical.v \
	  $(PNR) scripts/handoff/netlists.tcl > $(BUILD)/$(1)/logs/handoff_netlists.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/handoff_netlists.log; exit 1; }
	@grep -h '^netlists:' $(BUILD)/$(1)/logs/handoff_netlists.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_handoff,$(level))))

# Each mode's constraints read with both timing corners loaded, so that the reference
# register of every port budget is the one nearest the mean arrival at both
handoff_sdc_files = $(call session_files,$(1),slow fast) \
  $(foreach corner,slow fast,$(BUILD)/$(1)/parasitics/$(corner_name_$(corner)).spef)

define handoff_constraints
$(HANDOFF_INPUTS)/$(1)/$(1)_$(2).sdc.inputs: FORCE | $(call handoff_sdc_files,$(1))
	$$(call input_sums,$(call handoff_sdc_files,$(1)) $(CONSTRAINTS_DIR)/$(1)_$(2).sdc $(wildcard $(CONSTRAINTS_DIR)/$(1)_common.sdc) \
	  scripts/handoff/constraints.tcl,$(1) design,,$(HANDOFF)/$(1)/$(1)_$(2).sdc)

$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_INPUTS)/$(1)/$(1)_$(2).sdc.inputs
	@mkdir -p $$(@D)
	@LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(BUILD)/$(1)/$(ROUTED_$(1)).odb CORNERS="slow fast" SDC_FILE=$(CONSTRAINTS_DIR)/$(1)_$(2).sdc SDC_OUT=$$@ \
	  SPEF_slow=$(BUILD)/$(1)/parasitics/$(corner_name_slow).spef SPEF_fast=$(BUILD)/$(1)/parasitics/$(corner_name_fast).spef \
	  $(PNR) scripts/handoff/constraints.tcl > $(BUILD)/$(1)/logs/handoff_sdc_$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/handoff_sdc_$(2).log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

define handoff_view
$(HANDOFF)/$(1)/$(1)_$(corner_name_$(2)).lib: FORCE | $(BUILD)/$(1)/$(1)_$(2).lib
	$$(call copy_changed,$(BUILD)/$(1)/$(1)_$(2).lib)

$(HANDOFF)/$(1)/$(1)_$(corner_name_$(2)).spef: FORCE | $(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef
	$$(call copy_changed,$(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(level),$(corner)))))

# The manifest is written afresh every time, because the commit and the sign-off reports
# may have changed; files in the folder that are not hand-off files are removed first.
# The release's hand-off (eco/eco.mk) runs this in the ECO's build root, with the verdicts
# of every configuration and a line on where each level comes from.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_VERDICTS ?= $(HANDOFF_LEVELS)
HANDOFF_ORIGINS ?=

handoff-folder: $(HANDOFF_FILES) $(foreach level,$(HANDOFF_LEVELS),$(call view_check_files,$(level)))
	@find $(HANDOFF) -type f ! -path $(HANDOFF)/MANIFEST $(foreach file,$(HANDOFF_FILES),! -path $(file)) -print -delete | sed 's/^/removed: /'
	@tclsh scripts/handoff/manifest.tcl -out $(HANDOFF)/MANIFEST -folder $(HANDOFF) -signoff $(HANDOFF_SIGNOFF) \
	  -levels "$(HANDOFF_VERDICTS)" -checks "$(foreach level,$(HANDOFF_LEVELS),$(call view_check_files,$(level)))" \
	  -origins "$(HANDOFF_ORIGINS)"

.PHONY: handoff-folder

# The three known risks on the routed levels, each corner in a session of its own: root-gate
# enables across the spine (top), the mask shift beside the SRAM strips (partition), and
# the mask outputs off one partition edge (both)
RISK_ROOT_GATES ?= u_vector_dist.*u_gate.u_cell
RISK_SHIFT_REGISTERS ?= u_channel*.u_merge_unit.merged_*
RISK_SHIFT_CHANNELS ?= u_channel0.u_merge_unit.merged_* u_channel1.u_merge_unit.merged_*
RISK_STRIP_DEPTH_UM ?= 60
RISK_MASK_PORTS ?= ser_*
# Sign-off's bar for registers on port paths of a level with macros
RISK_PORT_SKEW_LIMIT_NS ?= 0.5
RISK_CORNERS := slow fast
risk_env_fmt_top = ROOT_GATES="$(RISK_ROOT_GATES)"
risk_env_fmt_part = SHIFT_REGISTERS="$(RISK_SHIFT_REGISTERS)" SHIFT_CHANNELS="$(RISK_SHIFT_CHANNELS)" \
  STRIP_DEPTH_UM=$(RISK_STRIP_DEPTH_UM)

risk_settings = $(2) $(RISK_MASK_PORTS) $(RISK_PORT_SKEW_LIMIT_NS) $(risk_env_$(1))

define level_risks
$(BUILD)/risks/$(1)_$(2).txt.inputs: FORCE | $(call session_files,$(1),$(2)) $(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef
	$$(call input_sums,$(call session_files,$(1),$(2)) $(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef \
	  scripts/handoff/risks.tcl $(wildcard $(CONSTRAINTS_DIR)/$(1)_*.sdc),$(1) design scan,$$(call risk_settings,$(1),$(2)))

$(BUILD)/risks/$(1)_$(2).txt: $(BUILD)/risks/$(1)_$(2).txt.inputs
	@mkdir -p $$(@D)
	@LEVEL=$(1) CORNER=$(2) RESULTS_DIR=$(BUILD)/$(1) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) INPUT_DB=$(BUILD)/$(1)/$(ROUTED_$(1)).odb \
	  SPEF=$(BUILD)/$(1)/parasitics/$(corner_name_$(2)).spef SDC_FILE=$$($(1)_SDC) \
	  MASK_PORTS="$(RISK_MASK_PORTS)" PORT_SKEW_LIMIT_NS=$(RISK_PORT_SKEW_LIMIT_NS) $$(risk_env_$(1)) \
	  $(PNR) scripts/handoff/risks.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	@sed -n '/^risks:/,$$$$p' $$@.log > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(RISK_CORNERS),$(eval $(call level_risks,$(level),$(corner)))))

risks: $(foreach level,fmt_top fmt_part,$(foreach corner,$(RISK_CORNERS),$(BUILD)/risks/$(level)_$(corner).txt))
	@cat $^

.PHONY: risks

# Layout facts for the integration notes, from the routed levels of the tops handed over.
# The target rewrites the committed doc/integration_layout.rst and
# doc/integration_layout_2g5.rst, so it runs only when asked for.
FACTS_PIN_GROUPS_fmt_part := ser_* cyc_* tsm_* bist_* status_* scan_* clk_core rst_core_n
FACTS_PIN_GROUPS_fmt_top := {ser_* u_part0} {ser_* u_part1} {ser_* u_part2} {ser_* u_part3} vec_* s_axi_* \
  jtag_* scan_*
FACTS_SINGLE_PINS_fmt_part :=
FACTS_SINGLE_PINS_fmt_top := clk_core tck rst_core_n axi_rst_n trst_n axi_phase vec_valid vec_ready scan_en jtag_*
FACTS_SOURCES_fmt_top := $(BUILD)/fmt_top/power_sources.toml
FACTS_CHAINS_fmt_top := $(BUILD)/fmt_part/scan_chains.txt $(BUILD)/fmt_top/scan_chains.txt

facts_settings = $(FACTS_PIN_GROUPS_$(1)) $(FACTS_SINGLE_PINS_$(1))

define level_facts
$(BUILD)/$(1)/layout_facts.rst.inputs: FORCE | $(call session_files,$(1),slow) $(BUILD)/$(1)/$(1).lef
	$$(call input_sums,$(call session_files,$(1),slow) $(BUILD)/$(1)/$(1).lef $(FACTS_SOURCES_$(1)) $(FACTS_CHAINS_$(1)) \
	  scripts/handoff/layout_facts.tcl,$(1) design,$$(call facts_settings,$(1)))

$(BUILD)/$(1)/layout_facts.rst: $(BUILD)/$(1)/layout_facts.rst.inputs
	@LEVEL=$(1) RESULTS_DIR=$$(@D) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(BUILD)/$(1)/$(ROUTED_$(1)).odb LEF=$(BUILD)/$(1)/$(1).lef FACTS=$$@ PIN_GROUPS='$$(FACTS_PIN_GROUPS_$(1))' \
	  SINGLE_PINS='$$(FACTS_SINGLE_PINS_$(1))' SOURCES='$$(FACTS_SOURCES_$(1))' CHAINS='$$(FACTS_CHAINS_$(1))' \
	  $(PNR) scripts/handoff/layout_facts.tcl > $$(@D)/logs/layout_facts.log 2>&1 \
	  || { tail -n 20 $$(@D)/logs/layout_facts.log; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_facts,$(level))))

# The facts of one build root's levels into FACTS_FILE, under lines naming the layouts
FACTS_FILE ?= doc/integration_layout.rst
FACTS_LAYOUTS ?= this build root

layout-facts-file: $(BUILD)/fmt_part/layout_facts.rst $(BUILD)/fmt_top/layout_facts.rst
	@{ echo ".. Generated by scripts/handoff/layout_facts.tcl (make layout-facts) from the routed"; \
	  echo "   layouts of $(FACTS_LAYOUTS) at commit $$(git rev-parse --short=12 HEAD)$$(git diff --quiet HEAD -- . ':!doc' || echo ' with changes')."; \
	  echo "   The integration notes include its parts."; \
	  echo; cat $^; } > $(FACTS_FILE)
	@echo "layout facts: $(FACTS_FILE)"

# The levels that the two hand-off folders carry: release 1.3's top and partition (2.2 Gb/s
# grade) and release 2.2's (2.5 Gb/s grade), each from its own build root
layout-facts: r13-src r22-src
	@$(r13_make) FACTS_FILE=doc/integration_layout.rst \
	  FACTS_LAYOUTS='release 1.3 (2.2 Gb/s grade, build/r13)' layout-facts-file
	@$(r22_make) FACTS_FILE=doc/integration_layout_2g5.rst \
	  FACTS_LAYOUTS='release 2.2 (2.5 Gb/s grade, build/2g5r22)' layout-facts-file

.PHONY: layout-facts layout-facts-file
