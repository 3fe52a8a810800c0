# Testbench runs of fmt_top, from the repository root

PDK_ROOT ?= /opt/pdk
BENCH_TESTS ?= workload idle two_partitions control edges random reset_core reset_axi reset_tap bist
BENCH_PERIOD_NS ?= 7.272
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_BUILD := build/bench

BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := \
  $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.v \
  tb/cells/sg13g2_mux2_2.v
BENCH_RTL = $(shell awk '!seen[$$0]++' rtl/part.f rtl/top.f)
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(shell cat tb/bench.f)

# The simulator command comes from the tool include; it takes a file list and plusargs.
BENCH_SIM ?=

.PHONY: bench-verilator bench-sim bench-model bench-part

$(BENCH_BUILD)/sources.f: rtl/part.f rtl/top.f tb/bench.f tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' -DFUNCTIONAL $(BENCH_SOURCES) > $@

$(BENCH_BUILD)/verilator/Vfmt_tb: $(BENCH_BUILD)/sources.f $(BENCH_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  --top-module fmt_tb -Mdir $(BENCH_BUILD)/verilator -f $(BENCH_BUILD)/sources.f

# Every run must end with BENCH PASS; all runs together are timed
bench-verilator: $(BENCH_BUILD)/verilator/Vfmt_tb
	@failed=0; start=$$(date +%s.%N); \
	for test in $(BENCH_TESTS); do \
	  t0=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/Vfmt_tb +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BUILD)/verilator_$$test.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/verilator_$$test.log | tail -1); \
	  [ -n "$$result" ] || result="BENCH FAIL (no verdict)"; \
	  printf '%-16s %-12s %6.2f s\n' $$test "$$result" $$(echo "$$t1 - $$t0" | bc); \
	  grep '^FIGURE' $(BENCH_BUILD)/verilator_$$test.log | sed 's/^/  /'; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	[ $$failed -eq 0 ]

bench-sim: $(BENCH_BUILD)/sources.f
	@test -n "$(BENCH_SIM)" || { echo "BENCH_SIM is not set"; exit 1; }
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  t0=$$(date +%s.%N); \
	  $(BENCH_SIM) $(BENCH_BUILD)/sources.f +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BUILD)/sim_$$test.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/sim_$$test.log | tail -1); \
	  [ -n "$$result" ] || result="BENCH FAIL (no verdict)"; \
	  printf '%-16s %-12s %6.2f s\n' $$test "$$result" $$(echo "$$t1 - $$t0" | bc); \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The partition's own bench, driven at its ports
BENCH_PART_TESTS ?= workload restart bist reset enables verniers
BENCH_PART_SOURCES = $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v tb/cells/sg13g2_slgcp_1.v \
  $(shell cat rtl/part.f) model/fmt_model.sv tb/fmt_part_tb.sv

$(BENCH_BUILD)/part/Vfmt_part_tb: $(BENCH_PART_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" -DFUNCTIONAL \
	  --top-module fmt_part_tb -Mdir $(BENCH_BUILD)/part $(BENCH_PART_SOURCES)

bench-part: $(BENCH_BUILD)/part/Vfmt_part_tb
	@failed=0; \
	for test in $(BENCH_PART_TESTS); do \
	  $(BENCH_BUILD)/part/Vfmt_part_tb +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_BUILD)/part_$$test.log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/part_$$test.log | tail -1); \
	  [ -n "$$result" ] || result="BENCH FAIL (no verdict)"; \
	  printf '%-16s %s\n' $$test "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The reference model against its hand-worked cases
bench-model:
	mkdir -p $(BENCH_BUILD)/model
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module fmt_model_tb -Mdir $(BENCH_BUILD)/model \
	  rtl/common/fmt_pkg.sv model/fmt_model.sv tb/fmt_model_tb.sv
	$(BENCH_BUILD)/model/Vfmt_model_tb | tee $(BENCH_BUILD)/model.log
	grep -q '^MODEL PASS' $(BENCH_BUILD)/model.log
