# Layout with OpenROAD-flow-scripts, run by laypnr, from the synthesized netlist.
# The stage databases land in build/flow/results/ihp-sg13g2/lensel_ldp/base.

LAYOUT_DIR ?= $(BUILD)/flow
# The layout's settings: release 2.0's, or a derivative's that includes them
LAYOUT_CONFIG ?= flow/config.mk
# The files whose content restarts the flow
LAYOUT_STAMP_FILES ?= flow/*.tcl flow/*.sdc flow/config.mk tools/wire_model.tcl
LAYOUT_SYNTH_DIR ?= build/synth
LAYOUT_THREADS ?= 8
LAYOUT_EXE ?= /usr/local/bin/laypnr
LAYOUT_PICTURE_EXE ?= openroad

LAYOUT_WORK := $(abspath $(LAYOUT_DIR))
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/ihp-sg13g2/lensel_ldp/base
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# laypnr's tree builder builds the latency that the constraints give the SRAM clock pins
# before the tree (-latency_as_skew); CTS_ARGS replaces the cluster size, so it is repeated.
LAYOUT_CTS_ARGS ?= -sink_clustering_size 8 -latency_as_skew

# The netlist and constraints are copied in as the flow's synthesis results, and make
# is told with -o that they are current, so the flow never runs its own synthesis.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  WIRE_MODEL_TCL=$(abspath tools/wire_model.tcl) \
  WORK_HOME=$(LAYOUT_WORK) \
  SYNTH_DIR=$(abspath $(LAYOUT_SYNTH_DIR)) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

LAYOUT_WRITE_DEF = LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(LAYOUT_EXE) -exit -no_init flow/write_def.tcl
LAYOUT_WRITE_PLACED_DEF = LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(LAYOUT_EXE) -exit -no_init flow/write_placed_def.tcl

LAYOUT_DRAW = QT_QPA_PLATFORM=offscreen \
  LAYOUT_LEFS="$(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(LAYOUT_PLATFORM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef" \
  LAYOUT_DEF=$(LAYOUT_WORK)/placed.def LAYOUT_PICTURE=$(LAYOUT_WORK)/placed.png \
  LAYOUT_PICTURE_RESOLUTION=3.5 \
  $(LAYOUT_PICTURE_EXE) -exit -no_init -no_splash flow/picture.tcl

.PHONY: floorplan place cts route gds views layout-picture layout-check layout-timing layout-clean layout-congestion \
  layout-clock-tree layout-no-topmetal2 layout-reset-tree

# A layout folder that another stage wrote (LAYOUT_FROZEN=1, the metal ECO's) is only read:
# none of the flow's rules are defined for it.
ifeq ($(LAYOUT_FROZEN),)

# A new netlist or new constraints restart the flow. A copy whose content is unchanged is
# only touched, so that a fresh checkout's dates alone restart nothing.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_SYNTH_DIR)/lensel_ldp.v
	mkdir -p $(LAYOUT_RESULTS)
	if cmp -s $< $@; then touch $@; else rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/[2-6]_*; cp $< $@; fi

$(LAYOUT_RESULTS)/1_2_yosys.sdc: flow/constraints.sdc
	mkdir -p $(LAYOUT_RESULTS)
	if cmp -s $< $@; then touch $@; else rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/[2-6]_*; cp $< $@; fi

# The flow's own scripts and settings restart it too, by their content: the stamp holds their
# hashes and is rewritten only when one differs, and the copies above then start anew.
LAYOUT_SCRIPTS_STAMP := $(LAYOUT_WORK)/scripts.sha256
.PHONY: layout-scripts-stamp
$(LAYOUT_SCRIPTS_STAMP): layout-scripts-stamp
	@mkdir -p $(@D)
	@{ $(LAYOUT_EXE) -version 2>&1 | head -1; echo "$(LAYOUT_CTS_ARGS)"; sha256sum $(LAYOUT_STAMP_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; \
	  rm -f $(LAYOUT_RESULTS)/1_synth.* $(LAYOUT_RESULTS)/[2-6]_*; echo "layout scripts changed: the flow starts again"; fi

$(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SCRIPTS_STAMP)

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc

floorplan: $(LAYOUT_INPUTS)
	$(LAYOUT_FLOW) floorplan
	$(call LAYOUT_WRITE_DEF,$(LAYOUT_RESULTS)/2_floorplan.odb,$(LAYOUT_WORK)/floorplan.def)

place: $(LAYOUT_DIR)/placed.def

# Rewritten on every call, since the flow decides itself whether placement is current.
$(LAYOUT_DIR)/placed.def: floorplan
	$(LAYOUT_FLOW) place
	$(call LAYOUT_WRITE_PLACED_DEF,$(LAYOUT_RESULTS)/3_place.odb,$(LAYOUT_WORK)/placed.def)
	$(LAYOUT_DRAW)

cts: place
	$(LAYOUT_FLOW) cts

# ECO on the routed, filled database (loads and hold), in rounds, and the result replaces
# 5_route.odb, which the flow's finish stage reads. Each round times its database on the
# sign-off's own extraction, one SPEF for each corner, from a slack run on its DEF. After
# every round the sign-off extracts and times again, and the rounds go on until its worst
# hold in both modes at both corners meets the bar. The last run is on the final DEF.
# Each sign-off run takes about 4 minutes at 4 jobs, so the rounds are capped at two to
# keep the landing checks well inside their time.
LAYOUT_ECO_HOLD_MARGIN ?= 0.06
LAYOUT_ECO_SCAN_HOLD_MARGIN ?= $(LAYOUT_ECO_HOLD_MARGIN)
LAYOUT_ECO_SETUP_FLOOR ?= 0.35
LAYOUT_ECO_HOLD_BAR ?= 0.05
LAYOUT_ECO_ROUNDS ?= 2
LAYOUT_ECO_DIR = $(LAYOUT_WORK)/eco
LAYOUT_FILL_CELLS := $(shell sed -n "s/^export FILL_CELLS = //p" flow/config.mk)
LAYOUT_ECO_ENV = LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) LAYOUT_SLOW_LIBS="$(LAYOUT_LIBS_slow)" LAYOUT_FAST_LIBS="$(LAYOUT_LIBS_fast)" \
  LAYOUT_ECO_HOLD_MARGIN=$(LAYOUT_ECO_HOLD_MARGIN) LAYOUT_ECO_SCAN_HOLD_MARGIN=$(LAYOUT_ECO_SCAN_HOLD_MARGIN) \
  LAYOUT_ECO_SETUP_FLOOR=$(LAYOUT_ECO_SETUP_FLOOR) \
  LAYOUT_ECO_DRC=$(LAYOUT_WORK)/reports/5_4_eco_drc.rpt FILL_CELLS="$(LAYOUT_FILL_CELLS)"
LAYOUT_ECO_SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only slack
LAYOUT_ECO_BAR = --bar $(LAYOUT_ECO_HOLD_BAR) --corners $(LAYOUT_CORNER_slow) $(LAYOUT_CORNER_fast)

route: cts
	$(LAYOUT_FLOW) route
	@set -e; if [ $(LAYOUT_RESULTS)/5_3_fillcell.odb -nt $(LAYOUT_RESULTS)/5_4_eco.odb ]; then \
	  rm -rf $(LAYOUT_ECO_DIR); mkdir -p $(LAYOUT_ECO_DIR) $(LAYOUT_WORK)/reports; \
	  cp $(LAYOUT_RESULTS)/5_3_fillcell.odb $(LAYOUT_ECO_DIR)/round_0.odb; \
	  round=0; \
	  while true; do \
	    eco=$(LAYOUT_ECO_DIR)/round_$$round; \
	    $(call LAYOUT_WRITE_DEF,$$eco.odb,$$eco.def) > $$eco.def.log 2>&1; \
	    start=$$(date +%s); \
	    $(LAYOUT_ECO_SIGNOFF) -D layout_def=$$eco.def --out $$eco.signoff > $$eco.signoff.log 2>&1 || true; \
	    echo "Routed ECO round $$round: sign-off extraction and timing in $$(( $$(date +%s) - start )) s"; \
	    status=0; $(PYTHON) scripts/hold_bar.py $$eco.signoff/report.json $(LAYOUT_ECO_BAR) || status=$$?; \
	    if [ $$status -eq 2 ]; then tail -5 $$eco.signoff.log; exit 1; fi; \
	    if [ $$status -eq 0 ] && [ $$round -gt 0 ]; then break; fi; \
	    if [ $$round -eq $(LAYOUT_ECO_ROUNDS) ]; then echo "Routed ECO: hold bar not met after $$round rounds"; exit 1; fi; \
	    round=$$((round + 1)); \
	    $(LAYOUT_ECO_ENV) LAYOUT_ECO_ROUND=$$round LAYOUT_ODB=$$eco.odb LAYOUT_ECO_ODB=$(LAYOUT_ECO_DIR)/round_$$round.odb \
	      LAYOUT_SPEF_SLOW=$$eco.signoff/parasitics/$(LAYOUT_CORNER_slow).spef \
	      LAYOUT_SPEF_FAST=$$eco.signoff/parasitics/$(LAYOUT_CORNER_fast).spef \
	      $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/route_eco.tcl > $(LAYOUT_ECO_DIR)/round_$$round.log 2>&1 \
	      || { tail -5 $(LAYOUT_ECO_DIR)/round_$$round.log; exit 1; }; \
	    grep -E "^Routed ECO: [0-9]+ (hold|ends left)|^worst slack" $(LAYOUT_ECO_DIR)/round_$$round.log | tail -4; \
	    grep "Number of violations =" $(LAYOUT_ECO_DIR)/round_$$round.log | tail -1; \
	  done; \
	  cat $(LAYOUT_ECO_DIR)/round_[1-9].log > $(LAYOUT_WORK)/5_4_eco.log; \
	  cp $(LAYOUT_ECO_DIR)/round_$$round.odb $(LAYOUT_RESULTS)/5_4_eco.odb; \
	  cp $(LAYOUT_RESULTS)/5_4_eco.odb $(LAYOUT_RESULTS)/5_route.odb; \
	fi

# The merge's technology file gives the cell views relative to the results folder, so a copied
# build folder merges without them (KLayout warns "Macro not found" and mirrored rows drop by a
# cell height). It is written again on every call, and a merge that missed a view fails.
LAYOUT_MERGE_LOG = $(LAYOUT_WORK)/logs/ihp-sg13g2/lensel_ldp/base/6_1_merge.log

gds: route
	rm -f $(LAYOUT_WORK)/objects/ihp-sg13g2/lensel_ldp/base/klayout.lyt
	$(LAYOUT_FLOW) finish
	! grep -m 5 "Macro not found" $(LAYOUT_MERGE_LOG)
	$(call LAYOUT_WRITE_DEF,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_WORK)/final.def)
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_WORK)/final.gds

else
gds:
	test -f $(LAYOUT_WORK)/final.gds && test -f $(LAYOUT_WORK)/final.def && test -f $(LAYOUT_RESULTS)/6_final.odb
endif

# The flow does not follow changes of its own settings: start again after one.
layout-clean:
	rm -rf $(LAYOUT_WORK)/results $(LAYOUT_WORK)/logs $(LAYOUT_WORK)/reports $(LAYOUT_WORK)/objects

layout-picture:
	$(LAYOUT_DRAW)

layout-check:
	python3 scripts/check_floorplan.py --config $(LAYOUT_CONFIG) --placed $(LAYOUT_WORK)/placed.def

# Timing of a saved stage, one session for each mode and corner. Before the tree the
# flow's functional constraints give the SRAM clocks their planned lead.
LAYOUT_TIMING_STAGE ?= 3_place
LAYOUT_TIMING_DIR ?= $(LAYOUT_WORK)
LAYOUT_TIMING_MODES ?= func shift
LAYOUT_TIMING_CORNERS ?= slow fast
# a list of nets, for the worst path through each (a metal change's)
LAYOUT_THROUGH_NETS ?=
LAYOUT_LIBS_slow = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LAYOUT_PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
LAYOUT_LIBS_fast = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LAYOUT_PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
LAYOUT_TREE_BUILT = $(if $(filter 2_% 3_%,$(1)),0,1)
LAYOUT_IS_ROUTED = $(if $(filter 5_% 6_%,$(1)),1,0)
LAYOUT_SDC_func = $(if $(filter 1,$(call LAYOUT_TREE_BUILT,$(1))),constraints/lensel_ldp.func.sdc,flow/timing_func.sdc)
LAYOUT_SDC_shift = constraints/lensel_ldp.shift.sdc

layout-timing:
	@set -e; for mode in $(LAYOUT_TIMING_MODES); do for corner in $(LAYOUT_TIMING_CORNERS); do \
	  report=$(LAYOUT_TIMING_DIR)/$(LAYOUT_TIMING_STAGE)_$${mode}_$${corner}_timing.rpt; \
	  if [ $$mode = func ]; then sdc=$(call LAYOUT_SDC_func,$(LAYOUT_TIMING_STAGE)); else sdc=$(LAYOUT_SDC_shift); fi; \
	  if [ $$corner = slow ]; then libs="$(LAYOUT_LIBS_slow)"; else libs="$(LAYOUT_LIBS_fast)"; fi; \
	  LAYOUT_ODB=$(LAYOUT_RESULTS)/$(LAYOUT_TIMING_STAGE).odb LAYOUT_SDC=$$sdc LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	  CONSTRAINTS_DIR=$(abspath constraints) LAYOUT_LIBS="$$libs" \
	  LAYOUT_CLOCK_TREE_BUILT=$(call LAYOUT_TREE_BUILT,$(LAYOUT_TIMING_STAGE)) \
	  LAYOUT_ROUTED=$(call LAYOUT_IS_ROUTED,$(LAYOUT_TIMING_STAGE)) LAYOUT_SPEF=$(LAYOUT_TIMING_DIR)/$(LAYOUT_TIMING_STAGE).spef \
	  LAYOUT_THROUGH_NETS=$(LAYOUT_THROUGH_NETS) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/report_timing.tcl > $$report 2>&1; \
	  echo "$$mode $$corner: $$(grep -E '^(worst slack|tns)' $$report | tr '\n' ' ')"; \
	done; done

# Congestion of the placed design by a trial global route.
layout-congestion:
	LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb DESIGN_DIR=$(abspath flow) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	LAYOUT_CONGESTION=$(LAYOUT_WORK)/3_place_congestion.rpt \
	$(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/report_congestion.tcl > $(LAYOUT_WORK)/3_place_congestion.log 2>&1
	grep -A8 "^Layer *Resource" $(LAYOUT_WORK)/3_place_congestion.log

# Clock tree of the final layout, each mode and corner in its own session, on the final
# extraction. Every session runs; the target fails if one broke a limit.
LAYOUT_SRAM_MASTER := $(shell sed -n "s/^export SRAM_MASTER = //p" flow/config.mk)
layout-clock-tree:
	LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_SPEF=$(LAYOUT_WORK)/6_final.spef LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	$(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/write_spef.tcl > $(LAYOUT_WORK)/6_final_spef.log 2>&1
	@failed=0; for mode in func shift; do for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(LAYOUT_LIBS_slow)"; else libs="$(LAYOUT_LIBS_fast)"; fi; \
	  report=$(LAYOUT_WORK)/clock_tree_$${mode}_$${corner}.rpt; \
	  LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_SPEF=$(LAYOUT_WORK)/6_final.spef LAYOUT_LIBS="$$libs" \
	  LAYOUT_SDC=constraints/lensel_ldp.$$mode.sdc LAYOUT_MODE=$$mode LAYOUT_CORNER=$$corner \
	  LAYOUT_CLOCK_TABLE=$(LAYOUT_WORK)/clock_tree_$${mode}_$${corner}.tsv SRAM_MASTER=$(LAYOUT_SRAM_MASTER) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/report_clock_tree.tcl > $$report 2>&1 || failed=1; \
	  grep -E "^(Insertion|Skew|Clock|SRAM clock)|Error" $$report || failed=1; \
	done; done; exit $$failed

# Reset trees of a saved stage, one session for each corner, on the final extraction once
# the layout is final. Fails where a tree's clear pins stand at different depths, a fanout
# is over the limit or another load is more than two levels down.
LAYOUT_RESET_STAGE ?= 6_final
LAYOUT_RESET_FANOUT := $(shell sed -n "s/^export RESET_TREE_FANOUT = //p" flow/config.mk)
layout-reset-tree:
	@if [ $(LAYOUT_RESET_STAGE) = 6_final ] && [ ! $(LAYOUT_WORK)/6_final.spef -nt $(LAYOUT_RESULTS)/6_final.odb ]; then \
	  LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_SPEF=$(LAYOUT_WORK)/6_final.spef LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/write_spef.tcl > $(LAYOUT_WORK)/6_final_spef.log 2>&1; fi
	@failed=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(LAYOUT_LIBS_slow)"; else libs="$(LAYOUT_LIBS_fast)"; fi; \
	  report=$(LAYOUT_WORK)/reset_tree_$(LAYOUT_RESET_STAGE)_$$corner.rpt; \
	  LAYOUT_ODB=$(LAYOUT_RESULTS)/$(LAYOUT_RESET_STAGE).odb LAYOUT_LIBS="$$libs" LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	  LAYOUT_SDC=$(call LAYOUT_SDC_func,$(LAYOUT_RESET_STAGE)) CONSTRAINTS_DIR=$(abspath constraints) \
	  LAYOUT_CLOCK_TREE_BUILT=$(call LAYOUT_TREE_BUILT,$(LAYOUT_RESET_STAGE)) RESET_TREE_FANOUT=$(LAYOUT_RESET_FANOUT) \
	  LAYOUT_SPEF=$(if $(filter 6_final,$(LAYOUT_RESET_STAGE)),$(LAYOUT_WORK)/6_final.spef) LAYOUT_WIRE_MODEL=$(abspath tools/wire_model.tcl) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/report_reset_tree.tcl > $$report 2>&1 || failed=1; \
	  echo "$$corner corner:"; grep -E "^Reset (core|bus)(:| insertion| recovery| removal)|^Reset tree|Error" $$report || failed=1; \
	done; exit $$failed

# The GDS leaves TopMetal2 to the chip.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
layout-no-topmetal2:
	$(LAYOUT_PYTHON) scripts/check_no_topmetal2.py $(LAYOUT_WORK)/final.gds

# HAND-OFF VIEWS
# Collected from the final database, one laypnr session for each view and corner, because with
# several corners loaded the fast model takes the slow corner's clock-to-output. laypnr's own
# extraction read 141 ps less setup slack than the sign-off's on route-12, so the parasitics
# come from openroad's, on the final DEF with the kit's rules, scaled to each corner as the
# sign-off scales them. laypnr's timer reads an output budget with a reference pin against
# another arrival of the pin than the sign-off's (149 ps of output setup at typ), so sta writes
# the hand-off constraints. The timing models are made from the functional hand-off
# constraints without the input drivers, which the model would count into every arc, and
# without the OCV derate, which the chip applies. sta then reads every hand-off file back.
# The scan chain description is traced from the hand-off netlist, and the scan shift bench
# runs on that netlist with the chain order taken from the description.
LAYOUT_VIEWS_DIR ?= $(BUILD)/views
LAYOUT_VIEWS_WORK = $(LAYOUT_WORK)/views
LAYOUT_VIEWS_CORNERS ?= slow typ fast
LAYOUT_VIEWS_MODES ?= func shift
LAYOUT_VIEWS_SIGNOFF ?= $(BUILD)/signoff/full/report.json
LAYOUT_VIEWS_EXTRACT_EXE ?= openroad
LAYOUT_VIEWS_TIMER_EXE ?= sta
LAYOUT_LIBS_typ = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(LAYOUT_PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
LAYOUT_CORNER_slow = slow_1p08V_125C
LAYOUT_CORNER_typ = typ_1p20V_25C
LAYOUT_CORNER_fast = fast_1p32V_m40C
LAYOUT_CAPACITANCE_slow = 1.12
LAYOUT_CAPACITANCE_typ = 1
LAYOUT_CAPACITANCE_fast = 0.88
LAYOUT_CELL_LEFS = $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef $(LAYOUT_PLATFORM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
LAYOUT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
LAYOUT_VIEWS_RUN = $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/write_views.tcl
LAYOUT_VIEWS_TIME = $(LAYOUT_VIEWS_TIMER_EXE) -no_init -exit -threads $(LAYOUT_THREADS)

views:
	@test $(LAYOUT_WORK)/final.gds -nt $(LAYOUT_RESULTS)/6_final.odb && test $(LAYOUT_WORK)/final.def -nt $(LAYOUT_RESULTS)/6_final.odb \
	  || { echo "views: final.gds or final.def is older than 6_final.odb, run make gds"; exit 1; }
	rm -rf $(LAYOUT_VIEWS_DIR) $(LAYOUT_VIEWS_WORK)
	mkdir -p $(LAYOUT_VIEWS_DIR) $(LAYOUT_VIEWS_WORK)
	cp $(LAYOUT_WORK)/final.gds $(LAYOUT_VIEWS_DIR)/lensel_ldp.gds
	LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_NETLIST=$(LAYOUT_VIEWS_DIR)/lensel_ldp.v \
	LAYOUT_PHYSICAL_NETLIST=$(LAYOUT_VIEWS_DIR)/lensel_ldp_physical.v \
	$(LAYOUT_VIEWS_RUN) > $(LAYOUT_VIEWS_WORK)/netlist.log 2>&1 || { tail -5 $(LAYOUT_VIEWS_WORK)/netlist.log; exit 1; }
	$(PYTHON) scripts/scan_chains.py --netlist $(LAYOUT_VIEWS_DIR)/lensel_ldp.v --liberty $(LAYOUT_LIBS_typ) \
	  --output $(LAYOUT_VIEWS_DIR)/lensel_ldp_scan_chains.tsv > $(LAYOUT_VIEWS_WORK)/scan_chains.log \
	  || { cat $(LAYOUT_VIEWS_WORK)/scan_chains.log; exit 1; }
	$(MAKE) --no-print-directory scan-check CHECKS_DIR=$(LAYOUT_VIEWS_WORK)/checks SCAN_NETLIST=$(LAYOUT_VIEWS_DIR)/lensel_ldp.v \
	  SCAN_CHAINS=$(LAYOUT_VIEWS_DIR)/lensel_ldp_scan_chains.tsv
	LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_LEF=$(LAYOUT_VIEWS_WORK)/abstract.lef \
	$(LAYOUT_VIEWS_RUN) > $(LAYOUT_VIEWS_WORK)/lef.log 2>&1 || { tail -5 $(LAYOUT_VIEWS_WORK)/lef.log; exit 1; }
	$(PYTHON) scripts/lef_antenna.py --def $(LAYOUT_WORK)/final.def --cell-lef $(LAYOUT_CELL_LEFS) \
	  --lef $(LAYOUT_VIEWS_WORK)/abstract.lef --output $(LAYOUT_VIEWS_DIR)/lensel_ldp.lef
	LAYOUT_LEFS="$(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_CELL_LEFS)" LAYOUT_DEF=$(LAYOUT_WORK)/final.def \
	LAYOUT_RCX_RULES=$(LAYOUT_RCX_RULES) LAYOUT_SPEF=$(LAYOUT_VIEWS_WORK)/nominal.spef \
	$(LAYOUT_VIEWS_EXTRACT_EXE) -no_splash -no_init -exit -threads 1 flow/write_views_spef.tcl > $(LAYOUT_VIEWS_WORK)/spef.log 2>&1 \
	  || { tail -5 $(LAYOUT_VIEWS_WORK)/spef.log; exit 1; }
	@set -e; for corner in $(LAYOUT_VIEWS_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(LAYOUT_LIBS_slow)"; name=$(LAYOUT_CORNER_slow); scale=$(LAYOUT_CAPACITANCE_slow);; \
	    typ) libs="$(LAYOUT_LIBS_typ)"; name=$(LAYOUT_CORNER_typ); scale=$(LAYOUT_CAPACITANCE_typ);; \
	    fast) libs="$(LAYOUT_LIBS_fast)"; name=$(LAYOUT_CORNER_fast); scale=$(LAYOUT_CAPACITANCE_fast);; \
	  esac; \
	  spef=$(LAYOUT_VIEWS_DIR)/lensel_ldp_$$corner.spef; \
	  $(PYTHON) scripts/scale_spef.py $(LAYOUT_VIEWS_WORK)/nominal.spef $$spef --corner $$name --capacitance-scale $$scale; \
	  for mode in $(LAYOUT_VIEWS_MODES); do \
	    echo "constraints, $$mode mode, $$corner corner"; \
	    sdc=$(LAYOUT_VIEWS_DIR)/lensel_ldp_$${mode}_$$corner.sdc; \
	    VIEW_LIBS="$$libs" VIEW_NETLIST=$(LAYOUT_VIEWS_DIR)/lensel_ldp.v VIEW_CELL=lensel_ldp VIEW_SPEF=$$spef \
	    VIEW_SDC=constraints/lensel_ldp.$$mode.sdc VIEW_HANDOFF_SDC=$$sdc VIEW_MODE=$$mode VIEW_CORNER=$$name \
	    $(LAYOUT_VIEWS_TIME) scripts/handoff_sdc.tcl > $(LAYOUT_VIEWS_WORK)/sdc_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(LAYOUT_VIEWS_WORK)/sdc_$${mode}_$$corner.log; exit 1; }; \
	    VIEW_LIBS="$$libs" VIEW_NETLIST=$(LAYOUT_VIEWS_DIR)/lensel_ldp.v VIEW_CELL=lensel_ldp VIEW_SDC=$$sdc VIEW_SPEF=$$spef \
	    $(LAYOUT_VIEWS_TIME) scripts/handoff_timing.tcl > $(LAYOUT_VIEWS_WORK)/timing_$${mode}_$$corner.log 2>&1 \
	      || { tail -5 $(LAYOUT_VIEWS_WORK)/timing_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	  echo "timing model, $$corner corner"; \
	  model_sdc=$(LAYOUT_VIEWS_WORK)/model_$$corner.sdc; \
	  grep -q '^set_driving_cell ' $(LAYOUT_VIEWS_DIR)/lensel_ldp_func_$$corner.sdc; \
	  grep -q '^set_timing_derate ' $(LAYOUT_VIEWS_DIR)/lensel_ldp_func_$$corner.sdc; \
	  sed '/^set_driving_cell /d; /^set_timing_derate /d' $(LAYOUT_VIEWS_DIR)/lensel_ldp_func_$$corner.sdc > $$model_sdc; \
	  ! grep -q 'set_driving_cell\|set_timing_derate' $$model_sdc; \
	  LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_LIBS="$$libs" LAYOUT_SDC=$$model_sdc LAYOUT_SPEF=$$spef \
	  LAYOUT_LIBERTY=$(LAYOUT_VIEWS_DIR)/lensel_ldp_$$corner.lib \
	  $(LAYOUT_VIEWS_RUN) > $(LAYOUT_VIEWS_WORK)/model_$$corner.log 2>&1 || { tail -5 $(LAYOUT_VIEWS_WORK)/model_$$corner.log; exit 1; }; \
	  test -s $(LAYOUT_VIEWS_DIR)/lensel_ldp_$$corner.lib; \
	  VIEW_LIBERTY=$(LAYOUT_VIEWS_DIR)/lensel_ldp_$$corner.lib VIEW_CELL=lensel_ldp VIEW_WRAPPER=$(LAYOUT_VIEWS_WORK)/wrapper_$$corner.v \
	  $(LAYOUT_VIEWS_TIME) scripts/read_view.tcl > $(LAYOUT_VIEWS_WORK)/read_$$corner.log 2>&1 \
	    || { tail -5 $(LAYOUT_VIEWS_WORK)/read_$$corner.log; exit 1; }; \
	  VIEW_LIBS="$$libs" VIEW_NETLIST=$(LAYOUT_VIEWS_DIR)/lensel_ldp.v VIEW_CELL=lensel_ldp VIEW_SPEF=$$spef \
	  $(LAYOUT_VIEWS_TIME) scripts/flat_arcs.tcl > $(LAYOUT_VIEWS_WORK)/flat_$$corner.log 2>&1 \
	    || { tail -5 $(LAYOUT_VIEWS_WORK)/flat_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/check_views.py --lef $(LAYOUT_VIEWS_DIR)/lensel_ldp.lef --def $(LAYOUT_WORK)/final.def \
	  --netlist $(LAYOUT_VIEWS_DIR)/lensel_ldp.v --physical-netlist $(LAYOUT_VIEWS_DIR)/lensel_ldp_physical.v \
	  --cell-lef $(LAYOUT_CELL_LEFS) \
	  --liberty $(foreach corner,$(LAYOUT_VIEWS_CORNERS),$(corner)=$(LAYOUT_VIEWS_DIR)/lensel_ldp_$(corner).lib) \
	  --readback $(foreach corner,$(LAYOUT_VIEWS_CORNERS),$(corner)=$(LAYOUT_VIEWS_WORK)/read_$(corner).log) \
	  --flat $(foreach corner,$(LAYOUT_VIEWS_CORNERS),$(corner)=$(LAYOUT_VIEWS_WORK)/flat_$(corner).log) \
	  --sdc $(foreach mode,$(LAYOUT_VIEWS_MODES),$(foreach corner,$(LAYOUT_VIEWS_CORNERS),$(mode):$(LAYOUT_CORNER_$(corner))=$(LAYOUT_VIEWS_DIR)/lensel_ldp_$(mode)_$(corner).sdc)) \
	  --timing $(foreach mode,$(LAYOUT_VIEWS_MODES),$(foreach corner,$(LAYOUT_VIEWS_CORNERS),$(mode):$(LAYOUT_CORNER_$(corner))=$(LAYOUT_VIEWS_WORK)/timing_$(mode)_$(corner).log)) \
	  --spef $(foreach corner,$(LAYOUT_VIEWS_CORNERS),$(LAYOUT_CORNER_$(corner))=$(LAYOUT_VIEWS_DIR)/lensel_ldp_$(corner).spef) \
	  --signoff-report $(LAYOUT_VIEWS_SIGNOFF) \
	  --scan-chains $(LAYOUT_VIEWS_DIR)/lensel_ldp_scan_chains.tsv --cell-liberty $(LAYOUT_LIBS_typ) \
	  | tee $(LAYOUT_VIEWS_WORK)/check.log; test $${PIPESTATUS[0]} -eq 0

# Worst paths across the SRAM rows, columns and strips of a placed floorplan, with wire lengths.
.PHONY: layout-crossings
layout-crossings:
	LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_SDC=flow/timing_func.sdc LAYOUT_PLATFORM=$(LAYOUT_PLATFORM) \
	CONSTRAINTS_DIR=$(abspath constraints) LAYOUT_LIBS="$(LAYOUT_LIBS_slow)" \
	$(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) scripts/report_crossings.tcl > $(LAYOUT_WORK)/3_place_crossings.rpt 2>&1 \
	  || { tail -5 $(LAYOUT_WORK)/3_place_crossings.rpt; exit 1; }
	grep "^Crossing" $(LAYOUT_WORK)/3_place_crossings.rpt
