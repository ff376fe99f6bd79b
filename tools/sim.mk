BENCH_DIR := $(BUILD)/bench
BENCH_TOP := ldp_tb
BENCH_THREADS ?= 4
BENCH_CLK_PERIOD_NS ?= 8.0
BENCH_FILES := tb/ldp_tb_pkg.sv tb/ldp_tb.sv
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                tb/cells/sg13g2_slgcp_1.v
BENCH_SOURCES := $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)

# BENCH_SEEDS adds the reset, register and random runs again with each seed that it lists.
BENCH_SEEDS ?=
BENCH_SEED_RUNS := registers core_reset bus_reset both_resets random
bench_runs = cat tb/runs.txt; for seed in $(BENCH_SEEDS); do for run in $(BENCH_SEED_RUNS); do echo "+test=$$run +seed=$$seed"; done; done

# Run name from its plusargs, as the sign-off names it: +test=random +seed=1 -> test=random,seed=1
bench_name = $$(echo "$$args" | sed 's/^+//; s/ +/,/g')

# A run passes on exit code 0 with BENCH PASS and no BENCH FAIL in its log.
define bench_verdict
if [ $$rc -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
  echo "PASS $$name ($$seconds s)"; \
else \
  echo "FAIL $$name ($$seconds s): $$(grep -m1 'BENCH FAIL' $$log)"; fail=1; \
fi
endef

.PHONY: bench bench-verilator

$(BENCH_DIR)/poppy/files.f: rtl/files.f tb/runs.txt tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(BENCH_SOURCES) > $@

bench: $(BENCH_DIR)/poppy/files.f
	@fail=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$(bench_name); log=$(BENCH_DIR)/poppy/$$name.log; start=$$(date +%s.%N); \
	  poppy sim -f $< --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(BENCH_THREADS) \
	    --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	    $$args +period_ns=$(BENCH_CLK_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f'); \
	  $(bench_verdict); \
	done < <($(bench_runs)); \
	exit $$fail

$(BENCH_DIR)/verilator/Vldp_tb: $(BENCH_SOURCES) tools/sim.mk
	mkdir -p $(@D)
	verilator --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Mdir $(@D)/obj -o ../Vldp_tb \
	  $(BENCH_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# Runs from the repository root, with the clock period added last.
bench-verilator: $(BENCH_DIR)/verilator/Vldp_tb
	@fail=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$(bench_name); log=$(BENCH_DIR)/verilator/$$name.log; start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(BENCH_CLK_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f'); \
	  $(bench_verdict); \
	done < <($(bench_runs)); \
	exit $$fail
