# Synthesis with gatesyn and equivalence with eqcheck.

BUILD ?= build
SYNTH_FILES ?= rtl/files.f
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/lensel_ldp.func.sdc
SYNTH_THREADS ?= 8
SYNTH_TOP := lensel_ldp

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: synth equiv synth-force-stamp

# SYNTHESIS
# The netlist is rebuilt when the content of its inputs changes, never for a date alone.
# The stamp is rewritten only when the hashes of the sources, constraints, script or tool differ.
SYNTH_INPUTS = $(SYNTH_FILES) $(shell cat $(SYNTH_FILES)) $(SYNTH_SDC) \
  constraints/lensel_ldp.common.sdc tools/synth.tcl tools/connect_gate_test.py
SYNTH_STAMP := $(SYNTH_DIR)/inputs.sha256

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v $(SYNTH_DIR)/$(SYNTH_TOP).cells.txt

# Both layouts' makes may check the stamp at once, so each writes its own copy first.
$(SYNTH_STAMP): synth-force-stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { gatesyn --version; sha256sum $(SYNTH_INPUTS); } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "synthesis inputs changed"; fi

# Inferred clock gates come with their test enable tied low. It is moved to scan_en, like
# that of the gates in the RTL, so that every gate opens during scan shift.
$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	gatesyn tools/synth.tcl $(SYNTH_FILES) $(SYNTH_SDC) $(SYNTH_DIR) $(SYNTH_THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(Note: \[FLOW-04[06]\]|cells|registers|area|worst slack|total negative)' $(SYNTH_DIR)/synth.log
	python3 tools/connect_gate_test.py $(SYNTH_DIR)/$(SYNTH_TOP).mapped.v > $@.new
	mv -f $@.new $@

# Cells are counted as the size check counts them: macros aside, and logic cells also
# without buffers and ties.
$(SYNTH_DIR)/$(SYNTH_TOP).cells.txt: $(SYNTH_DIR)/$(SYNTH_TOP).v
	awk '$$3 ~ /^RM_/ { macros += $$1; macro_area += $$2 } \
	  $$3 ~ /^sg13g2_/ { cells += $$1; area += $$2; \
	    if ($$3 ~ /^sg13g2_(buf_|tiehi|tielo)/) aside += $$1; \
	    if ($$3 ~ /^sg13g2_(dfrbp|sdfrbp)/) flops += $$1; \
	    if ($$3 ~ /^sg13g2_s?lgcp_/) gates += $$1 } \
	  END { printf "synth_cells %d\nlogic_cells %d\nbuffers_and_ties %d\nflops %d\nclock_gates %d\ncell_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f\n", \
	    cells, cells - aside, aside, flops, gates, area, macros, macro_area }' \
	  $(SYNTH_DIR)/$(SYNTH_TOP).counts.txt > $@
	cat $@

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with every input one level below. Scan outputs are taken off both sides, since
# the RTL ties them low and the layout drives them from the chains.
NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQUIV_RTL_FILES ?= $(SYNTH_FILES)
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_DIR ?= $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/equiv
EQUIV_WALL_S ?= 3600
# An unknown value of the RTL must match the netlist exactly (free). dont_care lets any value
# pass there, which ref.findings can justify where it lists x, undriven or full_case.
EQUIV_GOLDEN_X ?= free

equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) --lib $(STDCELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(shell cat $(EQUIV_RTL_FILES)) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/remove_output.py $(NETLIST) $(SYNTH_TOP) scan_out > $(EQUIV_DIR)/in/net.v
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	sed -e 's|@STDCELL_LIB@|$(STDCELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' -e 's|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|' \
	  -e 's|@THREADS@|$(SYNTH_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -15 run.log; echo "eqcheck exit $$status"; exit $$status
