# Layout stages of both levels, from the netlist to GDS; $(PNR) comes from tools/tools.mk

BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_THREADS ?= 8
STRICT_CONSTRAINTS ?= 1

PLACE_STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_gplace 6_spares 7_dplace
# The stage that legal placement starts from: global placement, or the spare cells added
# after it where a grade's flow has them
DPLACE_INPUT ?= 6_gplace
ROUTE_STAGES := 8_cts 9_groute 10_route 11_eco
# The routed database of each level that views, GDS and checks read. The release 1.1
# ECO names its own stage for the top (eco/eco.mk).
ROUTED_fmt_part ?= 11_eco
ROUTED_fmt_top ?= 11_eco
# Hold is repaired at the slow and fast corners together, in every mode
MULTI_CORNER_STAGES := 8_cts 9_groute 11_eco

fmt_part_NETLIST ?= $(BUILD)/fmt_part/synth.v
fmt_part_SDC ?= $(CONSTRAINTS_DIR)/fmt_part_func.sdc
fmt_top_NETLIST ?= $(BUILD)/fmt_top/synth.v
fmt_top_SDC ?= $(CONSTRAINTS_DIR)/fmt_top_func.sdc
# Further modes that every stage times and repairs beside the functional one. The memory
# BIST constraints are those of the functional mode.
fmt_part_MODE_SDCS ?= $(CONSTRAINTS_DIR)/fmt_part_shift.sdc
fmt_top_MODE_SDCS ?= $(CONSTRAINTS_DIR)/fmt_top_shift.sdc

# The partition's views that the top's sessions read, by corner for timing
block_lef_fmt_top = $(BUILD)/fmt_part/fmt_part.lef
block_libs_fmt_top = $(foreach corner,$(1),$(BUILD)/fmt_part/fmt_part_$(corner).lib)

level_of = $(patsubst %/,%,$(dir $(1)))
stage_script = flow/$(word 2,$(subst _, ,$(notdir $(1)))).tcl
stage_name = $(word 2,$(subst _, ,$(notdir $(1))))

# Setting arrays that a stage reads beyond its own
stage_arrays_dplace := stitch
stage_arrays_cts := dplace
stage_arrays_groute := dplace
stage_arrays_eco := dplace groute route

# Stage inputs beyond the scripts and the level's settings
stage_files = $(if $(filter 1_floorplan,$(notdir $(1))),$($(call level_of,$(1))_NETLIST) \
  $(if $(filter fmt_top,$(call level_of,$(1))),$(BUILD)/fmt_part/fmt_part.lef $(BUILD)/fmt_part/fmt_part_slow.lib)) \
  $(if $(filter 7_dplace,$(notdir $(1))),flow/stitch.tcl) \
  $(if $(filter 3_pins,$(notdir $(1))),$(wildcard $(SETTINGS_DIR)/$(call level_of,$(1))_pins.tcl)) \
  $(if $(filter 6_gplace 7_dplace $(ROUTE_STAGES),$(notdir $(1))),$(wildcard $(CONSTRAINTS_DIR)/$(call level_of,$(1))_*.sdc) flow/timing.tcl) \
  $(if $(filter fmt_top,$(call level_of,$(1))),$(if $(filter $(MULTI_CORNER_STAGES),$(notdir $(1))),$(BUILD)/fmt_part/fmt_part_fast.lib))

# One session per stage, with the previous stage's database as input
define run_stage
	$(if $(PNR),,$(error PNR is not set; tools/tools.mk sets it))
	@mkdir -p $(@D)/logs
	@echo "$* $(notdir $(basename $@))"
	@LEVEL=$* RESULTS_DIR=$(@D) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) STRICT_CONSTRAINTS=$(STRICT_CONSTRAINTS) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$($*_NETLIST) SDC_FILE=$($*_SDC) MODE_SDC_FILES="$($*_MODE_SDCS)" \
	  $(if $(filter $(MULTI_CORNER_STAGES),$(notdir $(basename $@))),CORNERS="slow fast") \
	  $(if $(1),INPUT_DB=$(1)) OUTPUT_DB=$@ \
	  /usr/bin/time -f "$(notdir $(basename $@)): %e s, %M kB" \
	  $(PNR) $(call stage_script,$(basename $@)) > $(@D)/logs/$(notdir $(basename $@)).log 2>&1 \
	  || { tail -n 30 $(@D)/logs/$(notdir $(basename $@)).log; exit 1; }
	@tail -n 1 $(@D)/logs/$(notdir $(basename $@)).log
endef

.PRECIOUS: $(foreach stage,$(PLACE_STAGES) $(ROUTE_STAGES),$(BUILD)/%/$(stage).odb) $(BUILD)/%.sum $(BUILD)/fmt_part/fmt_part_%.lib \
  $(BUILD)/%/routed.gds $(BUILD)/%/fill.sum

# A stage reruns when the content of its inputs changes, not their dates. The sum is
# worked out in a dry run too.
$(BUILD)/%.sum: FORCE
	+@mkdir -p $(@D)
	+@{ echo '$(PNR_VERSION)'; cat flow/setup.tcl flow/kit.tcl $(call stage_script,$*) $(call stage_files,$*); \
	  tclsh scripts/stage_settings.tcl $(SETTINGS_DIR)/$(call level_of,$*).tcl design $(call stage_name,$*) \
	    $(stage_arrays_$(call stage_name,$*)); } \
	  | md5sum > $@.new
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/fmt_part/1_floorplan.sum: $(fmt_part_NETLIST)
$(BUILD)/fmt_top/1_floorplan.sum: $(fmt_top_NETLIST) $(BUILD)/fmt_part/fmt_part.lef $(BUILD)/fmt_part/fmt_part_slow.lib
$(foreach stage,$(MULTI_CORNER_STAGES),$(BUILD)/fmt_top/$(stage).sum): $(BUILD)/fmt_part/fmt_part_fast.lib

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/1_floorplan.sum
	$(call run_stage)

$(BUILD)/%/2_macros.odb: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/2_macros.sum
	$(call run_stage,$<)

$(BUILD)/%/3_pins.odb: $(BUILD)/%/2_macros.odb $(BUILD)/%/3_pins.sum
	$(call run_stage,$<)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_pins.odb $(BUILD)/%/4_scan.sum
	$(call run_stage,$<)

$(BUILD)/%/5_grid.odb: $(BUILD)/%/4_scan.odb $(BUILD)/%/5_grid.sum
	$(call run_stage,$<)

$(BUILD)/%/6_gplace.odb: $(BUILD)/%/5_grid.odb $(BUILD)/%/6_gplace.sum
	$(call run_stage,$<)

$(BUILD)/%/6_spares.odb: $(BUILD)/%/6_gplace.odb $(BUILD)/%/6_spares.sum
	$(call run_stage,$<)

$(BUILD)/%/7_dplace.odb: $(BUILD)/%/$(DPLACE_INPUT).odb $(BUILD)/%/7_dplace.sum
	$(call run_stage,$<)

$(BUILD)/%/8_cts.odb: $(BUILD)/%/7_dplace.odb $(BUILD)/%/8_cts.sum
	$(call run_stage,$<)

$(BUILD)/%/9_groute.odb: $(BUILD)/%/8_cts.odb $(BUILD)/%/9_groute.sum
	$(call run_stage,$<)

$(BUILD)/%/10_route.odb: $(BUILD)/%/9_groute.odb $(BUILD)/%/10_route.sum
	$(call run_stage,$<)

$(BUILD)/%/11_eco.odb: $(BUILD)/%/10_route.odb $(BUILD)/%/11_eco.sum
	$(call run_stage,$<)

# GDS: the routed DEF with the cells', SRAMs' and partitions' own layouts, and then the
# density fill in the level's top cell
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
gds_cells_fmt_part = $(KIT_GDS) $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
gds_cells_fmt_top = $(BUILD)/fmt_part/fmt_part.gds $(KIT_GDS) \
  $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
# The SRAMs' GDS holds empty placeholder cells
GDS_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_.*

define stream_gds
	@LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) BLOCKS_DIR=$(BUILD) \
	  scripts/stream_gds.sh $(BUILD)/$(1)/$(ROUTED_$(1)).def $@ "$(gds_cells_$(1))" "$(GDS_EMPTY_CELLS)" \
	  > $(@D)/logs/stream.log 2>&1 || { tail -n 30 $(@D)/logs/stream.log; exit 1; }
	@tail -n 1 $(@D)/logs/stream.log
endef

# A level outside the density rules keeps its GDS as .new, for a look
define fill_gds
	@LEVEL=$(1) scripts/fill_gds.sh $< $@.new $(@D)/density.txt > $(@D)/logs/fill.log 2>&1 \
	  || { tail -n 30 $(@D)/logs/fill.log; exit 1; }
	@mv $@.new $@
	@tail -n 1 $(@D)/logs/fill.log
endef

define level_stream
$(BUILD)/$(1)/routed.gds.inputs: FORCE | $(BUILD)/$(1)/$(ROUTED_$(1)).odb $(filter $(BUILD)/%,$(gds_cells_$(1))) $(block_lef_$(1))
	$$(call input_sums,$(BUILD)/$(1)/$(ROUTED_$(1)).def $(filter $(BUILD)/%,$(gds_cells_$(1))) $(block_lef_$(1)) \
	  scripts/stream_gds.sh scripts/stream_gds.py flow/kit.tcl,$(1) design,$(gds_cells_$(1)) $(GDS_EMPTY_CELLS))

$(BUILD)/$(1)/routed.gds: $(BUILD)/$(1)/routed.gds.inputs
	$$(call stream_gds,$(1))
endef
$(foreach level,fmt_part fmt_top,$(eval $(call level_stream,$(level))))

# The fill reruns when its scripts or the level's fill settings change
$(BUILD)/%/fill.sum: FORCE
	+@mkdir -p $(@D)
	+@{ cat scripts/fill_gds.sh scripts/fill_gds.py; tclsh scripts/stage_settings.tcl $(SETTINGS_DIR)/$*.tcl fill; } \
	  | md5sum > $@.new
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD)/fmt_part/fmt_part.gds: $(BUILD)/fmt_part/routed.gds $(BUILD)/fmt_part/fill.sum
	$(call fill_gds,fmt_part)

$(BUILD)/fmt_top/fmt_top.gds: $(BUILD)/fmt_top/routed.gds $(BUILD)/fmt_top/fill.sum
	$(call fill_gds,fmt_top)

# Strict antenna check of both levels' GDS. The kit's deck counts a diode for the whole
# net, also where only a higher metal joins it to the gate, so a copy is made at run time
# in which a diode counts only from the metal that joins it. A ratio up to ANTENNA_LIMIT
# may stand against the deck's 200.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_LIMIT ?= 220
ANTENNA_THREADS ?= 4

# The copy is written afresh every time and replaced only when it differs
$(BUILD)/antenna/strict.drc: FORCE
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $@.new
	@test $$(diff $(ANTENNA_DECKS)/antenna.drc $@.new | grep -c '^>') -eq 4 \
	  || { echo "antenna: the kit's deck no longer takes the edits"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

define antenna_deck
$(BUILD)/antenna/$(1).lyrdb.inputs: FORCE | $(BUILD)/$(1)/$(1).gds $(BUILD)/antenna/strict.drc
	$$(call input_sums,$(BUILD)/$(1)/$(1).gds $(BUILD)/antenna/strict.drc,,$(1))

$(BUILD)/antenna/$(1).lyrdb: $(BUILD)/antenna/$(1).lyrdb.inputs
	@echo "antenna deck on $(BUILD)/$(1)/$(1).gds"
	@klayout -b -r $(BUILD)/antenna/strict.drc -rd input=$(abspath $(BUILD)/$(1)/$(1).gds) -rd topcell=$(1) \
	  -rd report=$$(abspath $$@.new) -rd threads=$(ANTENNA_THREADS) -rd log=$$(abspath $$(@D))/$(1).log \
	  > $$(@D)/$(1).out 2>&1 || { tail -n 20 $$(@D)/$(1).out; exit 1; }
	@mv $$@.new $$@
endef
$(foreach level,fmt_part fmt_top,$(eval $(call antenna_deck,$(level))))

check-antenna: $(BUILD)/antenna/fmt_part.lyrdb $(BUILD)/antenna/fmt_top.lyrdb
	@python3 scripts/antenna_report.py --limit $(ANTENNA_LIMIT) $(foreach level,fmt_part fmt_top,$(level)=$(BUILD)/antenna/$(level).lyrdb)

.PHONY: check-antenna

# Every shape of both levels inside the outline: the routed DEF, and the filled GDS with
# the abstract LEF. A neighbour abuts the block at its outline.
define outline_def
$(BUILD)/$(1)/outline_def.txt.inputs: FORCE | $(BUILD)/$(1)/$(ROUTED_$(1)).odb $(block_lef_$(1))
	$$(call input_sums,$(BUILD)/$(1)/$(ROUTED_$(1)).def $(block_lef_$(1)) scripts/check_outline.tcl scripts/outline.tcl \
	  flow/kit.tcl $(SETTINGS_DIR)/$(1).tcl)

$(BUILD)/$(1)/outline_def.txt: $(BUILD)/$(1)/outline_def.txt.inputs
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/$(ROUTED_$(1)).def PLATFORM_DIR=$(PLATFORM_DIR) BLOCKS_DIR=$(BUILD) \
	  $(PNR) scripts/check_outline.tcl > $$@.new 2>&1 || { grep -E '^(outline|check_outline|Error)' $$@.new; exit 1; }
	@grep '^check_outline' $$@.new; mv $$@.new $$@
endef
$(foreach level,fmt_part fmt_top,$(eval $(call outline_def,$(level))))

define outline_gds
$(BUILD)/$(1)/outline_gds.txt.inputs: FORCE | $(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/$(1).lef
	$$(call input_sums,$(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/$(1).lef scripts/check_outline.py,,$(1))

$(BUILD)/$(1)/outline_gds.txt: $(BUILD)/$(1)/outline_gds.txt.inputs
	@klayout -zz -r scripts/check_outline.py -rd level=$(1) -rd gds=$(BUILD)/$(1)/$(1).gds -rd lef=$(BUILD)/$(1)/$(1).lef \
	  > $$@.new 2>&1 || { grep -E 'PAST|^check_outline|rror' $$@.new; exit 1; }
	@grep '^check_outline' $$@.new; mv $$@.new $$@
endef
$(foreach level,fmt_part fmt_top,$(eval $(call outline_gds,$(level))))

check-outline: $(foreach level,fmt_part fmt_top,$(BUILD)/$(level)/outline_def.txt $(BUILD)/$(level)/outline_gds.txt)

.PHONY: check-outline

# Floorplan rules and pictures
define floorplan_check
$(BUILD)/$(1)/floorplan_check.txt.inputs: FORCE | $(BUILD)/$(1)/7_dplace.odb $(block_lef_$(1))
	$$(call input_sums,$(BUILD)/$(1)/7_dplace.def $(BUILD)/$(1)/1_floorplan.def $(block_lef_$(1)) \
	  scripts/check_floorplan.tcl scripts/outline.tcl flow/kit.tcl $(SETTINGS_DIR)/$(1).tcl signoff/$(1).limits.toml)

$(BUILD)/$(1)/floorplan_check.txt: $(BUILD)/$(1)/floorplan_check.txt.inputs
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/7_dplace.def PLATFORM_DIR=$(PLATFORM_DIR) BLOCKS_DIR=$(BUILD) \
	  $(PNR) scripts/check_floorplan.tcl > $$@.new 2>&1 || { grep -v '^ok:' $$@.new; exit 1; }
	@grep -E "^(FAIL|check_floorplan)" $$@.new; mv $$@.new $$@
endef
$(foreach level,fmt_part fmt_top,$(eval $(call floorplan_check,$(level))))

# One picture of a level: $(call layout_picture,PICTURE,LEVEL,DATABASE,WIDTH,VIEW,WINDOW,HIGHLIGHT[,MARK]),
# drawn from the database's DEF, with the instances that MARK matches marked
define layout_picture
$(1).inputs: FORCE | $(3) $(block_lef_$(2))
	$$(call input_sums,$(basename $(3)).def $(block_lef_$(2)) scripts/layout_picture.sh scripts/layout_picture.py \
	  flow/kit.tcl,$(2) design,$(4) $(5) $(6) $(7)$(if $(8), mark $(8)))

$(1): $(1).inputs
	@LEVEL=$(2) PLATFORM_DIR=$(PLATFORM_DIR) BLOCKS_DIR=$(BUILD) \
	  scripts/layout_picture.sh $(basename $(3)).def $$@ $(4) $(5) "$(6)" '$(7)' '$(8)'
endef

$(foreach level,fmt_part fmt_top,$(eval $(call layout_picture,$(BUILD)/$(level)/placed.png,$(level),$(BUILD)/$(level)/7_dplace.odb,1200,cells)))

# Routed levels with their signal wires and supply grid, and two close views: the
# partition's south edge with the mask pins beside the channel 1 SRAM, and the top's
# channel between partitions 1 and 2 with the clock spine (in red) above it
$(foreach level,fmt_part fmt_top,$(eval $(call layout_picture,$(BUILD)/$(level)/routed.png,$(level),$(BUILD)/$(level)/$(ROUTED_$(level)).odb,2000,routed)))

SOUTH_EDGE_WINDOW := 700 -4 960 160
# The top's south edge under partition 0's mask pins: the ser_ pins on the die edge, their
# buffers in the four rows above it, the partition's pins and the grid's lowest shapes
TOP_SOUTH_EDGE_WINDOW := 880 -2 1040 60
CHANNEL_WINDOW := 2190 620 2510 900
SPINE_NETS := clk_core|clknet_.*clk_core|u_part[0-9]+_clock_trim[0-9]+

$(eval $(call layout_picture,$(BUILD)/fmt_part/south_edge.png,fmt_part,$(BUILD)/fmt_part/$(ROUTED_fmt_part).odb,1400,routed,$(SOUTH_EDGE_WINDOW)))
$(eval $(call layout_picture,$(BUILD)/fmt_top/south_edge.png,fmt_top,$(BUILD)/fmt_top/$(ROUTED_fmt_top).odb,1400,routed,$(TOP_SOUTH_EDGE_WINDOW)))
$(eval $(call layout_picture,$(BUILD)/fmt_top/channel.png,fmt_top,$(BUILD)/fmt_top/$(ROUTED_fmt_top).odb,1400,routed,$(CHANNEL_WINDOW),$(SPINE_NETS)))

# The committed pictures in runs/
runs/%-routed.png: FORCE | $(BUILD)/%/routed.png
	$(call copy_changed,$(BUILD)/$*/routed.png)

runs/fmt_part-south-edge.png: FORCE | $(BUILD)/fmt_part/south_edge.png
	$(call copy_changed,$(BUILD)/fmt_part/south_edge.png)

runs/fmt_top-channel.png: FORCE | $(BUILD)/fmt_top/channel.png
	$(call copy_changed,$(BUILD)/fmt_top/channel.png)

runs/fmt_top-south-edge.png: FORCE | $(BUILD)/fmt_top/south_edge.png
	$(call copy_changed,$(BUILD)/fmt_top/south_edge.png)

floorplan-part: $(BUILD)/fmt_part/1_floorplan.odb
gplace-part: $(BUILD)/fmt_part/6_gplace.odb
place-part: $(BUILD)/fmt_part/7_dplace.odb $(BUILD)/fmt_part/floorplan_check.txt
floorplan-top: $(BUILD)/fmt_top/1_floorplan.odb
place-top: $(BUILD)/fmt_top/7_dplace.odb $(BUILD)/fmt_top/floorplan_check.txt
route-part: $(BUILD)/fmt_part/11_eco.odb
gds-part: $(BUILD)/fmt_part/fmt_part.gds
route-top: $(BUILD)/fmt_top/11_eco.odb
gds-top: $(BUILD)/fmt_top/fmt_top.gds
pictures: $(BUILD)/fmt_part/placed.png $(BUILD)/fmt_top/placed.png
routed-pictures: $(BUILD)/fmt_part/routed.png $(BUILD)/fmt_top/routed.png $(BUILD)/fmt_part/south_edge.png \
  $(BUILD)/fmt_top/channel.png $(BUILD)/fmt_top/south_edge.png
run-pictures: $(foreach level,fmt_part fmt_top,runs/$(level)-routed.png) runs/fmt_part-south-edge.png \
  runs/fmt_top-channel.png runs/fmt_top-south-edge.png

.PHONY: floorplan-part gplace-part place-part views-part floorplan-top place-top pictures FORCE
.PHONY: route-part gds-part route-top gds-top routed-pictures run-pictures
FORCE:

# Sign-off of both grades. The 2.2 Gb/s grade: both levels of release 1.0.1 from the
# netlists to GDS and release 1.3's top, then the checks: the partition first, because
# the tops read its views and the result of its run, then release 1.0.1's top, which is
# also the start of the new top's [frozen] table, then release 1.3's top and its own
# checks, the top that goes out. The ECO stages of releases 1.1, 1.2 and 2.1, which the
# new tops no longer need, stay in the tree outside this target and CI; they run at
# release 2.1's commit, a8da23b. The 2.5 Gb/s grade (grade/2g5.mk) follows with its
# own. A failed configuration does not stop the others; the target fails at the end if
# any did. SIGNOFF_GRADES=2g5 (or 2g2) signs off one grade, for a release run split in
# two.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_GRADES ?= 2g2 2g5
# The project's own sign-off scripts, in order: the activity runs come before the power
# and IR checks that read them
SIGNOFF_SCRIPTS ?= check-xprop check-scan check-capture check-bist activity check-insertion check-gating \
  check-flat-timing check-power check-ir check-outline
SIGNOFF_CONFIGS_2g2 := fmt_part fmt_top fmt_top_r13
SIGNOFF_CONFIGS_2g5 := fmt_part_2g5 fmt_top_2g5 fmt_top_2g5_r22
SIGNOFF_CONFIGS := $(foreach grade,$(SIGNOFF_GRADES),$(SIGNOFF_CONFIGS_$(grade)))

signoff: $(addprefix signoff-,$(SIGNOFF_GRADES))
	@! grep -qv '^0$$' $(foreach config,$(SIGNOFF_CONFIGS),$(BUILD)/signoff/$(config).status) \
	  $(foreach grade,$(SIGNOFF_GRADES),$(BUILD)/signoff/scripts_$(grade).status)

# The activity dumps come first as well, since the faults of the power and IR checks read
# them in the sign-off command's copies of the project.
signoff-2g2: gds-part views-part gds-top views-top r13-layout
	@mkdir -p $(BUILD)/signoff
	$(MAKE) activity
	signoff run signoff/fmt_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff/fmt_part.status
	signoff run signoff/fmt_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff/fmt_top.status
	signoff run signoff/fmt_top_r13.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff/fmt_top_r13.status
	$(MAKE) -k r13-signoff-scripts; echo $$? > $(BUILD)/signoff/scripts_2g2.status

# Release 1.0.1's own checks, on its top
signoff-scripts: $(SIGNOFF_SCRIPTS)

.PHONY: signoff signoff-2g2 signoff-scripts

# Classes of a placed level's worst setup paths in the functional mode at the slow corner,
# for a trial at a new clock: crossing, reset, port, partition interface, SRAM access,
# wire or logic depth
TRIAL_PATHS ?= 300
TRIAL_LIMIT_NS ?= 0.32

$(BUILD)/%/trial_paths.txt: $(BUILD)/%/7_dplace.odb scripts/sta/trial_paths.tcl scripts/sta/path_classes.py
	@LEVEL=$* RESULTS_DIR=$(@D) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) STRICT_CONSTRAINTS=0 PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$< SDC_FILE=$($*_SDC) CORNER=slow PATHS=$(TRIAL_PATHS) REPORT=$(@D)/logs/trial_paths.rpt \
	  $(PNR) scripts/sta/trial_paths.tcl > $(@D)/logs/trial_paths.log 2>&1 || { tail -n 20 $(@D)/logs/trial_paths.log; exit 1; }
	@python3 scripts/sta/path_classes.py $(@D)/logs/trial_paths.rpt --limit $(TRIAL_LIMIT_NS) \
	  --srams "$$(tclsh scripts/stage_settings.tcl $(SETTINGS_DIR)/$*.tcl design | sed -n 's/^design(srams) //p')" \
	  --blocks "$$(tclsh scripts/stage_settings.tcl $(SETTINGS_DIR)/$*.tcl design | sed -n 's/^design(blocks) //p')" > $@.new
	@grep -h '^trial paths:' $(@D)/logs/trial_paths.log | tee -a $@.new
	@mv $@.new $@

trial-paths: $(BUILD)/fmt_part/trial_paths.txt $(BUILD)/fmt_top/trial_paths.txt

.PHONY: trial-paths

# The same classes on a routed level, with the tree and sign-off's slow extraction
$(BUILD)/%/routed_paths.txt: $(BUILD)/%/parasitics/slow_1p08V_125C.spef scripts/sta/trial_paths.tcl scripts/sta/path_classes.py
	@LEVEL=$* RESULTS_DIR=$(@D) BLOCKS_DIR=$(BUILD) THREADS=$(PNR_THREADS) STRICT_CONSTRAINTS=0 PLATFORM_DIR=$(PLATFORM_DIR) \
	  INPUT_DB=$(BUILD)/$*/$(ROUTED_$*).odb SDC_FILE=$($*_SDC) CORNER=slow PROPAGATED=1 SPEF=$< PATHS=$(TRIAL_PATHS) \
	  REPORT=$(@D)/logs/routed_paths.rpt $(PNR) scripts/sta/trial_paths.tcl > $(@D)/logs/routed_paths.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/routed_paths.log; exit 1; }
	@python3 scripts/sta/path_classes.py $(@D)/logs/routed_paths.rpt --limit $(TRIAL_LIMIT_NS) \
	  --srams "$$(tclsh scripts/stage_settings.tcl $(SETTINGS_DIR)/$*.tcl design | sed -n 's/^design(srams) //p')" \
	  --blocks "$$(tclsh scripts/stage_settings.tcl $(SETTINGS_DIR)/$*.tcl design | sed -n 's/^design(blocks) //p')" > $@.new
	@grep -h '^trial paths:' $(@D)/logs/routed_paths.log | tee -a $@.new
	@mv $@.new $@

routed-paths: $(BUILD)/fmt_part/routed_paths.txt $(BUILD)/fmt_top/routed_paths.txt

.PHONY: routed-paths
