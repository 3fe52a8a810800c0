# Spare cells of the 2.5 Gb/s grade: the check of both routed levels and of the ECO top,
# the bad copies that the check must reject, the distances to the islands, and pictures

SPARE_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
SPARE_SCRIPTS := scripts/check_spares.py scripts/stage_settings.tcl

# The check of one level: $(call spare_check,RESULT,LEVEL,DEF,DATABASE[,USED])
define spare_check
$(1).inputs: FORCE | $(4)
	$$(call input_sums,$(3) $(5) $(SPARE_SCRIPTS) $(SPARE_LEF) flow/2g5/$(2).tcl)

$(1): $(1).inputs $(5)
	@python3 scripts/check_spares.py $(3) --settings flow/2g5/$(2).tcl --lef $(SPARE_LEF) $(if $(5),--used $(5)) \
	  > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@cat $$@.new; mv $$@.new $$@
endef

SPARE_CHECKS := $(GRADE_BUILD)/fmt_part/spares_check.txt $(GRADE_BUILD)/fmt_top/spares_check.txt
$(eval $(call spare_check,$(GRADE_BUILD)/fmt_part/spares_check.txt,fmt_part,$(GRADE_BUILD)/fmt_part/11_eco.def,$(GRADE_BUILD)/fmt_part/11_eco.odb))
$(eval $(call spare_check,$(GRADE_BUILD)/fmt_top/spares_check.txt,fmt_top,$(GRADE_BUILD)/fmt_top/11_eco.def,$(GRADE_BUILD)/fmt_top/11_eco.odb))

# The ECO top is checked once its routed DEF exists, with the spares that it used
ifneq ($(wildcard $(GRADE_ECO_TOP)/12_eco.def),)
SPARE_CHECKS += $(GRADE_ECO_TOP)/spares_check.txt
$(eval $(call spare_check,$(GRADE_ECO_TOP)/spares_check.txt,fmt_top,$(GRADE_ECO_TOP)/12_eco.def,,$(GRADE_ECO_TOP)/spares_used.txt))
endif

check-spares: $(SPARE_CHECKS)

# Bad copies of the routed partition, each of which the check must fail with its own
# message, and the clean copy, which it must pass
check-spares-faults: | $(GRADE_BUILD)/fmt_part/11_eco.odb
	python3 scripts/check_spares_faults.py $(GRADE_BUILD)/fmt_part/11_eco.def --settings flow/2g5/fmt_part.tcl \
	  --lef $(SPARE_LEF) --out $(GRADE_BUILD)/spare_faults

# Distances from the control units' and the channels' cells to the islands
spare-distances: | $(GRADE_BUILD)/fmt_part/11_eco.odb $(GRADE_BUILD)/fmt_top/11_eco.odb
	@for level in fmt_part fmt_top; do \
	  python3 scripts/spare_distances.py $(GRADE_BUILD)/$$level/11_eco.def --settings flow/2g5/$$level.tcl \
	    --lef $(SPARE_LEF) || exit 1; \
	done

.PHONY: check-spares check-spares-faults spare-distances

# Both routed levels with the islands marked. The rules are made in the grade's own make,
# whose BUILD is the grade's build root.
$(foreach level,fmt_part fmt_top,$(eval $(call layout_picture,$(BUILD)/$(level)/spares.png,$(level),$(BUILD)/$(level)/$(ROUTED_$(level)).odb,2000,cells,,,^spare_)))

runs/%_2g5-spares.png: FORCE
	@$(grade_make) $(GRADE_BUILD)/$*/spares.png
	$(call copy_changed,$(GRADE_BUILD)/$*/spares.png)

spare-pictures: runs/fmt_part_2g5-spares.png runs/fmt_top_2g5-spares.png

.PHONY: spare-pictures
