CHECKS_DIR ?= $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_FINAL ?= $(BUILD)/flow/results/ihp-sg13g2/lensel_ldp/base
# The testbench folder
CHECKS_TB ?= tb
CHECKS_PDK_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_CELL_LIB := $(CHECKS_PDK_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_SRAM_LIB := $(CHECKS_PDK_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
CHECKS_SRAM_MODELS := $(CHECKS_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(CHECKS_PDK_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
CHECKS_KIT_CELLS := $(CHECKS_PDK_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(CHECKS_PDK_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECKS_NETLIST := $(CHECKS_DIR)/final/lensel_ldp.v
CHECKS_SPEF := $(CHECKS_DIR)/final/lensel_ldp.spef
CHECKS_VERILATOR = verilator --binary --timing -j $(CHECKS_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique

# Limits of the specification
GATING_MIN_PCT ?= 90
POWER_IDLE_MAX_PCT ?= 15
POWER_HALF_MAX_PCT ?= 65

.PHONY: scan-check scan-check-verilator xcheck xcheck-rtl xcheck-netlist power-figures gating-check rw-bound-check rw-bound-mutant checks

checks: scan-check xcheck gating-check rw-bound-check power-figures

# FINAL NETLIST AND PARASITICS
# The flow writes both from the final database. When the database is newer (an ECO
# that skipped the flow's report), laypnr writes them again from it.
$(CHECKS_NETLIST) $(CHECKS_SPEF) &: $(CHECKS_FINAL)/6_final.odb
	mkdir -p $(@D)
	if [ $(CHECKS_FINAL)/6_final.v -nt $< ] && [ $(CHECKS_FINAL)/6_final.spef -nt $< ]; then \
	  cp $(CHECKS_FINAL)/6_final.v $(CHECKS_NETLIST) && cp $(CHECKS_FINAL)/6_final.spef $(CHECKS_SPEF); \
	else \
	  FINAL_ODB=$< FINAL_NETLIST=$(CHECKS_NETLIST) FINAL_SPEF=$(CHECKS_SPEF) \
	  FINAL_PLATFORM=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  /usr/local/bin/laypnr -exit -no_init -threads $(CHECKS_THREADS) scripts/final_views.tcl > $(@D)/final_views.log 2>&1 \
	  || { tail -5 $(@D)/final_views.log; exit 1; }; \
	fi
	md5sum $< $(CHECKS_NETLIST) > $(@D)/source.md5

# Functional models of the kit's cells from its Liberty. The clock gate has no function
# there, so tb/cells holds its model.
$(CHECKS_DIR)/cells/cells.v: $(CHECKS_CELL_LIB)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"
	! grep -q '^module sg13g2_slgcp_1' $@

# SCAN SHIFT
# scan-check shifts in poppy with the kit's cell models, four-state from X. The same bench
# runs in Verilator on the cell models from the Liberty (scan-check-verilator). The bench takes
# each chain's flops, in shift order, from a chain description: by default the one traced here
# from the netlist, or the hand-off views' one (SCAN_CHAINS=build/views/lensel_ldp_scan_chains.tsv).
SCAN_NETLIST ?= $(CHECKS_NETLIST)
SCAN_CHAINS ?= $(CHECKS_DIR)/scan/lensel_ldp_scan_chains.tsv
CHECKS_SIM_SECONDS ?= 1800

$(CHECKS_DIR)/scan/lensel_ldp_scan_chains.tsv: $(SCAN_NETLIST) scripts/scan_chains.py scripts/ldp_netlist.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $< --liberty $(CHECKS_CELL_LIB) $(CHECKS_SRAM_LIB) --output $@.new \
	  > $(@D)/chains.txt; rc=$$?; cat $(@D)/chains.txt; [ $$rc -eq 0 ] && mv $@.new $@

# Written on every call, since SCAN_CHAINS may name another description than the last call's.
.PHONY: $(CHECKS_DIR)/scan/chains.svh
$(CHECKS_DIR)/scan/chains.svh: $(SCAN_CHAINS) scripts/scan_header.py
	mkdir -p $(@D)
	python3 scripts/scan_header.py --description $< --header $@

$(CHECKS_DIR)/scan/files.f: $(SCAN_NETLIST) $(CHECKS_TB)/ldp_scan_tb.sv tools/checks.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -nospecify $(CHECKS_KIT_CELLS) $(CHECKS_SRAM_MODELS) $(SCAN_NETLIST) $(CHECKS_TB)/ldp_scan_tb.sv > $@

scan-check: $(CHECKS_DIR)/scan/chains.svh $(CHECKS_DIR)/scan/files.f
	timeout $(CHECKS_SIM_SECONDS) poppy sim -f $(CHECKS_DIR)/scan/files.f -I$(CHECKS_DIR)/scan --top ldp_scan_tb \
	  --timescale 1ns/1ps --seed 7 --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
	  --cache $(CHECKS_DIR)/scan/cache > $(CHECKS_DIR)/scan/shift.log 2>&1; \
	rc=$$?; grep -E '^(chain|SCAN)' $(CHECKS_DIR)/scan/shift.log; \
	[ $$rc -eq 0 ] && grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/shift.log

$(CHECKS_DIR)/scan/Vldp_scan_tb: $(CHECKS_DIR)/scan/chains.svh $(CHECKS_DIR)/cells/cells.v $(CHECKS_TB)/ldp_scan_tb.sv $(CHECKS_TB)/cells/sg13g2_slgcp_1.v
	$(CHECKS_VERILATOR) --top-module ldp_scan_tb -I$(@D) -Mdir $(@D)/obj -o ../Vldp_scan_tb \
	  $(CHECKS_DIR)/cells/cells.v $(CHECKS_TB)/cells/sg13g2_slgcp_1.v $(CHECKS_SRAM_MODELS) $(SCAN_NETLIST) $(CHECKS_TB)/ldp_scan_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

scan-check-verilator: $(CHECKS_DIR)/scan/Vldp_scan_tb
	$< +verilator+rand+reset+2 +verilator+seed+7 > $(CHECKS_DIR)/scan/shift_verilator.log 2>&1; \
	rc=$$?; grep -E '^(chain|SCAN)' $(CHECKS_DIR)/scan/shift_verilator.log; \
	[ $$rc -eq 0 ] && grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/shift_verilator.log

# FOUR-STATE OUTPUTS
# The RTL with the clock gate's own model; the synthesized netlist with the kit's
# cell models, its own clock gate model among them, without timing.
XCHECK_SECONDS ?= 600
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_NETLIST ?= build/synth/lensel_ldp.v

$(CHECKS_DIR)/xcheck/rtl.f: $(XCHECK_RTL) $(CHECKS_TB)/ldp_xcheck_tb.sv tools/checks.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(CHECKS_SRAM_MODELS) $(CHECKS_TB)/cells/sg13g2_slgcp_1.v $(XCHECK_RTL) $(CHECKS_TB)/ldp_xcheck_tb.sv > $@

$(CHECKS_DIR)/xcheck/netlist.f: $(XCHECK_NETLIST) $(CHECKS_TB)/ldp_xcheck_tb.sv tools/checks.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL -nospecify $(CHECKS_KIT_CELLS) $(CHECKS_SRAM_MODELS) $(XCHECK_NETLIST) $(CHECKS_TB)/ldp_xcheck_tb.sv > $@

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl xcheck-netlist: xcheck-%: $(CHECKS_DIR)/xcheck/%.f
	timeout $(XCHECK_SECONDS) poppy sim -f $< --top ldp_xcheck_tb --timescale 1ns/1ps --seed 3 \
	  --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --cache $(CHECKS_DIR)/xcheck/cache_$* \
	  > $(CHECKS_DIR)/xcheck/$*.log 2>&1; \
	rc=$$?; grep -E 'XCHECK|unknown in|judged' $(CHECKS_DIR)/xcheck/$*.log; \
	[ $$rc -eq 0 ] && grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/$*.log

# POWER
# Each bench run goes twice through the routed netlist in poppy: once whole, which must
# pass and gives its window, then traced over that window, which the probe ends.
POWER_RUNS := workload half_rate idle
POWER_DIR = $(CHECKS_DIR)/power
POWER_SCOPE := ldp_tb/dut

.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).saif)

# poppy's activity file leaves out instances of modules marked `celldefine, and those of
# the kit's cell models even without the mark. The runs take the cell models from the
# Liberty and copies of the SRAM models without the mark.
POWER_SRAM_MODELS = $(addprefix $(POWER_DIR)/models/,$(notdir $(CHECKS_SRAM_MODELS)))

$(POWER_SRAM_MODELS): $(POWER_DIR)/models/%: $(CHECKS_PDK_LIB)/sg13g2_sram/verilog/%
	mkdir -p $(@D)
	sed -E '/^\s*`(end)?celldefine/d' $< > $@

$(POWER_DIR)/files.f: $(CHECKS_NETLIST) $(CHECKS_DIR)/cells/cells.v $(POWER_SRAM_MODELS) tools/checks.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(CHECKS_DIR)/cells/cells.v $(CHECKS_TB)/cells/sg13g2_slgcp_1.v $(POWER_SRAM_MODELS) \
	  $(CHECKS_NETLIST) rtl/ldp_pkg.sv $(CHECKS_TB)/ldp_tb_pkg.sv $(CHECKS_TB)/ldp_tb.sv $(CHECKS_TB)/ldp_activity_probe.sv > $@

POWER_SIM = timeout $(CHECKS_SIM_SECONDS) poppy sim -f $(POWER_DIR)/files.f --top ldp_tb --timescale 1ns/1ps --seed 1 \
  --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --cache $(POWER_DIR)/cache +period_ns=8.0

# --activity-from takes ticks, here picoseconds. The script checks the trace's length
# against the window.
$(POWER_DIR)/%.saif: $(POWER_DIR)/files.f $(CHECKS_TB)/ldp_tb.sv $(CHECKS_TB)/ldp_tb_pkg.sv $(CHECKS_TB)/ldp_activity_probe.sv scripts/saif_window.py
	@run=$(POWER_DIR)/$*; start=$$(date +%s); \
	$(POWER_SIM) +test=$* > $$run.whole.log 2>&1; rc=$$?; \
	last=$$(tail -n 1 $$run.whole.log); \
	echo "$* whole gate-level run: $$(( $$(date +%s) - start )) s, exit $$rc, $$last"; \
	[ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$run.whole.log \
	  || { echo "FAIL gate-level run $*"; exit 1; }; \
	from=$$(sed -n 's/^FIGURE $*_from_ns //p' $$run.whole.log); to=$$(sed -n 's/^FIGURE $*_to_ns //p' $$run.whole.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "FAIL no window in $$run.whole.log"; exit 1; }; \
	start=$$(date +%s); \
	$(POWER_SIM) +test=$* +activity_end_ns=$$to --activity $$run.trace.saif \
	  --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $$(( from * 1000 )) > $$run.traced.log 2>&1 \
	  || { echo "FAIL traced run of $*"; exit 1; }; \
	! grep -q 'BENCH FAIL' $$run.traced.log || { echo "FAIL traced run of $* failed"; exit 1; }; \
	grep -q "^FIGURE $*_from_ns $$from$$" $$run.traced.log && grep -q "^ACTIVITY END $$to ns$$" $$run.traced.log \
	  || { echo "FAIL traced run of $* has another window"; exit 1; }; \
	echo "$* traced run: $$(( $$(date +%s) - start )) s, window $$from to $$to ns" | tee $$run.window; \
	python3 scripts/saif_window.py --trace $$run.trace.saif --from-ns $$from --to-ns $$to --scope $(POWER_SCOPE) \
	  --output $@ && rm -f $$run.trace.saif

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif $(CHECKS_SPEF) scripts/power_report.tcl
	POWER_LIBS="$(CHECKS_CELL_LIB) $(CHECKS_SRAM_LIB)" POWER_NETLIST=$(CHECKS_NETLIST) POWER_SPEF=$(CHECKS_SPEF) \
	POWER_SDC=constraints/lensel_ldp.func.sdc POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE) \
	sta -no_init -exit -threads $(CHECKS_THREADS) scripts/power_report.tcl > $@.log 2>&1 && mv $@.log $@

power-figures: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).power)
	python3 scripts/power_figures.py --idle $(POWER_DIR)/idle.power --half $(POWER_DIR)/half_rate.power \
	  --full $(POWER_DIR)/workload.power --idle-max $(POWER_IDLE_MAX_PCT) --half-max $(POWER_HALF_MAX_PCT)

# CLOCK GATE SHARE
GATING_NETLIST ?= $(CHECKS_NETLIST)

gating-check: $(GATING_NETLIST) scripts/clock_gating.py scripts/ldp_netlist.py
	python3 scripts/clock_gating.py --netlist $< --liberty $(CHECKS_CELL_LIB) $(CHECKS_SRAM_LIB) --min-share $(GATING_MIN_PCT)

# READ-TO-WRITE BOUND
# The back-to-back run must pass on the RTL, and fail with the bound's own message on a
# copy whose first accumulator read comes eight cycles before the last write.
RW_DIR = $(CHECKS_DIR)/rw_bound
RW_BENCH = -DFUNCTIONAL $(CHECKS_SRAM_MODELS) $(CHECKS_TB)/cells/sg13g2_slgcp_1.v
RW_RUN = poppy sim --top ldp_tb --timescale 1ns/1ps --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
  +test=back_to_back +period_ns=8.0

rw-bound-check: rw-bound-mutant
	mkdir -p $(RW_DIR)/rtl
	printf '%s\n' $(RW_BENCH) $(RTL_FILES) $(CHECKS_TB)/ldp_tb_pkg.sv $(CHECKS_TB)/ldp_tb.sv > $(RW_DIR)/rtl/files.f
	$(RW_RUN) -f $(RW_DIR)/rtl/files.f --cache $(RW_DIR)/rtl/cache > $(RW_DIR)/rtl/back_to_back.log 2>&1; \
	rc=$$?; tail -n 1 $(RW_DIR)/rtl/back_to_back.log; \
	[ $$rc -eq 0 ] && [ "$$(tail -n 1 $(RW_DIR)/rtl/back_to_back.log)" = "BENCH PASS" ] \
	  && ! grep -q -E 'BENCH FAIL|ERROR|rror:' $(RW_DIR)/rtl/back_to_back.log

rw-bound-mutant:
	rm -rf $(RW_DIR)/mutant
	mkdir -p $(RW_DIR)/mutant/rtl
	cp $(RTL_FILES) $(RW_DIR)/mutant/rtl/
	sed -i -E 's/(localparam int OFS_ACC_RD0 = )[0-9]+;/\1OFS_ACC_WR1 - 8;/' $(RW_DIR)/mutant/rtl/ldp_pipe_pkg.sv
	grep -q 'OFS_ACC_RD0 = OFS_ACC_WR1 - 8;' $(RW_DIR)/mutant/rtl/ldp_pipe_pkg.sv
	printf '%s\n' $(RW_BENCH) $(addprefix $(RW_DIR)/mutant/rtl/,$(notdir $(RTL_FILES))) $(CHECKS_TB)/ldp_tb_pkg.sv $(CHECKS_TB)/ldp_tb.sv \
	  > $(RW_DIR)/mutant/files.f
	! $(RW_RUN) -f $(RW_DIR)/mutant/files.f --cache $(RW_DIR)/mutant/cache > $(RW_DIR)/mutant/back_to_back.log 2>&1
	grep -m 1 'written [0-9]* cycles after its first read' $(RW_DIR)/mutant/back_to_back.log
