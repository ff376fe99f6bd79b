# Lensel-LDP build. `make` rebuilds every result, from the netlist to the GDS, from committed files.

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/lensel_ldp.toml
SIGNOFF_JOBS ?= 8

RTL_FILES := $(shell cat rtl/files.f)

include $(wildcard tools/*.mk)

.PHONY: all test model-test signoff-ci early floorplan-check route-check equiv-layout power-ratios signoff clean

all: gds

# MODEL
model-test:
	$(PYTHON) -m pytest -q model/tests

# SIGN-OFF, AS RUN ON EVERY LANDING
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci

early: $(BUILD)/flow/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff/early

floorplan-check: $(BUILD)/flow/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/flow/placed.def --config $(LAYOUT_CONFIG)

# ROUTED DESIGN AGAINST ITS PENDING LIST
ROUTE_DRC_REPORTS := $(BUILD)/flow/reports/ihp-sg13g2/lensel_ldp/base/5_route_drc.rpt $(BUILD)/flow/reports/5_4_eco_drc.rpt

route-check: gds
	$(MAKE) --no-print-directory layout-timing LAYOUT_TIMING_STAGE=6_final
	$(PYTHON) scripts/check_route.py --pending tb/pending --design $(basename $(notdir $(SIGNOFF_CONFIG))) \
	  --timing $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD)/flow/6_final_$(mode)_$(corner)_timing.rpt)) \
	  --drc $(ROUTE_DRC_REPORTS)

# ROUTED NETLIST AGAINST THE RTL
equiv-layout: $(CHECKS_NETLIST)
	$(MAKE) --no-print-directory equiv NETLIST=$(CHECKS_NETLIST)

# POWER AT IDLE, HALF AND FULL RATE
# The sign-off's power check runs once for each bench run, with that run's activity
# over its own window; the script holds the standard-cell figures to their ratios. It reads
# the final DEF that make gds wrote, and does not call gds, whose merge runs on every call.
POWER_RUNS := idle half_rate workload

power-ratios: $(BUILD)/flow/final.def
	for run in $(POWER_RUNS); do \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only power -D power_run=test=$$run \
	    -D power_from=$${run}_from_ns -D power_to=$${run}_to_ns --out $(BUILD)/signoff/power_$$run || exit 1; \
	done
	$(PYTHON) scripts/power_ratios.py --idle $(BUILD)/signoff/power_idle/report.json \
	  --half $(BUILD)/signoff/power_half_rate/report.json --full $(BUILD)/signoff/power_workload/report.json

# STRICT ANTENNA READING OF THE FINAL GDS
# Not part of the sign-off or the landing checks: the deck takes about 30 minutes and 4 GB on
# one thread, in the deck's deep mode.
ANTENNA_DIR := $(BUILD)/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 1
ANTENNA_TIME_LIMIT ?= 2h

.PHONY: antenna-strict

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_KIT_DECKS)/antenna.drc scripts/antenna_strict_deck.sh
	mkdir -p $(@D)
	scripts/antenna_strict_deck.sh $(ANTENNA_KIT_DECKS) $@

# A GDS merged without the cell LEFs has every flipped row and SRAM one cell height too low,
# on top of its neighbours, and the deck then never gets past Ant.a. So the GDS is held against
# the DEF first.
$(ANTENNA_DIR)/placement.log: $(BUILD)/flow/final.gds $(BUILD)/flow/final.def scripts/gds_placement.py
	mkdir -p $(@D)
	rm -f $@
	$(PYTHON) scripts/gds_placement.py $(BUILD)/flow/final.gds $(BUILD)/flow/final.def > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Paths are made absolute, because the deck writes a relative report path into the layout's folder.
$(ANTENNA_DIR)/strict.lyrdb: $(ANTENNA_DIR)/strict.drc $(BUILD)/flow/final.gds $(ANTENNA_DIR)/placement.log
	rm -f $@ $@.tmp
	timeout $(ANTENNA_TIME_LIMIT) klayout -b -r $< -rd input=$(abspath $(BUILD)/flow/final.gds) -rd topcell=lensel_ldp \
	  -rd report=$(abspath $@.tmp) -rd run_mode=deep -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/strict.log 2>&1 \
	  || { echo "antenna-strict: the deck failed or ran over $(ANTENNA_TIME_LIMIT), see $(ANTENNA_DIR)/strict.log"; exit 1; }
	mv $@.tmp $@

antenna-strict: $(ANTENNA_DIR)/strict.lyrdb
	cat $(ANTENNA_DIR)/placement.log
	$(PYTHON) scripts/antenna_report.py $< --gds $(BUILD)/flow/final.gds --def $(BUILD)/flow/final.def

# README PICTURE OF THE FINAL LAYOUT
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
doc/layout.png: $(BUILD)/flow/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_RESOLUTION=3.5 \
	LAYOUT_LEFS="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef" \
	openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/flow/final_picture.log 2>&1

# The portrait derivative's picture, from its own build folder
doc/layout_portrait.png: $(BUILD)/portrait/flow/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_RESOLUTION=3.5 \
	LAYOUT_LEFS="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef" \
	openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/portrait/flow/final_picture.log 2>&1

# PIN AND STRAP TABLES OF THE DERIVATIVE
# Included by the integration notes; PORTRAIT_RUN names the layout run that the DEF is of.
PORTRAIT_RUN ?= portrait-2
doc/portrait_pins.rst: $(BUILD)/portrait/flow/final.def scripts/pin_table.py
	$(PYTHON) scripts/pin_table.py $< --run $(PORTRAIT_RUN) --output $@ > /dev/null

# HOLD-REPAIR CELLS OF THE FINAL LAYOUT BY CLASS
# The synthesized netlist tells the cells that layout added from those of synthesis.
.PHONY: hold-buffers
hold-buffers: $(BUILD)/flow/final.def
	$(PYTHON) scripts/hold_buffers.py --def $< --netlist $(SYNTH_DIR)/lensel_ldp.v \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	  --endpoints $(BUILD)/flow/hold_endpoints.tsv

# DECAP CELLS OF THE FINAL LAYOUT
# Capacitance and leakage from the kit's device models at the typical corner, since its views
# give no capacitance. The DRC window is cut from the final GDS where decap cells are dense,
# and markers within 2 um of its edge come from the cut.
DECAP_DIR := $(BUILD)/decap
DECAP_WINDOW ?= 700 1700 900 1900
DECAP_DRC_THREADS ?= 4
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: decap-capacitance decap-tiles decap-drc-window

decap-capacitance:
	mkdir -p $(DECAP_DIR)/spice
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(DECAP_DIR)/spice/
	cd $(DECAP_DIR)/spice && PDK=ihp-sg13g2 ngspice -b $(abspath scripts/decap_capacitance.sp) > ngspice.log 2>&1
	grep -E "^(c4|c8|l4|l8) = " $(DECAP_DIR)/spice/ngspice.log

decap-tiles: $(BUILD)/flow/final.def
	$(PYTHON) scripts/decap_tiles.py --def $< \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	  --power $(BUILD)/signoff/power_workload/power/instances.tsv --strip 381.70 740.80 --strip 1473.72 1920.32

decap-drc-window: $(BUILD)/flow/final.gds
	rm -rf $(DECAP_DIR)/drc
	mkdir -p $(DECAP_DIR)/drc
	$(PYTHON) scripts/gds_window.py cut $< $(DECAP_DIR)/drc/window.gds --window $(DECAP_WINDOW) --name lensel_ldp_window
	$${PYTHON_EXE:-python3} $(KIT_DRC) --path=$(DECAP_DIR)/drc/window.gds --topcell=lensel_ldp_window \
	  --mp=$(DECAP_DRC_THREADS) --no_density --run_dir=$(abspath $(DECAP_DIR)/drc/report) > $(DECAP_DIR)/drc/drc.log 2>&1 || true
	$(PYTHON) scripts/gds_window.py count $(DECAP_DIR)/drc/report/*.lyrdb --window $(DECAP_WINDOW)

# SPARE MODULES OF THE FINAL LAYOUT
# Mix, ties, open outputs, chains, resets and coverage; the spares must stand where placement put them.
.PHONY: spares
# SPARES_USED names the spare cells that a metal change has taken, which are counted apart.
SPARES_USED ?=
spares: $(BUILD)/flow/final.def
	$(PYTHON) scripts/check_spares.py --def $< --placed $(BUILD)/flow/placed.def --config $(LAYOUT_CONFIG) \
	  --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

# WORST PATHS OF THE FINAL LAYOUT
# The final database is timed again first, so the reports cannot be older than it.
.PHONY: worst-paths
worst-paths:
	$(MAKE) --no-print-directory layout-timing LAYOUT_TIMING_STAGE=6_final
	$(PYTHON) scripts/worst_paths.py --database $(LAYOUT_RESULTS)/6_final.odb \
	  --setup func=$(LAYOUT_TIMING_DIR)/6_final_func_slow_timing.rpt \
	  --hold $(foreach mode,func shift,$(mode)=$(LAYOUT_TIMING_DIR)/6_final_$(mode)_fast_timing.rpt)

# EARLIER RELEASES
# Each earlier release is rebuilt from a clone of its own commit, with the limits, constraints
# and testbench committed there, and its final DEF is compared with the released one.
RELEASE_1_3_COMMIT := a46e60e
RELEASE_1_3_DEF_SHA256 := 847ad2472c6816221ec2872c18d89dbaf9e3196eb2fbaada99eb4f87de12ab57

.PHONY: rebuild-1.3
rebuild-1.3:
	scripts/rebuild_release.sh $(RELEASE_1_3_COMMIT) eco build/eco/flow/final.def $(RELEASE_1_3_DEF_SHA256) \
	  $(BUILD)/release-1.3

# The sign-off's frozen check compares release 2.0 with release 1.3's final DEF.
RELEASE_1_3_DEF := $(BUILD)/release-1.3/build/eco/flow/final.def
$(RELEASE_1_3_DEF):
	$(MAKE) --no-print-directory rebuild-1.3

clean:
	rm -rf $(BUILD)/*

# FULL SIGN-OFF AND THE PROJECT'S OWN CHECKS
# Each own check runs even when an earlier one fails, and make still fails at the end.
OWN_CHECKS := timing-bars floorplan-check layout-clock-tree layout-no-topmetal2 scan-check xcheck xcheck-layout gating-check \
  rw-bound-check power-figures power-ratios spares hold-buffers equiv-layout

# The release bars on the full sign-off's slack: setup in func at the slow corner at least
# +0.30 ns, kept for a later change in metal, and hold at least +0.05 ns in both modes at
# both corners.
.PHONY: timing-bars
timing-bars:
	$(PYTHON) scripts/hold_bar.py $(BUILD)/signoff/full/report.json --bar 0.05 --setup-bar 0.30 \
	  --corners slow_1p08V_125C fast_1p32V_m40C

# The four-state check also on the routed netlist, in a checks folder of its own.
.PHONY: xcheck-layout
xcheck-layout:
	$(MAKE) --no-print-directory xcheck-netlist CHECKS_DIR=$(BUILD)/checks_layout \
	  XCHECK_NETLIST=$(BUILD)/checks_layout/final/lensel_ldp.v

# SIGNOFF_FLAGS=--release applies the release bars, SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Release 2.0's sign-off compares its layout with release 1.3's, which is rebuilt first.
SIGNOFF_NEEDS ?= $(RELEASE_1_3_DEF)

signoff: gds $(SIGNOFF_NEEDS)
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	echo "sign-off and own checks: exit $$status"; exit $$status

test: model-test signoff-ci

# THE PORTRAIT DERIVATIVE
# Release 2.0's netlist on the derivative's outline and floorplan, in a build folder of its
# own: make portrait-gds, portrait-signoff, portrait-route-check and so on run the target
# of the same name on the derivative. The synthesized netlist is shared with release 2.0.
PORTRAIT_BUILD := $(BUILD)/portrait
# The routed ECO pads the derivative's scan data pins to 0.08 ns of hold, against 0.06 ns for
# every other end. A spare module's clock gate is a leaf of the clk tree, where the functional
# gates sit near its root, so a spare flop's clock differs from its scan neighbours' by up to
# 0.14 ns, and the stitch between them has no cell (+0.064 ns in portrait-2).
PORTRAIT_SCAN_HOLD_MARGIN := 0.08
PORTRAIT = $(MAKE) --no-print-directory BUILD=$(PORTRAIT_BUILD) SYNTH_DIR=$(BUILD)/synth LAYOUT_SYNTH_DIR=$(BUILD)/synth \
  LAYOUT_CONFIG=flow/portrait.mk SIGNOFF_CONFIG=signoff/lensel_ldp_portrait.toml SIGNOFF_NEEDS= \
  LAYOUT_ECO_SCAN_HOLD_MARGIN=$(PORTRAIT_SCAN_HOLD_MARGIN) \
  LAYOUT_STAMP_FILES="flow/*.tcl flow/portrait/*.tcl flow/*.sdc flow/config.mk flow/portrait.mk tools/wire_model.tcl" \
  PORTRAIT_BUILD=$(PORTRAIT_BUILD)

.PHONY: portrait
portrait: portrait-gds

portrait-%:
	$(PORTRAIT) $*
