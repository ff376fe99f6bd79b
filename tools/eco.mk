# Revision 2 of the register interface as a metal-only ECO on the release 1.2 layout.
# rtl/, tb/ and the release 1.2 build stay as they are: the patches in eco/ are applied to
# copies under $(ECO_DIR), the patched RTL is synthesized with the released settings, and
# laypnr runs flow/eco_revision2.tcl on the release 1.2 final database.

ECO_DIR := $(BUILD)/eco
ECO_RTL_PATCH := eco/revision2_rtl.patch
ECO_TB_PATCH := eco/revision2_tb.patch
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_WORK := $(abspath $(ECO_DIR)/flow)
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/lensel_ldp/base
ECO_SIGNOFF_CONFIG := signoff/lensel_ldp_rev2.toml
ECO_THREADS ?= 8
ECO_RTL_FILES = $(addprefix $(ECO_RTL_DIR)/,$(notdir $(RTL_FILES)))

.PHONY: eco eco-rtl eco-synth eco-layout eco-timing eco-spares eco-equiv-layout eco-checks eco-worst-paths eco-views eco-xcheck-layout

eco: eco-synth eco-layout

# PATCHED COPIES
# Each copy is made afresh in a scratch folder and replaces the last one only where a file's
# content differs, so later stages see no new dates for the same content.
eco-rtl:
	@rm -rf $(ECO_DIR)/patch.new
	@mkdir -p $(ECO_DIR)/patch.new/rtl $(ECO_DIR)/patch.new/bench
	@cp rtl/*.sv rtl/files.f $(ECO_DIR)/patch.new/rtl/
	@cp -r tb $(ECO_DIR)/patch.new/bench/tb
	@for patch in $(ECO_RTL_PATCH):. $(ECO_TB_PATCH):bench; do \
	  folder=$(ECO_DIR)/patch.new/$${patch#*:}; log=$(ECO_DIR)/patch.new/$$(basename $${patch%%:*}).log; \
	  (cd $$folder && patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -i $(abspath .)/$${patch%%:*}) > $$log 2>&1 \
	    && ! grep -qi 'offset\|fuzz' $$log || { cat $$log; echo "FAIL $${patch%%:*} does not apply cleanly"; exit 1; }; \
	done
	@sed 's#^rtl/#$(ECO_RTL_DIR)/#' rtl/files.f > $(ECO_DIR)/patch.new/rtl/files.f
	@mkdir -p $(ECO_RTL_DIR) $(ECO_BENCH_DIR)
	@rsync -rc --delete $(ECO_DIR)/patch.new/rtl/ $(ECO_RTL_DIR)/
	@rsync -rc --delete $(ECO_DIR)/patch.new/bench/ $(ECO_BENCH_DIR)/
	@rm -rf $(ECO_DIR)/patch.new
	@$(PYTHON) scripts/eco_design.py --design design.json --rtl-dir $(ECO_RTL_DIR) --bench-dir $(ECO_BENCH_DIR)/tb \
	  --output $(ECO_DIR)/design.json
	@echo "revision 2 copies: $(ECO_RTL_DIR), $(ECO_BENCH_DIR)/tb, $(ECO_DIR)/design.json"

# SYNTHESIS OF THE PATCHED RTL
# The released synthesis script and constraints, on the patched copy.
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth SYNTH_FILES=$(ECO_RTL_DIR)/files.f SYNTH_DIR=$(ECO_SYNTH_DIR)

# ECO ON THE RELEASE 1.2 FINAL DATABASE
# The ECO's database goes in as the fill stage's result of a layout folder of its own, and
# the flow's final report and GDS merge run there as they do for release 1.2. The stage is
# redone when the content of the release 1.2 database, the script or the tool changes.
ECO_STAMP := $(ECO_WORK)/inputs.sha256
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ECO_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(ECO_THREADS)

# ECO_BASE= leaves the release 1.2 layout as it stands, where another make has just built it.
ECO_BASE ?= gds
.PHONY: eco-inputs
$(ECO_STAMP): $(ECO_BASE) eco-inputs
	@mkdir -p $(@D)
	@{ $(LAYOUT_EXE) -version 2>&1 | head -1; sha256sum $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_1_fill.sdc \
	  $(LAYOUT_WORK)/placed.def flow/eco_revision2.tcl; } > $@.new
	@if cmp -s $@.new $@ && [ -f $(ECO_WORK)/final.def ] && [ -f $(ECO_WORK)/final.gds ]; then rm -f $@.new; \
	  else rm -rf $(ECO_WORK)/results $(ECO_WORK)/logs $(ECO_WORK)/reports $(ECO_WORK)/objects $(ECO_WORK)/final.*; \
	  mv -f $@.new $@; echo "ECO inputs changed"; fi

eco-layout: $(ECO_STAMP)
	@set -e; if [ ! -f $(ECO_WORK)/final.def ]; then \
	  mkdir -p $(ECO_RESULTS) $(ECO_WORK)/reports; \
	  start=$$(date +%s); \
	  LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  LAYOUT_ECO_SPARES=$(ECO_WORK)/spares_used.tsv LAYOUT_ECO_NETS=$(ECO_WORK)/nets_changed.txt \
	  LAYOUT_ECO_DRC=$(ECO_WORK)/reports/eco_drc.rpt \
	  $(LAYOUT_EXE) -exit -no_init -threads $(ECO_THREADS) flow/eco_revision2.tcl > $(ECO_WORK)/eco.log 2>&1 \
	    || { tail -5 $(ECO_WORK)/eco.log; exit 1; }; \
	  echo "ECO script: $$(( $$(date +%s) - start )) s"; \
	  grep -E "^ECO (spares used|nets with)|Number of violations =|Found [0-9]+ (net|pin) violations" $(ECO_WORK)/eco.log | tail -5; \
	  cp $(LAYOUT_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  start=$$(date +%s); \
	  $(ECO_FLOW) do-6_report do-gds > $(ECO_WORK)/finish.log 2>&1 || { tail -20 $(ECO_WORK)/finish.log; exit 1; }; \
	  ! grep -m 5 "Macro not found" $(ECO_WORK)/logs/ihp-sg13g2/lensel_ldp/base/6_1_merge.log; \
	  echo "ECO final report and GDS: $$(( $$(date +%s) - start )) s"; \
	  $(call LAYOUT_WRITE_DEF,$(ECO_RESULTS)/6_final.odb,$(ECO_WORK)/final.def.new) > $(ECO_WORK)/final_def.log 2>&1; \
	  cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/final.gds; \
	  mv $(ECO_WORK)/final.def.new $(ECO_WORK)/final.def; \
	fi
	@# the floorplan and the placement are release 1.2's, which the own checks read beside the ECO's DEF
	@for def in floorplan.def placed.def; do cmp -s $(LAYOUT_WORK)/$$def $(ECO_WORK)/$$def || cp $(LAYOUT_WORK)/$$def $(ECO_WORK)/$$def; done
	@echo "ECO layout: $(ECO_WORK)/final.def, $(ECO_WORK)/final.gds"

# TIMING OF THE ECO ON THE SIGN-OFF'S EXTRACTION
# The sign-off's slack check on the ECO's layout, then the bars of release 1.2 on its figures.
ECO_HOLD_BAR ?= 0.05
ECO_SETUP_BAR ?= 0.30
eco-timing: eco-layout
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack --out $(ECO_DIR)/signoff/slack \
	  > $(ECO_DIR)/signoff_slack.log 2>&1; status=$$?; grep -E "^(PASS|FAIL)|^ +fail" $(ECO_DIR)/signoff_slack.log; \
	  $(PYTHON) scripts/hold_bar.py $(ECO_DIR)/signoff/slack/report.json --bar $(ECO_HOLD_BAR) \
	    --setup-bar $(ECO_SETUP_BAR) --corners $(LAYOUT_CORNER_slow) $(LAYOUT_CORNER_fast) || status=1; \
	  exit $$status

# OWN CHECKS ON THE ECO LAYOUT
# The own checks of release 1.2, each run by a make of its own on the ECO's build folder,
# with the patched RTL and testbench, and without the flow's rules (LAYOUT_FROZEN).
ECO_CHECKS_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) ECO_DIR=$(ECO_DIR) LAYOUT_DIR=$(ECO_DIR)/flow LAYOUT_FROZEN=1 \
  CHECKS_FINAL=$(ECO_RESULTS) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) RTL_FILES="$(ECO_RTL_FILES)" \
  XCHECK_NETLIST=$(ECO_SYNTH_DIR)/lensel_ldp.v CHECKS_TB=$(ECO_BENCH_DIR)/tb SPARES_USED=$(ECO_WORK)/spares_used.tsv

# Equivalence of the ECO's routed netlist with the patched RTL, with the hints of the
# patched synthesis.
eco-equiv-layout: eco
	$(ECO_CHECKS_MAKE) equiv-layout SYNTH_FILES=$(ECO_RTL_DIR)/files.f SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIV_DIR=$(or $(realpath $(ECO_DIR)),$(abspath $(ECO_DIR)))/equiv_layout

# The five worst setup and hold paths of the ECO's layout and the worst path through each
# net that the ECO changed, on the flow's extraction of the ECO's database.
eco-worst-paths: eco-layout
	$(ECO_CHECKS_MAKE) worst-paths LAYOUT_THROUGH_NETS=$(ECO_WORK)/nets_changed.txt

# Hand-off views of the ECO's layout under $(ECO_DIR)/views, checked against the ECO's
# sign-off report (make signoff first).
eco-views: eco-layout
	$(ECO_CHECKS_MAKE) views

# The four-state check also on the ECO's routed netlist (eco-checks runs it on the patched
# synthesis, as release 1.2's does on its synthesis).
eco-xcheck-layout: eco-layout
	$(ECO_CHECKS_MAKE) xcheck-netlist XCHECK_NETLIST=$(ECO_DIR)/checks_layout/final/lensel_ldp.v \
	  CHECKS_DIR=$(ECO_DIR)/checks_layout

eco-spares: eco-layout
	$(ECO_CHECKS_MAKE) spares

eco-checks: eco
	@status=0; for check in $(OWN_CHECKS); do $(ECO_CHECKS_MAKE) $$check || status=1; done; exit $$status
