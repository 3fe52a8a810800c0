# Own timing and power checks across the hierarchy, beside the sign-off command's

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

OWNCHECK_DIR ?= $(BUILD)/owncheck_sta
OWNCHECK_THREADS ?= 4
OWNCHECK_PYTHON ?= python3

# Sessions run in the router. Flat timing stays in OpenSTA, which reads the hold budget
# of an output against a reference pin as sign-off does, and a placed level's parasitics
# come from OpenROAD, because the router's estimate leaves drivers bare (Tools, section
# Own checks).
OWNCHECK_TOOL ?= $(if $(PNR),$(PNR) -threads $(OWNCHECK_THREADS),$(error PNR is not set (tools/tools.mk sets the router command)))
OWNCHECK_STA ?= sta -no_init -exit -threads $(OWNCHECK_THREADS)
OWNCHECK_OPENROAD ?= openroad -no_init -exit -threads $(OWNCHECK_THREADS)

OWNCHECK_PARTITIONS ?= u_part0 u_part1 u_part2 u_part3
OWNCHECK_GATE_CELLS ?= sg13g2_slgcp_1 sg13g2_lgcp_1
OWNCHECK_SRAMS ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
OWNCHECK_MODES ?= func shift mbist

# Limits
INSERTION_LIMIT_NS ?= 5.1
GATING_LIMIT_PCT ?= 90
IDLE_LIMIT_PCT ?= 15
TWO_PARTITIONS_LIMIT_PCT ?= 65
IR_LIMIT_PCT ?= 2.0
IR_SCALE ?= 1.25
# Each level's share of the IR limit at 1x is the ir_drop_pct of its sign-off limits. A
# grade with limits of its own names them by a suffix (fmt_top_2g5.limits.toml).
LIMITS_SUFFIX ?=
IR_PART_LIMITS ?= signoff/fmt_part$(LIMITS_SUFFIX).limits.toml
IR_TOP_LIMITS ?= signoff/fmt_top$(LIMITS_SUFFIX).limits.toml

# Corners as the sign-off command names them
OWNCHECK_CORNER_slow := slow_1p08V_125C
OWNCHECK_CORNER_typ := typ_1p20V_25C
OWNCHECK_CORNER_fast := fast_1p32V_m40C
OWNCHECK_SUPPLY_typ := 1.2

# Inputs. OWNCHECK_DATA=final takes each routed level's netlist and DEF with the
# parasitics extracted at the sign-off corners (flow/handoff.mk), and OWNCHECK_DATA=placed
# takes the placed databases with estimated parasitics. The checks read no output of a
# sign-off run, so they can run before it and inside its fault copies.
OWNCHECK_DATA ?= final

ifeq ($(OWNCHECK_DATA),placed)
owncheck_netlist = $(OWNCHECK_DIR)/placed/$(1).v
owncheck_spef = $(OWNCHECK_DIR)/placed/$(1).spef
owncheck_def = $(BUILD)/$(1)/7_dplace.def
OWNCHECK_CLOCKS ?= ideal
else
owncheck_netlist = $(BUILD)/$(1)/final.v
owncheck_spef = $(BUILD)/$(1)/parasitics/$(OWNCHECK_CORNER_$(2)).spef
owncheck_def = $(BUILD)/$(1)/$(ROUTED_$(1)).def
OWNCHECK_CLOCKS ?= propagated
endif

OWNCHECK_TOP_NETLIST ?= $(call owncheck_netlist,fmt_top)
OWNCHECK_PART_NETLIST ?= $(call owncheck_netlist,fmt_part)
OWNCHECK_TOP_DEF ?= $(call owncheck_def,fmt_top)
OWNCHECK_PART_DEF ?= $(call owncheck_def,fmt_part)
OWNCHECK_TOP_SOURCES ?= $(BUILD)/fmt_top/power_sources.toml
$(foreach corner,slow typ fast,$(eval OWNCHECK_TOP_SPEF_$(corner) ?= $(call owncheck_spef,fmt_top,$(corner))))
$(foreach corner,slow typ fast,$(eval OWNCHECK_PART_SPEF_$(corner) ?= $(call owncheck_spef,fmt_part,$(corner))))

# Activity of the testbench runs on the final netlists, each with its window
OWNCHECK_VCD_DIR ?= $(BUILD)/power
OWNCHECK_VCD_SCOPE ?= fmt_tb.dut
OWNCHECK_WINDOW_SUFFIX ?= .window.txt
OWNCHECK_FULL_RUN ?= workload
OWNCHECK_IDLE_RUN ?= idle
OWNCHECK_TWO_RUN ?= two_partitions
OWNCHECK_RUNS := $(OWNCHECK_FULL_RUN) $(OWNCHECK_IDLE_RUN) $(OWNCHECK_TWO_RUN)
OWNCHECK_POWER_CORNER ?= typ
OWNCHECK_MIN_ANNOTATED_PCT ?= 95

owncheck_env = PLATFORM_DIR=$(PLATFORM_DIR) PARTITIONS="$(OWNCHECK_PARTITIONS)" \
  TOP_NETLIST=$(OWNCHECK_TOP_NETLIST) PART_NETLIST=$(OWNCHECK_PART_NETLIST)
owncheck_parasitics = TOP_SPEF=$(OWNCHECK_TOP_SPEF_$(1)) PART_SPEF=$(OWNCHECK_PART_SPEF_$(1))

# One session into its log, showing the lines with figures. The session's own status
# decides, so a Tcl error or a crash fails the check too.
define owncheck_session
	@mkdir -p $(dir $(2))
	@$(1) > $(2) 2>&1; status=$$?; \
	  grep -E '^(insertion|gating|flat timing|power|ir|vcd|owncheck):|^Error|^\[ERROR|rror:' $(2); \
	  if [ $$status -ne 0 ]; then echo "owncheck: failed, see $(2)"; exit $$status; fi
endef

.PHONY: check-insertion check-gating check-flat-timing check-power check-ir owncheck-placed owncheck-power-files

# Placed levels as netlists with estimated parasitics
define placed_views
$(OWNCHECK_DIR)/placed/$(1).v.inputs: FORCE | $(BUILD)/$(1)/7_dplace.odb $(block_lef_$(1)) $(call block_libs_$(1),slow)
	$$(call input_sums,$(BUILD)/$(1)/7_dplace.def $(block_lef_$(1)) $(call block_libs_$(1),slow) \
	  scripts/sta/placed_views.tcl flow/kit.tcl,$(1) design)

$(OWNCHECK_DIR)/placed/$(1).v $(OWNCHECK_DIR)/placed/$(1).spef &: $(OWNCHECK_DIR)/placed/$(1).v.inputs
	@mkdir -p $$(@D)
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/7_dplace.def BLOCKS_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	  NETLIST_OUT=$$(@D)/$(1).v SPEF_OUT=$$(@D)/$(1).spef \
	  $(OWNCHECK_OPENROAD) scripts/sta/placed_views.tcl > $$(@D)/$(1).log 2>&1 \
	  || { tail -n 20 $$(@D)/$(1).log; exit 1; }
endef
$(foreach level,fmt_top fmt_part,$(eval $(call placed_views,$(level))))

owncheck-placed: $(foreach level,fmt_top fmt_part,$(OWNCHECK_DIR)/placed/$(level).v)

ifeq ($(OWNCHECK_DATA),placed)
check-insertion check-gating check-flat-timing check-power check-ir: owncheck-placed
endif

# Clock insertion at the slow corner, flat, clk_axi sinks apart
check-insertion:
	$(call owncheck_session,$(owncheck_env) $(call owncheck_parasitics,slow) CORNER=slow \
	  SDC=$(CONSTRAINTS_DIR)/fmt_top_func.sdc LIMIT_NS=$(INSERTION_LIMIT_NS) GATE_CELLS="$(OWNCHECK_GATE_CELLS)" \
	  REPORT=$(OWNCHECK_DIR)/insertion.tsv $(OWNCHECK_TOOL) scripts/sta/insertion.tcl,$(OWNCHECK_DIR)/insertion.log)

# Flops behind clock gates, counted flat
check-gating:
	$(call owncheck_session,$(owncheck_env) CORNER=slow SDC=$(CONSTRAINTS_DIR)/fmt_top_func.sdc \
	  LIMIT_PCT=$(GATING_LIMIT_PCT) GATE_CELLS="$(OWNCHECK_GATE_CELLS)" \
	  $(OWNCHECK_TOOL) scripts/sta/gating.tcl,$(OWNCHECK_DIR)/gating.log)

# Flat setup and hold in every mode at the slow and fast corners, one session each
OWNCHECK_FLAT_RESULTS := $(foreach mode,$(OWNCHECK_MODES),$(foreach corner,slow fast,$(OWNCHECK_DIR)/flat/$(mode)_$(corner).result))

# The flat design of both levels, with the settings that it reads
OWNCHECK_NETLISTS = $(OWNCHECK_TOP_NETLIST) $(OWNCHECK_PART_NETLIST)
OWNCHECK_FLAT_FILES = scripts/sta/flat_design.tcl flow/kit.tcl
OWNCHECK_FLAT_ARRAYS = fmt_top design;fmt_part design
OWNCHECK_FLAT_INPUTS = $(OWNCHECK_NETLISTS) $(foreach corner,slow fast,$(OWNCHECK_TOP_SPEF_$(corner)) $(OWNCHECK_PART_SPEF_$(corner)))

$(OWNCHECK_DIR)/flat/%.result.inputs: FORCE | $(OWNCHECK_FLAT_INPUTS)
	$(call input_sums,$(OWNCHECK_FLAT_INPUTS) $(OWNCHECK_FLAT_FILES) scripts/sta/flat_timing.tcl \
	  $(wildcard $(CONSTRAINTS_DIR)/fmt_top_*.sdc),$(OWNCHECK_FLAT_ARRAYS),$* $(OWNCHECK_PARTITIONS) $(OWNCHECK_CLOCKS))

$(OWNCHECK_DIR)/flat/%.result: $(OWNCHECK_DIR)/flat/%.result.inputs
	$(call owncheck_session,$(owncheck_env) $(call owncheck_parasitics,$(lastword $(subst _, ,$*))) \
	  CORNER=$(lastword $(subst _, ,$*)) MODE=$(firstword $(subst _, ,$*)) \
	  SDC=$(CONSTRAINTS_DIR)/fmt_top_$(firstword $(subst _, ,$*)).sdc CLOCKS=$(OWNCHECK_CLOCKS) \
	  REPORT=$(@D)/$*.rpt RESULT=$@ $(OWNCHECK_STA) scripts/sta/flat_timing.tcl,$(@D)/$*.log)

check-flat-timing: $(OWNCHECK_FLAT_RESULTS)
	@cat $(OWNCHECK_FLAT_RESULTS) | awk ' \
	  NF != 6 { print "flat timing: can not read " $$0; bad = 1; next } \
	  { count++; printf "flat timing: %-6s %-5s setup WNS %8.3f TNS %9.3f, hold WNS %8.3f TNS %9.3f ns\n", \
	      $$1, $$2, $$3, $$4, $$5, $$6; for (i = 3; i <= 6; i++) if ($$i < 0) negative++ } \
	  END { \
	    if (bad || count != $(words $(OWNCHECK_FLAT_RESULTS))) { print "flat timing: " count " results, FAIL"; exit 1 } \
	    verdict = negative ? "FAIL" : "PASS"; \
	    print "flat timing: " negative + 0 " negative figures in " count " mode and corner pairs, limit 0, " verdict; \
	    exit negative ? 1 : 0 }'

# Activity: each run's window cut from its dump, with the SRAM enables watched
$(OWNCHECK_DIR)/power/%.vcd.inputs: FORCE | $(OWNCHECK_VCD_DIR)/%.vcd $(OWNCHECK_VCD_DIR)/%$(OWNCHECK_WINDOW_SUFFIX) \
    $(OWNCHECK_NETLISTS)
	$(call input_sums,$(OWNCHECK_VCD_DIR)/$*.vcd $(OWNCHECK_VCD_DIR)/$*$(OWNCHECK_WINDOW_SUFFIX) $(OWNCHECK_NETLISTS) \
	  scripts/sta/vcd_window.py,,$(OWNCHECK_VCD_SCOPE) $(OWNCHECK_PARTITIONS) $(OWNCHECK_SRAMS))

$(OWNCHECK_DIR)/power/%.vcd: $(OWNCHECK_DIR)/power/%.vcd.inputs
	@mkdir -p $(@D)
	@$(OWNCHECK_PYTHON) scripts/sta/vcd_window.py $(OWNCHECK_VCD_DIR)/$*.vcd $(OWNCHECK_VCD_DIR)/$*$(OWNCHECK_WINDOW_SUFFIX) \
	  $@.new --scope $(OWNCHECK_VCD_SCOPE) \
	  --enables $(@D)/$*.enables --top-netlist $(OWNCHECK_TOP_NETLIST) --part-netlist $(OWNCHECK_PART_NETLIST) \
	  --partitions "$(OWNCHECK_PARTITIONS)" --masters "$(OWNCHECK_SRAMS)"
	@mv $@.new $@

# Flat power of a run, and its per-instance power split by level for the grid
OWNCHECK_POWER_INPUTS = $(OWNCHECK_NETLISTS) $(OWNCHECK_TOP_SPEF_$(OWNCHECK_POWER_CORNER)) \
  $(OWNCHECK_PART_SPEF_$(OWNCHECK_POWER_CORNER))

# The power session fails a run whose window file gives another period than the constraints' clk_core
$(OWNCHECK_DIR)/power/%.groups.json.inputs: FORCE | $(OWNCHECK_DIR)/power/%.vcd $(OWNCHECK_POWER_INPUTS)
	$(call input_sums,$(OWNCHECK_DIR)/power/$*.vcd $(OWNCHECK_VCD_DIR)/$*$(OWNCHECK_WINDOW_SUFFIX) $(OWNCHECK_POWER_INPUTS) \
	  $(OWNCHECK_FLAT_FILES) scripts/sta/power.tcl \
	  $(CONSTRAINTS_DIR)/fmt_top_func.sdc,$(OWNCHECK_FLAT_ARRAYS),$(OWNCHECK_POWER_CORNER) $(OWNCHECK_VCD_SCOPE) \
	  $(OWNCHECK_PARTITIONS) $(OWNCHECK_CLOCKS))

$(OWNCHECK_DIR)/power/%.groups.json: $(OWNCHECK_DIR)/power/%.groups.json.inputs
	$(call owncheck_session,$(owncheck_env) $(call owncheck_parasitics,$(OWNCHECK_POWER_CORNER)) \
	  CORNER=$(OWNCHECK_POWER_CORNER) SDC=$(CONSTRAINTS_DIR)/fmt_top_func.sdc CLOCKS=$(OWNCHECK_CLOCKS) VCD=$(@D)/$*.vcd \
	  WINDOW=$(OWNCHECK_VCD_DIR)/$*$(OWNCHECK_WINDOW_SUFFIX) VCD_SCOPE=$(subst .,/,$(OWNCHECK_VCD_SCOPE)) OUT_PREFIX=$(@D)/$* \
	  $(OWNCHECK_TOOL) scripts/sta/power.tcl,$(@D)/$*.power.log)

# The split also reads the instances, classes and period that the power session writes.
# Its files are a named group for each run, because make would run a pattern rule with
# several targets again for the second target after checking the stamp.
define power_split
$(OWNCHECK_DIR)/power/$(1).levels.json.inputs: FORCE | $(OWNCHECK_DIR)/power/$(1).groups.json
	$$(call input_sums,$(foreach name,groups.json instances.json classes period,$(OWNCHECK_DIR)/power/$(1).$(name)) \
	  scripts/sta/summary.py,,$(OWNCHECK_PARTITIONS))

$(foreach name,fmt_top.power fmt_part.power levels.json,$(OWNCHECK_DIR)/power/$(1).$(name)) &: \
    $(OWNCHECK_DIR)/power/$(1).levels.json.inputs
	@$(OWNCHECK_PYTHON) scripts/sta/summary.py split --dir $$(@D) --run $(1) --partitions "$(OWNCHECK_PARTITIONS)"
endef
$(foreach run,$(OWNCHECK_RUNS),$(eval $(call power_split,$(run))))

.PRECIOUS: $(OWNCHECK_DIR)/power/%.vcd $(OWNCHECK_DIR)/power/%.groups.json \
  $(OWNCHECK_DIR)/power/%.fmt_top.power $(OWNCHECK_DIR)/power/%.fmt_part.power $(OWNCHECK_DIR)/power/%.levels.json

owncheck-power-files: $(foreach run,$(OWNCHECK_RUNS),$(OWNCHECK_DIR)/power/$(run).fmt_top.power)

check-power: $(foreach run,$(OWNCHECK_RUNS),$(OWNCHECK_DIR)/power/$(run).levels.json)
	@$(OWNCHECK_PYTHON) scripts/sta/summary.py power --dir $(OWNCHECK_DIR)/power \
	  --full $(OWNCHECK_FULL_RUN) --idle $(OWNCHECK_IDLE_RUN) --two $(OWNCHECK_TWO_RUN) \
	  --idle-enables $(OWNCHECK_DIR)/power/$(OWNCHECK_IDLE_RUN).enables --partitions "$(OWNCHECK_PARTITIONS)" \
	  --corner $(OWNCHECK_CORNER_$(OWNCHECK_POWER_CORNER)) --idle-limit $(IDLE_LIMIT_PCT) \
	  --two-limit $(TWO_PARTITIONS_LIMIT_PCT) --min-annotated $(OWNCHECK_MIN_ANNOTATED_PCT) \
	  --report $(OWNCHECK_DIR)/power.txt

# Static IR drop of each level for each run
ir_files = $(OWNCHECK_DIR)/power/$(2).$(1).power $(block_lef_$(1)) scripts/sta/ir.tcl flow/kit.tcl

$(OWNCHECK_DIR)/ir/fmt_top.%.result.inputs: FORCE | $(OWNCHECK_DIR)/power/%.fmt_top.power $(OWNCHECK_TOP_DEF) \
    $(OWNCHECK_TOP_SOURCES) $(block_lef_fmt_top)
	$(call input_sums,$(call ir_files,fmt_top,$*) $(OWNCHECK_TOP_DEF) $(OWNCHECK_TOP_SOURCES),fmt_top design,$(OWNCHECK_POWER_CORNER))

$(OWNCHECK_DIR)/ir/fmt_top.%.result: $(OWNCHECK_DIR)/ir/fmt_top.%.result.inputs
	$(call owncheck_session,LEVEL=fmt_top RUN=$* DEF=$(OWNCHECK_TOP_DEF) POWER=$(OWNCHECK_DIR)/power/$*.fmt_top.power \
	  SOURCES=$(OWNCHECK_TOP_SOURCES) \
	  BLOCKS_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) VOLTAGE=$(OWNCHECK_SUPPLY_$(OWNCHECK_POWER_CORNER)) \
	  SCRATCH=$(@D)/fmt_top.$* RESULT=$@ $(OWNCHECK_TOOL) scripts/sta/ir.tcl,$(@D)/fmt_top.$*.log)

$(OWNCHECK_DIR)/ir/fmt_part.%.result.inputs: FORCE | $(OWNCHECK_DIR)/power/%.fmt_part.power $(OWNCHECK_PART_DEF)
	$(call input_sums,$(call ir_files,fmt_part,$*) $(OWNCHECK_PART_DEF),fmt_part design,$(OWNCHECK_POWER_CORNER))

$(OWNCHECK_DIR)/ir/fmt_part.%.result: $(OWNCHECK_DIR)/ir/fmt_part.%.result.inputs
	$(call owncheck_session,LEVEL=fmt_part RUN=$* DEF=$(OWNCHECK_PART_DEF) POWER=$(OWNCHECK_DIR)/power/$*.fmt_part.power SOURCES= \
	  BLOCKS_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) VOLTAGE=$(OWNCHECK_SUPPLY_$(OWNCHECK_POWER_CORNER)) \
	  SCRATCH=$(@D)/fmt_part.$* RESULT=$@ $(OWNCHECK_TOOL) scripts/sta/ir.tcl,$(@D)/fmt_part.$*.log)

OWNCHECK_IR_RESULTS := $(foreach level,fmt_top fmt_part,$(foreach run,$(OWNCHECK_RUNS),$(OWNCHECK_DIR)/ir/$(level).$(run).result))

# The pattern rules' stamps are named here as targets. Make would otherwise treat them as
# intermediate files, remove them after each run and rerun a step whose stamp is new.
$(addsuffix .inputs,$(OWNCHECK_FLAT_RESULTS) $(OWNCHECK_IR_RESULTS) \
  $(foreach run,$(OWNCHECK_RUNS),$(OWNCHECK_DIR)/power/$(run).vcd $(OWNCHECK_DIR)/power/$(run).groups.json)):

check-ir: $(OWNCHECK_IR_RESULTS)
	@$(OWNCHECK_PYTHON) scripts/sta/summary.py ir --full $(OWNCHECK_FULL_RUN) --power-dir $(OWNCHECK_DIR)/power \
	  --part-limits $(IR_PART_LIMITS) --top-limits $(IR_TOP_LIMITS) --total-limit $(IR_LIMIT_PCT) \
	  --scale $(IR_SCALE) --report $(OWNCHECK_DIR)/ir.txt $(OWNCHECK_IR_RESULTS)

# One flop's power as each timer reads the kit's Liberty, to show how each counts the
# CLK pin's internal power (runs/release-1.0.1-edge-ir.rst)
FLOP_POWER_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(OWNCHECK_DIR)/flop_power.txt.inputs: FORCE
	$(call input_sums,scripts/sta/flop_power.tcl,,$(FLOP_POWER_LIBERTY) $(CORE_PERIOD_NS))

$(OWNCHECK_DIR)/flop_power.txt: $(OWNCHECK_DIR)/flop_power.txt.inputs
	@mkdir -p $(OWNCHECK_DIR)/flop_power
	@LIBERTY=$(FLOP_POWER_LIBERTY) WORK=$(OWNCHECK_DIR)/flop_power TIMER=router PERIOD_NS=$(CORE_PERIOD_NS) \
	  $(OWNCHECK_TOOL) scripts/sta/flop_power.tcl > $(OWNCHECK_DIR)/flop_power/router.log 2>&1
	@LIBERTY=$(FLOP_POWER_LIBERTY) WORK=$(OWNCHECK_DIR)/flop_power TIMER=OpenSTA PERIOD_NS=$(CORE_PERIOD_NS) \
	  $(OWNCHECK_STA) scripts/sta/flop_power.tcl > $(OWNCHECK_DIR)/flop_power/opensta.log 2>&1
	@for log in router opensta; do sed -n '/^flop power:/,$$p' $(OWNCHECK_DIR)/flop_power/$$log.log; done > $@.new
	@test $$(grep -c ' u_flop$$' $@.new) -eq 2 || { cat $@.new; echo "flop power: a report is missing"; exit 1; }
	@mv $@.new $@ && cat $@

flop-power: $(OWNCHECK_DIR)/flop_power.txt

.PHONY: flop-power
