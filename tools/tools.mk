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
