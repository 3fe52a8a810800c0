# Tool commands: gatesyn for synthesis, laypnr for layout, poppy for simulation,
# eqcheck for equivalence

GATESYN := gatesyn
PNR := laypnr -no_init -no_splash -exit
# The router's own commands that layout scripts call by a neutral name
PNR_HOOKS := tools/pnr_hooks.tcl
POPPY := poppy
EQCHECK := eqcheck

SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4

# The version goes into the synthesis sum, so a new release reruns synthesis
SYNTH_VERSION = $(shell $(GATESYN) --version)

# Simulation; the kit's SRAM models carry no time unit of their own
BENCH_SIM = $(POPPY) sim --top fmt_tb --seed $(BENCH_SEED) --timescale 1ns/1ps -f

# Synthesis of one level from its file lists and functional constraints
$(BUILD)/%/synth.v: $(BUILD)/%/synth.sha256
	@rm -rf $(@D)/stages $(@D)/hints
	@echo "synthesis of $*"
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
	  $(GATESYN) tools/synth.tcl $* $(SYNTH_SDC_$*) $(@D) "$(SYNTH_BOXES_$*)" $(RTL_LIST_$*) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/synth_counts.txt

# Equivalence of the partition's netlist after global placement with its RTL. The
# checker refuses links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down.
EQ_PART_DIR = $(abspath $(realpath $(BUILD)))/fmt_part/eqcheck

$(BUILD)/fmt_part/equivalence_netlist.v.inputs: FORCE | $(PART_GPLACE)
	$(call input_sums,$(PART_GPLACE) tools/eqcheck_netlist.tcl)

$(BUILD)/fmt_part/equivalence_netlist.v: $(BUILD)/fmt_part/equivalence_netlist.v.inputs
	INPUT_DB=$(PART_GPLACE) OUTPUT_VERILOG=$@ $(PNR) tools/eqcheck_netlist.tcl > $(@D)/eqcheck_netlist.log 2>&1 \
	  || { tail -n 30 $(@D)/eqcheck_netlist.log; exit 1; }

# The reference is read from the RTL. Its stamp stands outside ref/, which the step
# clears first.
$(BUILD)/fmt_part/eqcheck/ref.inputs: FORCE
	$(call input_sums,$(RTL_LIST_fmt_part) $$(sed -e 's@//.*@@' $(RTL_LIST_fmt_part)),,$(SYNTH_VERSION) $(SLOW_LIBS),$(@D)/ref/ref.v)

$(BUILD)/fmt_part/eqcheck/ref/ref.v: $(BUILD)/fmt_part/eqcheck/ref.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	$(GATESYN) ref --top fmt_part $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ -f $(RTL_LIST_fmt_part) > $(@D)/ref.log 2>&1 \
	  || { tail -n 30 $(@D)/ref.log; exit 1; }

equiv-part: $(BUILD)/fmt_part/eqcheck/ref/ref.v $(EQUIV_PART_NETLIST) tools/eqcheck_part.yaml
	@rm -rf $(EQ_PART_DIR)/net $(EQ_PART_DIR)/hints
	@mkdir -p $(EQ_PART_DIR)/net
	cp $(EQUIV_PART_NETLIST) $(EQ_PART_DIR)/net/netlist.v
	cp -r $(BUILD)/fmt_part/hints $(EQ_PART_DIR)/hints
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'\''$(lib)'\'',)|; s|,]|]|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' tools/eqcheck_part.yaml > $(EQ_PART_DIR)/job.yaml
	cd $(EQ_PART_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -n 1 eqcheck.log; exit $$status

.PHONY: equiv-part

# Simulation checks (sim/owncheck.mk): the scripts fill in %TOP%, %FILES% and %VCD%.
# Gate-level runs take the kit's cell models without their specify blocks.
CHECK_SIM_THREADS ?= 4
CHECK_SIM = $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_SIM_THREADS) -nospecify --top %TOP% -f %FILES%
CHECK_SIM_DUMP = -vcd %VCD%

# The layout tool's tree builder takes a skew bound; the level's value is in flow/
export CTS_SKEW_OPTION := -max_skew

# Equivalence of the release 1.1 ECO's routed netlist with the patched RTL as resynthesized,
# both without the scan outputs; scan is held off, and the two clocks count apart
EQ_ECO_DIR = $(abspath $(realpath $(BUILD)))/eco/fmt_top/eqcheck

$(BUILD)/eco/fmt_top/equivalence_netlist.v.inputs: FORCE | $(BUILD)/eco/fmt_top/12_eco.odb
	$(call input_sums,$(BUILD)/eco/fmt_top/12_eco.odb tools/eqcheck_netlist.tcl)

$(BUILD)/eco/fmt_top/equivalence_netlist.v: $(BUILD)/eco/fmt_top/equivalence_netlist.v.inputs
	INPUT_DB=$(BUILD)/eco/fmt_top/12_eco.odb OUTPUT_VERILOG=$@ $(PNR) tools/eqcheck_netlist.tcl \
	  > $(@D)/logs/eqcheck_netlist.log 2>&1 || { tail -n 30 $(@D)/logs/eqcheck_netlist.log; exit 1; }

$(BUILD)/eco/fmt_top/eqcheck/ref.inputs: FORCE | $(BUILD)/eco/fmt_top/synth.v $(BUILD)/fmt_part/synth.v
	$(call input_sums,$(BUILD)/eco/fmt_top/synth.v $(BUILD)/fmt_part/synth.v,,$(SYNTH_VERSION) $(SLOW_LIBS),$(@D)/ref/ref.v)

$(BUILD)/eco/fmt_top/eqcheck/ref/ref.v: $(BUILD)/eco/fmt_top/eqcheck/ref.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	$(GATESYN) ref --top fmt_top $(addprefix --lib ,$(SLOW_LIBS)) --blackbox fmt_part --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(BUILD)/eco/fmt_top/synth.v $(BUILD)/fmt_part/synth.v \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; exit 1; }

equiv-eco: $(BUILD)/eco/fmt_top/eqcheck/ref/ref.v $(BUILD)/eco/fmt_top/equivalence_netlist.v tools/eqcheck_eco.yaml
	@rm -rf $(EQ_ECO_DIR)/net
	@mkdir -p $(EQ_ECO_DIR)/net
	cp $(BUILD)/eco/fmt_top/equivalence_netlist.v $(EQ_ECO_DIR)/net/netlist.v
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'\''$(lib)'\'',)|; s|,]|]|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' tools/eqcheck_eco.yaml > $(EQ_ECO_DIR)/job.yaml
	cd $(EQ_ECO_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -n 1 eqcheck.log; exit $$status

.PHONY: equiv-eco

# Equivalence of the release 1.2 ECO's routed netlist with the twice-patched RTL as
# resynthesized, on the same terms as release 1.1's
EQ_ECO2_DIR = $(abspath $(realpath $(BUILD)))/eco2/fmt_top/eqcheck

$(BUILD)/eco2/fmt_top/equivalence_netlist.v.inputs: FORCE | $(BUILD)/eco2/fmt_top/13_eco.odb
	$(call input_sums,$(BUILD)/eco2/fmt_top/13_eco.odb tools/eqcheck_netlist.tcl)

$(BUILD)/eco2/fmt_top/equivalence_netlist.v: $(BUILD)/eco2/fmt_top/equivalence_netlist.v.inputs
	INPUT_DB=$(BUILD)/eco2/fmt_top/13_eco.odb OUTPUT_VERILOG=$@ $(PNR) tools/eqcheck_netlist.tcl \
	  > $(@D)/logs/eqcheck_netlist.log 2>&1 || { tail -n 30 $(@D)/logs/eqcheck_netlist.log; exit 1; }

$(BUILD)/eco2/fmt_top/eqcheck/ref.inputs: FORCE | $(BUILD)/eco2/fmt_top/synth.v $(BUILD)/fmt_part/synth.v
	$(call input_sums,$(BUILD)/eco2/fmt_top/synth.v $(BUILD)/fmt_part/synth.v,,$(SYNTH_VERSION) $(SLOW_LIBS),$(@D)/ref/ref.v)

$(BUILD)/eco2/fmt_top/eqcheck/ref/ref.v: $(BUILD)/eco2/fmt_top/eqcheck/ref.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	$(GATESYN) ref --top fmt_top $(addprefix --lib ,$(SLOW_LIBS)) --blackbox fmt_part --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(BUILD)/eco2/fmt_top/synth.v $(BUILD)/fmt_part/synth.v \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; exit 1; }

# EQ_NETLIST picks the netlist: release 1.2's by default, or release 1.1's
# ($(BUILD)/eco/fmt_top/equivalence_netlist.v), which must come out unequal
EQ_NETLIST ?= $(BUILD)/eco2/fmt_top/equivalence_netlist.v

equiv-eco2: $(BUILD)/eco2/fmt_top/eqcheck/ref/ref.v $(EQ_NETLIST) tools/eqcheck_eco.yaml
	@rm -rf $(EQ_ECO2_DIR)/net
	@mkdir -p $(EQ_ECO2_DIR)/net
	cp $(EQ_NETLIST) $(EQ_ECO2_DIR)/net/netlist.v
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'\''$(lib)'\'',)|; s|,]|]|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' tools/eqcheck_eco.yaml > $(EQ_ECO2_DIR)/job.yaml
	cd $(EQ_ECO2_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -n 1 eqcheck.log; exit $$status

.PHONY: equiv-eco2

# Equivalence of the 2.5 Gb/s grade's netlists with release 1.2's twice-patched RTL, whose
# function the grade keeps. The reference is read from GRADE_EQ_SRC, a patched copy.
# Release 1.1's (build/eco/src), whose STICKY logic differs, must come out unequal at the
# top.
GRADE_EQ_SRC ?= $(BUILD)/eco2/src
GRADE_EQ_DIR = $(abspath $(realpath $(BUILD)))/2g5/equivalence

# The partition's netlists, each NAME:JOB for $(BUILD)/2g5/equivalence/NAME.v and
# tools/JOB.yaml. The placed netlist is checked on the terms of equiv-part. The routed one
# needs control_rule off as well, because the scan stitch's lockup latches, clocked from
# the tree's leaves, have no partner in the RTL. A scratch netlist can be named here
# instead, such as an altered copy that must come out unequal.
GRADE_EQ_PART_JOBS ?= fmt_part_6_gplace:eqcheck_part fmt_part_11_eco:eqcheck_part_routed
grade_eq_part_netlists = $(foreach job,$(GRADE_EQ_PART_JOBS),$(BUILD)/2g5/equivalence/$(firstword $(subst :, ,$(job))).v)

# Netlist of a grade layout without the scan outputs: LEVEL, STAGE
define grade_equivalence_netlist
$(BUILD)/2g5/equivalence/$(1)_$(2).v.inputs: FORCE | $(BUILD)/2g5/$(1)/$(2).odb
	$$(call input_sums,$(BUILD)/2g5/$(1)/$(2).odb tools/eqcheck_netlist.tcl)

$(BUILD)/2g5/equivalence/$(1)_$(2).v: $(BUILD)/2g5/equivalence/$(1)_$(2).v.inputs
	INPUT_DB=$(BUILD)/2g5/$(1)/$(2).odb OUTPUT_VERILOG=$$@ $$(PNR) tools/eqcheck_netlist.tcl > $$@.log 2>&1 \
	  || { tail -n 30 $$@.log; exit 1; }
endef

$(eval $(call grade_equivalence_netlist,fmt_part,6_gplace))
$(eval $(call grade_equivalence_netlist,fmt_part,11_eco))
$(eval $(call grade_equivalence_netlist,fmt_top,11_eco))

# References from the RTL of the copy, the top with the partition as a black box
$(BUILD)/2g5/equivalence/ref_fmt_part.inputs: FORCE | $(GRADE_EQ_SRC)/.applied
	$(call input_sums,$(GRADE_EQ_SRC)/part.f $$(sed -e 's@//.*@@' $(GRADE_EQ_SRC)/part.f),,$(SYNTH_VERSION) $(SLOW_LIBS),$(@D)/ref_fmt_part/ref.v)

$(BUILD)/2g5/equivalence/ref_fmt_part/ref.v: $(BUILD)/2g5/equivalence/ref_fmt_part.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	$(GATESYN) ref --top fmt_part $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ -f $(GRADE_EQ_SRC)/part.f > $(@D)/ref.log 2>&1 \
	  || { tail -n 30 $(@D)/ref.log; exit 1; }

$(BUILD)/2g5/equivalence/ref_fmt_top.inputs: FORCE | $(GRADE_EQ_SRC)/.applied
	$(call input_sums,$(GRADE_EQ_SRC)/part.f $(GRADE_EQ_SRC)/top.f \
	  $$(sed -e 's@//.*@@' $(GRADE_EQ_SRC)/part.f $(GRADE_EQ_SRC)/top.f),,$(SYNTH_VERSION) $(SLOW_LIBS),$(@D)/ref_fmt_top/ref.v)

$(BUILD)/2g5/equivalence/ref_fmt_top/ref.v: $(BUILD)/2g5/equivalence/ref_fmt_top.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	$(GATESYN) ref --top fmt_top $(addprefix --lib ,$(SLOW_LIBS)) --blackbox fmt_part --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ -f $(GRADE_EQ_SRC)/part.f -f $(GRADE_EQ_SRC)/top.f \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; exit 1; }

# One job a netlist, in a folder named after the netlist with the reference copied in,
# run in the current folder: JOB
grade_equivalence_job = sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'\''$(lib)'\'',)|; s|,]|]|' \
  -e 's|@THREADS@|$(EQCHECK_THREADS)|' $(CURDIR)/tools/$(1).yaml > job.yaml && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1

# Every netlist is checked, and the target fails if one is not proved. The hints come
# from the grade's synthesis of the partition.
grade-equiv-part: $(BUILD)/2g5/equivalence/ref_fmt_part/ref.v $(grade_eq_part_netlists) tools/eqcheck_part.yaml \
    tools/eqcheck_part_routed.yaml | $(BUILD)/2g5/fmt_part/6_gplace.odb
	@status=0; for pair in $(GRADE_EQ_PART_JOBS); do \
	  name=$${pair%%:*}; job=$${pair#*:}; folder=$(GRADE_EQ_DIR)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder/net && \
	  cp $(BUILD)/2g5/equivalence/$$name.v $$folder/net/netlist.v && \
	  cp -r $(BUILD)/2g5/equivalence/ref_fmt_part $$folder/ref && cp -r $(BUILD)/2g5/fmt_part/hints $$folder/hints && \
	  ( cd $$folder && $(call grade_equivalence_job,$$job) ); result=$$?; \
	  echo "$$name: $$(tail -n 1 $$folder/eqcheck.log)"; \
	  [ $$result -eq 0 ] || status=1; \
	done; exit $$status

grade-equiv-top: $(BUILD)/2g5/equivalence/ref_fmt_top/ref.v $(BUILD)/2g5/equivalence/fmt_top_11_eco.v tools/eqcheck_eco.yaml
	@folder=$(GRADE_EQ_DIR)/fmt_top_11_eco; \
	  rm -rf $$folder && mkdir -p $$folder/net && \
	  cp $(BUILD)/2g5/equivalence/fmt_top_11_eco.v $$folder/net/netlist.v && \
	  cp -r $(BUILD)/2g5/equivalence/ref_fmt_top $$folder/ref && \
	  cd $$folder && $(call grade_equivalence_job,eqcheck_eco); status=$$?; \
	  echo "fmt_top_11_eco: $$(tail -n 1 eqcheck.log)"; exit $$status

.PHONY: grade-equiv-part grade-equiv-top

# Equivalence of release 2.1's ECO top (build/2g5eco) with its patched RTL, on the terms of
# grade-equiv-top. The freeze flag's flop stores its register's complement after the ECO.
GRADE_ECO_EQ_DIR = $(abspath $(realpath $(BUILD)))/2g5eco/equivalence

$(BUILD)/2g5eco/equivalence/fmt_top_12_eco.v.inputs: FORCE | $(BUILD)/2g5eco/fmt_top/12_eco.odb
	$(call input_sums,$(BUILD)/2g5eco/fmt_top/12_eco.odb tools/eqcheck_netlist.tcl)

$(BUILD)/2g5eco/equivalence/fmt_top_12_eco.v: $(BUILD)/2g5eco/equivalence/fmt_top_12_eco.v.inputs
	INPUT_DB=$(BUILD)/2g5eco/fmt_top/12_eco.odb OUTPUT_VERILOG=$@ $(PNR) tools/eqcheck_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 30 $@.log; exit 1; }

$(BUILD)/2g5eco/equivalence/ref_fmt_top.inputs: FORCE | $(BUILD)/2g5eco/src/.applied
	$(call input_sums,$(BUILD)/2g5eco/src/part.f $(BUILD)/2g5eco/src/top.f \
	  $$(sed -e 's@//.*@@' $(BUILD)/2g5eco/src/part.f $(BUILD)/2g5eco/src/top.f),,$(SYNTH_VERSION) $(SLOW_LIBS),$(@D)/ref_fmt_top/ref.v)

$(BUILD)/2g5eco/equivalence/ref_fmt_top/ref.v: $(BUILD)/2g5eco/equivalence/ref_fmt_top.inputs
	@rm -rf $(@D) && mkdir -p $(@D)
	$(GATESYN) ref --top fmt_top $(addprefix --lib ,$(SLOW_LIBS)) --blackbox fmt_part --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ -f $(BUILD)/2g5eco/src/part.f -f $(BUILD)/2g5eco/src/top.f \
	  > $(@D)/ref.log 2>&1 || { tail -n 30 $(@D)/ref.log; exit 1; }

# GRADE_ECO_EQ_NETLIST picks the netlist: the ECO's by default, or the spare base's
# ($(BUILD)/2g5/equivalence/fmt_top_11_eco.v), which must come out unequal
GRADE_ECO_EQ_NETLIST ?= $(BUILD)/2g5eco/equivalence/fmt_top_12_eco.v

grade-equiv-eco: $(BUILD)/2g5eco/equivalence/ref_fmt_top/ref.v $(GRADE_ECO_EQ_NETLIST) tools/eqcheck_eco.yaml
	@folder=$(GRADE_ECO_EQ_DIR)/fmt_top_12_eco; \
	  rm -rf $$folder && mkdir -p $$folder/net && \
	  cp $(GRADE_ECO_EQ_NETLIST) $$folder/net/netlist.v && \
	  cp -r $(BUILD)/2g5eco/equivalence/ref_fmt_top $$folder/ref && \
	  cd $$folder && $(call grade_equivalence_job,eqcheck_eco); status=$$?; \
	  echo "fmt_top_12_eco: $$(tail -n 1 eqcheck.log)"; exit $$status

.PHONY: grade-equiv-eco

# Survivors of the grade partition's mutant check against the RTL of the grade's copy.
# The mutants come from the mutant folder of a sign-off run of fmt_part_2g5, whose design
# picks its mutant through the module signoff_select at its end. We put a constant select
# in its place and synthesize the result. A job is NUMBER:SCAN:VERDICT, where SCAN is off
# (scan_en held at 0, as sign-off holds it for the inserted ports) or free, and VERDICT is
# what the mutant record gives (equal or unequal). Number none has no mutant on. The
# target fails when a job gives no answer or another verdict.
GRADE_MUTANTS ?= $(BUILD)/signoff/mut_part/mutants
GRADE_MUTANT_JOBS ?= none:off:equal 91:off:unequal 92:off:unequal 94:off:unequal 99:off:equal 99:free:unequal \
  104:off:unequal
GRADE_MUTANT_DIR = $(abspath $(realpath $(BUILD)))/2g5/mutants

grade-mutant-equiv: grade-src
	@test -f $(GRADE_MUTANTS)/mutated.v || { echo "no $(GRADE_MUTANTS)/mutated.v: run the mutant check of fmt_part_2g5 first"; exit 1; }
	@rm -rf $(GRADE_MUTANT_DIR) && mkdir -p $(GRADE_MUTANT_DIR)/ref
	$(GATESYN) ref --top fmt_part $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(GRADE_MUTANT_DIR)/ref/findings.txt -o $(GRADE_MUTANT_DIR)/ref/ref.v -f $(BUILD)/2g5/src/part.f \
	  > $(GRADE_MUTANT_DIR)/ref/ref.log 2>&1 || { tail -n 30 $(GRADE_MUTANT_DIR)/ref/ref.log; exit 1; }
	@high=$$(sed -n 's/^module signoff_select(output \[\([0-9]*\):0\] on);$$/\1/p' $(GRADE_MUTANTS)/mutated.v); \
	  [ -n "$$high" ] || { echo "no select module in $(GRADE_MUTANTS)/mutated.v"; exit 1; }; \
	  status=0; for job in $(GRADE_MUTANT_JOBS); do \
	  number=$${job%%:*}; rest=$${job#*:}; scan=$${rest%%:*}; expected=$${rest#*:}; \
	  shift=$$number; [ $$number = none ] && shift=$$((high + 1)); \
	  folder=$(GRADE_MUTANT_DIR)/$${number}_scan_$$scan; mkdir -p $$folder/synth $$folder/net; \
	  sed '/^module signoff_select/,$$d' $(GRADE_MUTANTS)/mutated.v > $$folder/synth/design.v; \
	  printf "module signoff_select(output [%s:0] on);\n  assign on = %s'(1) << %s;\nendmodule\n" \
	    $$high $$((high + 1)) $$shift >> $$folder/synth/design.v; \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LIBS="$(SLOW_LIBS)" TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
	    $(GATESYN) tools/synth_mutant.tcl $$folder/synth/design.v $$folder/synth > $$folder/synth/synth.log 2>&1 \
	    || { tail -n 30 $$folder/synth/synth.log; exit 1; }; \
	  cp -r $(GRADE_MUTANT_DIR)/ref $$folder/ref && cp $$folder/synth/synth.v $$folder/net/netlist.v && \
	  cp -r $$folder/synth/hints $$folder/hints; \
	  constants='constants: {scan_en: 0}'; [ $$scan = free ] && constants=''; \
	  sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'\''$(lib)'\'',)|; s|,]|]|' -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	    -e "s|@CONSTANTS@|$$constants|" tools/eqcheck_mutant.yaml > $$folder/job.yaml; \
	  ( cd $$folder && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 ); result=$$?; \
	  case $$result in 0) verdict=equal;; 1) verdict=unequal;; *) verdict=none;; esac; \
	  line="$$number scan $$scan: $$(tail -n 1 $$folder/eqcheck.log | sed 's/^.*Verdict: //')"; \
	  echo "$$line" | tee -a $(GRADE_MUTANT_DIR)/verdicts.txt; \
	  grep -h 'Found difference for PO' $$folder/eqcheck.log | sed 's/^.*Found/  found/' | tee -a $(GRADE_MUTANT_DIR)/verdicts.txt; \
	  [ $$verdict = $$expected ] || { echo "  expected $$expected"; status=1; }; \
	done; exit $$status

.PHONY: grade-mutant-equiv

# Equivalence of a top laid out anew in a build root of its own (releases 1.3 and 2.2)
# with the RTL of that root's copy, on the terms of grade-equiv-top: ROOT, TARGET
define top_equivalence
$(BUILD)/$(1)/equivalence/fmt_top_11_eco.v.inputs: FORCE | $(BUILD)/$(1)/fmt_top/11_eco.odb
	$$(call input_sums,$(BUILD)/$(1)/fmt_top/11_eco.odb tools/eqcheck_netlist.tcl)

$(BUILD)/$(1)/equivalence/fmt_top_11_eco.v: $(BUILD)/$(1)/equivalence/fmt_top_11_eco.v.inputs
	INPUT_DB=$(BUILD)/$(1)/fmt_top/11_eco.odb OUTPUT_VERILOG=$$@ $$(PNR) tools/eqcheck_netlist.tcl > $$@.log 2>&1 \
	  || { tail -n 30 $$@.log; exit 1; }

$(BUILD)/$(1)/equivalence/ref_fmt_top.inputs: FORCE | $(BUILD)/$(1)/src/.applied
	$$(call input_sums,$(BUILD)/$(1)/src/part.f $(BUILD)/$(1)/src/top.f \
	  $$$$(sed -e 's@//.*@@' $(BUILD)/$(1)/src/part.f $(BUILD)/$(1)/src/top.f),,$(SYNTH_VERSION) $(SLOW_LIBS),$$(@D)/ref_fmt_top/ref.v)

$(BUILD)/$(1)/equivalence/ref_fmt_top/ref.v: $(BUILD)/$(1)/equivalence/ref_fmt_top.inputs
	@rm -rf $$(@D) && mkdir -p $$(@D)
	$$(GATESYN) ref --top fmt_top $$(addprefix --lib ,$$(SLOW_LIBS)) --blackbox fmt_part --remove-port scan_out \
	  --findings $$(@D)/findings.txt -o $$@ -f $(BUILD)/$(1)/src/part.f -f $(BUILD)/$(1)/src/top.f \
	  > $$(@D)/ref.log 2>&1 || { tail -n 30 $$(@D)/ref.log; exit 1; }

$(2): $(BUILD)/$(1)/equivalence/ref_fmt_top/ref.v $(BUILD)/$(1)/equivalence/fmt_top_11_eco.v tools/eqcheck_eco.yaml
	@folder=$$(abspath $$(realpath $$(BUILD)))/$(1)/equivalence/fmt_top_11_eco; \
	  rm -rf $$$$folder && mkdir -p $$$$folder/net && \
	  cp $(BUILD)/$(1)/equivalence/fmt_top_11_eco.v $$$$folder/net/netlist.v && \
	  cp -r $(BUILD)/$(1)/equivalence/ref_fmt_top $$$$folder/ref && \
	  cd $$$$folder && $$(call grade_equivalence_job,eqcheck_eco); status=$$$$?; \
	  echo "$(1) fmt_top_11_eco: $$$$(tail -n 1 eqcheck.log)"; exit $$$$status

.PHONY: $(2)
endef

$(eval $(call top_equivalence,r13,r13-equiv-top))
$(eval $(call top_equivalence,2g5r22,r22-equiv-top))
