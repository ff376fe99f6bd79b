BENCH_DIR := $(BUILD)/bench
BENCH_TOP := ldp_tb
BENCH_THREADS ?= 4
BENCH_CLK_PERIOD_NS := 9.009
BENCH_FILES := tb/ldp_tb_pkg.sv tb/ldp_tb.sv
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
                tb/cells/sg13g2_slgcp_1.v
BENCH_SOURCES := $(BENCH_MODELS) $(RTL_FILES) $(BENCH_FILES)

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
	done < tb/runs.txt; \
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
	done < tb/runs.txt; \
	exit $$fail

# BENCH WITH THE REVISION 2 CHECKS
# The released bench is copied and patched in a fresh folder, and every run of the patched
# runs.txt starts in that copy, where model_vectors finds tests/cases. The RTL comes from
# BENCH_RTL_DIR, which holds the files of rtl/files.f by their base names. The runs go one
# at a time, each on BENCH_THREADS threads. REVISION2_SEEDS adds the reset, register and
# random runs again with each seed that it lists.
REVISION2_DIR := $(BUILD)/bench_revision2
REVISION2_SEEDS ?=
REVISION2_SEED_RUNS := registers core_reset bus_reset both_resets random
REVISION2_PATCH ?= eco/revision2_tb.patch
BENCH_RTL_DIR ?= rtl
REVISION2_RTL := $(addprefix $(abspath $(BENCH_RTL_DIR))/,$(notdir $(RTL_FILES)))
REVISION2_BENCH := $(abspath $(REVISION2_DIR))/bench

.PHONY: bench-revision2

# A hunk that needs fuzz or an offset means the released bench has moved, so it fails too.
bench-revision2:
	@rm -rf $(REVISION2_DIR)
	@mkdir -p $(REVISION2_BENCH)/tests $(REVISION2_DIR)/logs
	@cp -r tb $(REVISION2_BENCH)/tb
	@cp -r tests/cases $(REVISION2_BENCH)/tests/cases
	@cd $(REVISION2_BENCH) && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath $(REVISION2_PATCH)) \
	  > ../patch.log 2>&1 && ! grep -qi 'offset\|fuzz' ../patch.log \
	  || { cat ../patch.log; echo "FAIL $(REVISION2_PATCH) does not apply cleanly"; exit 1; }
	@for file in $(REVISION2_RTL); do \
	  [ -f $$file ] || { echo "FAIL $$file is missing"; exit 1; }; \
	done
	@printf '%s\n' -DFUNCTIONAL $(filter-out tb/%,$(BENCH_MODELS)) \
	  $(addprefix $(REVISION2_BENCH)/,$(filter tb/%,$(BENCH_MODELS))) $(REVISION2_RTL) \
	  $(addprefix $(REVISION2_BENCH)/,$(BENCH_FILES)) > $(REVISION2_DIR)/files.f
	@echo "bench with $(REVISION2_PATCH) on $(abspath $(BENCH_RTL_DIR))"
	@fail=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$(bench_name); log=$(abspath $(REVISION2_DIR))/logs/$$name.log; start=$$(date +%s.%N); \
	  (cd $(REVISION2_BENCH) && poppy sim -f ../files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) --cache ../cache \
	    $$args +period_ns=$(BENCH_CLK_PERIOD_NS)) > $$log 2>&1; rc=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.2f'); \
	  $(bench_verdict); \
	done < <(cat $(REVISION2_BENCH)/tb/runs.txt; \
	  for seed in $(REVISION2_SEEDS); do for run in $(REVISION2_SEED_RUNS); do echo "+test=$$run +seed=$$seed"; done; done); \
	exit $$fail
