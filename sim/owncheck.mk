# Simulation checks beyond the sign-off command, and the activity runs for power

CHECK_BUILD := $(BUILD)/owncheck_sim
POWER_BUILD := $(BUILD)/power

CELL_MODELS_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_CELLS := $(CELL_MODELS_DIR)/sg13g2_udp.v $(CELL_MODELS_DIR)/sg13g2_stdcell.v
CHECK_SRAMS := tests/sim/models/owncheck_sram.v \
  tests/sim/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  tests/sim/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CHECK_RTL_LISTS ?= rtl/part.f rtl/top.f
CHECK_RTL = $(shell awk '!seen[$$0]++' $(CHECK_RTL_LISTS))
CHECK_MASTERS := tests/sim/owncheck_tap.sv tests/sim/owncheck_axi.sv

# Core clock period of the build's functional constraints. The activity runs and the
# benches of the BIST and X checks take it, so each grade is simulated at its own clock.
CORE_PERIOD_NS := $(shell sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' \
  $(CONSTRAINTS_DIR)/fmt_top_func.sdc)

# Reset sequences of the X check: all three resets released together, and each for the
# shortest time allowed in no particular order
XPROP_RESETS ?= together shortest

# Netlists: the reset check runs on synthesis, the others on the final netlists
XPROP_NETLISTS ?= $(BUILD)/fmt_part/synth.v $(BUILD)/fmt_top/synth.v
FINAL_PART_NETLIST ?= $(BUILD)/fmt_part/final.v
FINAL_TOP_NETLIST ?= $(BUILD)/fmt_top/final.v
FINAL_NETLISTS = $(FINAL_PART_NETLIST) $(FINAL_TOP_NETLIST)
SCAN_CHAIN_FILES ?= $(BUILD)/fmt_part/scan_chains.txt $(BUILD)/fmt_top/scan_chains.txt

# Random patterns of the capture check, each a load, one capture clock and an unload
CAPTURE_PATTERNS ?= 32
CAPTURE_SEED ?= 1
# Lists of flops that store the complement of their RTL register after an ECO
CAPTURE_INVERTED ?=

# Core cycles from the BIST start to trst_n in the aborted run: the March is then in its
# fourth element
BIST_ABORT_CYCLES ?= 1400

# The testbench's runs that the power analysis reads
ACTIVITY_RUNS ?= workload idle two_partitions
ACTIVITY_PERIOD_NS ?= $(CORE_PERIOD_NS)
ACTIVITY_SEED ?= 1
ACTIVITY_BENCH = rtl/common/fmt_pkg.sv $(shell cat tb/bench.f)
# On the netlists the TAP leaves its unknown state only after trst_n has been low across
# three tck edges, so the bench holds its resets for four tck cycles (28 core cycles).
ACTIVITY_PLUSARGS ?= +reset_cycles=28

# Simulator command from tools/tools.mk
check_sim_env = $(if $(CHECK_SIM),CHECK_SIM='$(CHECK_SIM)' CHECK_SIM_DUMP='$(CHECK_SIM_DUMP)',$(error CHECK_SIM is not set (tools/tools.mk sets the simulator command)))

check-xprop:
	@$(check_sim_env) tclsh scripts/sim/check_xprop.tcl -out $(CHECK_BUILD)/xprop \
	  -cells "$(CHECK_CELLS)" -srams "$(CHECK_SRAMS)" -rtl "$(CHECK_RTL)" -netlists "$(XPROP_NETLISTS)" \
	  -resets "$(XPROP_RESETS)" -benches "$(CHECK_MASTERS) tests/sim/xprop_tb.sv" -period "$(CORE_PERIOD_NS)"

check-scan:
	@$(check_sim_env) tclsh scripts/sim/check_scan.tcl -out $(CHECK_BUILD)/scan \
	  -cells "$(CHECK_CELLS)" -srams "$(CHECK_SRAMS)" -netlists "$(FINAL_NETLISTS)" \
	  -chains "$(SCAN_CHAIN_FILES)" -benches "tests/sim/owncheck_tap.sv tests/sim/scan_tb.sv"

check-capture:
	@$(check_sim_env) tclsh scripts/sim/check_capture.tcl -out $(CHECK_BUILD)/capture \
	  -cells "$(CHECK_CELLS)" -srams "$(CHECK_SRAMS)" -rtl "$(CHECK_RTL)" -netlists "$(FINAL_NETLISTS)" \
	  -chains "$(SCAN_CHAIN_FILES)" -benches "tests/sim/owncheck_tap.sv tests/sim/capture_tb.sv" \
	  -patterns $(CAPTURE_PATTERNS) -seed $(CAPTURE_SEED) -inverted "$(CAPTURE_INVERTED)"

check-bist:
	@$(check_sim_env) tclsh scripts/sim/check_bist.tcl -out $(CHECK_BUILD)/bist \
	  -cells "$(CHECK_CELLS)" -srams "$(CHECK_SRAMS)" -netlists "$(FINAL_NETLISTS)" \
	  -benches "$(CHECK_MASTERS) tests/sim/bist_tb.sv" -abort_cycles $(BIST_ABORT_CYCLES) -period "$(CORE_PERIOD_NS)"

activity:
	@$(check_sim_env) tclsh scripts/sim/activity.tcl -out $(CHECK_BUILD)/activity -power $(POWER_BUILD) \
	  -cells "$(CHECK_CELLS)" -srams "$(CHECK_SRAMS)" -netlists "$(FINAL_NETLISTS)" \
	  -benches "$(ACTIVITY_BENCH)" -runs "$(ACTIVITY_RUNS)" -period "$(ACTIVITY_PERIOD_NS)" -seed $(ACTIVITY_SEED) \
	  -plusargs "$(ACTIVITY_PLUSARGS)"

sim-checks: check-xprop check-scan check-capture check-bist

.PHONY: check-xprop check-scan check-capture check-bist activity sim-checks
