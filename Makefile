# Schorl-OFE block build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN ?= design.json
BUILD ?= build/flow
# the released layout: the base with the fix in the metal layers
LAYOUT ?= build/eco
PYTHON ?= python3
PYTHON_EXE ?= python3
FUNC_SDC := constraints/func.sdc
# a derivative layout names its own floorplan settings, read after the block's
FLOW_SETTINGS ?=
export FLOW_SETTINGS
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(FLOW_SETTINGS)
SETTINGS_ARGS := --settings flow/settings.tcl $(foreach settings,$(FLOW_SETTINGS),--settings $(settings))
# the specification's outline targets that the floorplan check holds a layout to
FLOORPLAN_TARGETS ?=

TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN)'))['top'])" 2>/dev/null)
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))" 2>/dev/null)

.PHONY: synth floorplan scan place clock route base final early check-floorplan test-check-floorplan equivalence FORCE

include mk/timing.mk
include mk/decap.mk
include mk/spares.mk
include mk/eco.mk
include mk/compact.mk
include mk/release_1_4.mk

# Record a stage's inputs by content, so that a stage reruns only when one of them changes
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F:.inputs=) changed"; fi
endef

# synthesize
synth: $(BUILD)/synth.v

$(BUILD)/synth.inputs: $(DESIGN) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) FORCE
	$(stamp)

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN)"; exit 1; }
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@rm -rf $(BUILD)/synth_rtl
	@mkdir -p $(BUILD)/synth_rtl
	@cp --parents $(RTL_FILES) $(BUILD)/synth_rtl/
	@printf '$(BUILD)/synth_rtl/%s\n' $(RTL_FILES) > $(BUILD)/synth.files
	@rm -rf $(BUILD)/synth_stages
	@echo "synthesis of $(TOP) at the slow corner"
	THREADS=$(THREADS) $(call SYNTH_RUN,$(BUILD)/logs/synth) $(TOP) $(BUILD)/synth.files $(FUNC_SDC) \
	  $@ $(BUILD)/synth_stages $(BUILD)/reports 2>&1 | tee $(BUILD)/logs/synth.log
	@grep -h "cells, .* registers" $(BUILD)/logs/synth.log || true

# floorplan, insert scan and place
floorplan: $(BUILD)/floorplan.def
scan: $(BUILD)/scan.def
place: $(BUILD)/place.def $(BUILD)/reports/place.png

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v flow/floorplan.tcl flow/power_grid.tcl $(FLOW_COMMON) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/scan.inputs: $(BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/place.inputs: $(BUILD)/scan.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

# build the clock trees, route, repair and finish
clock: $(BUILD)/clock.def
route: $(BUILD)/route.def
retap: $(BUILD)/retap.def
eco: $(BUILD)/eco.def
base: $(BUILD)/final.gds $(BUILD)/reports/final.png
final: $(LAYOUT)/final.gds $(LAYOUT)/reports/final.png

$(BUILD)/clock.inputs: $(BUILD)/place.odb flow/clock.tcl $(FLOW_COMMON) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/route.inputs: $(BUILD)/clock.odb flow/route.tcl $(FLOW_COMMON) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/retap.inputs: $(BUILD)/route.odb $(BUILD)/route.spef flow/retap.tcl $(FLOW_COMMON) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/eco.inputs: $(BUILD)/retap.odb $(BUILD)/retap.spef flow/eco.tcl $(FLOW_COMMON) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

# extract a routed layout as sign-off does, with OpenROAD, whose extractor sign-off runs
$(BUILD)/%.spef: $(BUILD)/%.def flow/extract.tcl flow/settings.tcl $(FLOW_SETTINGS)
	@mkdir -p $(BUILD)/logs
	THREADS=$(THREADS) DEF=$< SPEF=$@ openroad -exit flow/extract.tcl > $(BUILD)/logs/extract_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/extract_$*.log; exit 1; }

$(BUILD)/final.inputs: $(BUILD)/eco.odb $(BUILD)/eco.spef flow/finish.tcl $(FLOW_COMMON) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/final.odb $(BUILD)/final.def: $(BUILD)/final.inputs
	@mkdir -p $(BUILD)/logs
	@echo "stage finish in $(BUILD)"
	THREADS=$(THREADS) BUILD_DIR=$(BUILD) SDC=$(FUNC_SDC) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/finish.log

$(BUILD)/%.odb $(BUILD)/%.def: $(BUILD)/%.inputs
	@mkdir -p $(BUILD)/logs
	@echo "stage $* in $(BUILD)"
	THREADS=$(THREADS) BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v SDC=$(FUNC_SDC) $(PNR_RUN) flow/$*.tcl 2>&1 | tee $(BUILD)/logs/$*.log
	@if grep -E "STA-[0-9]+\] .*(not found|does nothing)" $(BUILD)/logs/$*.log; then echo "constraints that match nothing"; exit 1; fi

$(BUILD)/reports/place.png: $(BUILD)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# draw the floorplan with its units named, for the README
.PHONY: floorplan-picture
floorplan-picture: $(BUILD)/reports/floorplan.png

$(BUILD)/reports/floorplan.png: $(BUILD)/place.def flow/floorplan_picture.py scripts/check_floorplan.py
	$(PYTHON_EXE) flow/floorplan_picture.py --def $< --image $@

# stream the GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_CELLS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

%/final.gds: %/final.def flow/stream.py
	$(PYTHON_EXE) flow/stream.py --def $< --gds $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(STREAM_LEFS) --cells $(STREAM_CELLS) 2>&1 | tee $*/logs/stream.log

%/reports/final.png: %/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIRES=1 RESOLUTION=0.6 openroad -exit flow/picture.tcl > $*/logs/final_picture.log 2>&1

# write the hand-off views, each Liberty corner in a session of its own
VIEWS := $(LAYOUT)/views
VIEW_MARK := Written by make views from the routed database of $(TOP)
ABSTRACT_VIEWS := $(addprefix $(VIEWS)/schorl_ofe,.lef .v .spef _func.sdc _shift.sdc)
LIBERTY_VIEWS := $(VIEWS)/schorl_ofe_ss.lib $(VIEWS)/schorl_ofe_ff.lib
RELEASED_VIEWS := $(VIEWS)/schorl_ofe.lef $(LIBERTY_VIEWS)
.PHONY: views release-views check-views test-check-views

views: $(ABSTRACT_VIEWS) $(LIBERTY_VIEWS) $(VIEWS)/schorl_ofe.gds $(SPARE_LIST)
	@ls -l $(VIEWS)

$(ABSTRACT_VIEWS) &: $(LAYOUT)/final.odb flow/views.tcl $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS) $(LAYOUT)/logs
	THREADS=$(THREADS) BUILD_DIR=$(LAYOUT) VIEWS_DIR=$(VIEWS) VIEW=abstract $(PNR_RUN) flow/views.tcl 2>&1 \
	  | tee $(LAYOUT)/logs/views.log
	$(STRIP_STAMP) $(VIEWS)/schorl_ofe.lef
	sed -i '1i # $(VIEW_MARK)' $(VIEWS)/schorl_ofe.lef

$(VIEWS)/schorl_ofe_%.lib: $(VIEWS)/schorl_ofe.spef $(LAYOUT)/final.odb flow/views.tcl $(FLOW_COMMON) $(FUNC_SDC)
	grep -v set_driving_cell $(FUNC_SDC) > $(LAYOUT)/liberty_$*.sdc
	THREADS=$(THREADS) BUILD_DIR=$(LAYOUT) VIEWS_DIR=$(VIEWS) VIEW=liberty KIT_CORNER=$* \
	  LIBERTY_SDC=$(LAYOUT)/liberty_$*.sdc $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LAYOUT)/logs/views_$*.log
	$(STRIP_STAMP) $@
	sed -i '1i /* $(VIEW_MARK) */' $@

$(VIEWS)/schorl_ofe.gds: $(LAYOUT)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# copy the released views into the repository
release-views: $(RELEASED_VIEWS) $(SPARE_LIST)
	@mkdir -p views
	cp $^ views/

# check the views as the SoC reads them, and that the check catches broken views
CHECKED_VIEWS ?= $(VIEWS)
VIEW_CHECK_INPUTS := $(CHECKED_VIEWS)/schorl_ofe.lef $(CHECKED_VIEWS)/schorl_ofe_ss.lib $(CHECKED_VIEWS)/schorl_ofe_ff.lib

check-views: $(VIEW_CHECK_INPUTS)
	$(PYTHON) scripts/check_views.py --lef $< --liberty $(filter %.lib,$^) --rtl rtl/$(TOP).sv --sdc $(FUNC_SDC) \
	  $(SETTINGS_ARGS)

test-check-views: $(VIEW_CHECK_INPUTS)
	$(PYTHON) tests/check_views_broken.py --views $(CHECKED_VIEWS)

# run the whole sign-off and the project's own checks
SIGNOFF_CONFIG ?= signoff/schorl_ofe_eco.toml
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_JOBS ?= 4
.PHONY: signoff check-final clock-report

check-final: $(LAYOUT)/final.def
	$(PYTHON) scripts/check_floorplan.py --def $< $(SETTINGS_ARGS) $(FLOORPLAN_TARGETS) --final

clock-report: $(LAYOUT)/final.def $(LAYOUT)/final.spef
	THREADS=$(THREADS) BUILD_DIR=$(LAYOUT) SDC=$(FUNC_SDC) $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(LAYOUT)/logs/clock_report.log

signoff: final views eco-synth
	status=0; \
	$(MAKE) --no-print-directory eco-difference 2>&1 | tee $(LAYOUT)/reports/difference.txt || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(LAYOUT)/logs/signoff.log; } || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LAYOUT)/final.v || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN=$(ECO_DESIGN) || status=1; \
	$(MAKE) --no-print-directory window-check WINDOW_RTL=$(ECO_SRC)/rtl WINDOW_TB=$(ECO_SRC)/tb || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory port-macro || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory test-base-check || status=1; \
	$(MAKE) --no-print-directory fix-paths || status=1; \
	$(MAKE) --no-print-directory cell-census || status=1; \
	$(MAKE) --no-print-directory timing-compare SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing || status=1; \
	exit $$status

# split the sign-off power by group, macro, unit and clock gate
POWER_OUT ?= $(SIGNOFF_OUT)
.PHONY: power-breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --power $(POWER_OUT)/power --activity $(POWER_OUT)/activity/activity.tcl \
	  --netlist $(LAYOUT)/final.v --limits signoff/schorl_ofe.limits.toml | tee $(BUILD)/reports/power_breakdown.txt

# check that a register separates every port from the macros
# The test controls are held by case analysis in functional mode, and the resets reach macro enables only through
# the test-mode bypass of their synchronizers.
PORT_MACRO_NETLIST ?= $(LAYOUT)/final.v
PORT_MACRO_STATIC := --static scan_en --static test_mode --static rst_n --static cfg_rst_n
.PHONY: port-macro test-port-macro

port-macro:
	$(PYTHON) scripts/port_macro_check.py $(PORT_MACRO_NETLIST) $(PORT_MACRO_STATIC)

test-port-macro:
	$(PYTHON) tests/port_macro_check_broken.py $(PORT_MACRO_NETLIST) --work build/test_port_macro $(PORT_MACRO_STATIC)

# check constraints and taps on the placed design
early: $(BUILD)/place.def
	signoff run signoff/schorl_ofe.toml --early $<

# check floorplan and scan targets
check-floorplan: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $< $(SETTINGS_ARGS) $(FLOORPLAN_TARGETS)

test-check-floorplan: $(BUILD)/place.def
	$(PYTHON) tests/check_floorplan_cases.py --def $(BUILD)/place.def

# shift a pattern through every scan chain of the stitched netlist
SCAN_NETLIST ?= $(BUILD)/place.v
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SIM_RUN ?= tools/simulate.sh

.PHONY: scan-sim test-scan-sim reset-sim test-reset-sim

scan-sim: $(BUILD)/place.def
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --simulator "$(SIM_RUN)"

test-scan-sim: $(BUILD)/place.def
	$(PYTHON) tests/scan_shift_sim_broken.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --simulator "$(SIM_RUN)"

# check that no control output is unknown after reset
RESET_DESIGN ?= $(DESIGN)

reset-sim:
	$(PYTHON) scripts/reset_x_sim.py --design $(RESET_DESIGN) --simulator "$(SIM_RUN)"

test-reset-sim:
	$(PYTHON) tests/reset_x_sim_missing_reset.py --simulator "$(SIM_RUN)"

# check that the window fill never writes where a live patch reads
WINDOW_CHECK_WORK ?= build/window_fill_check
.PHONY: window-check test-window-check

WINDOW_RTL ?= rtl
WINDOW_TB ?= tb

window-check:
	$(PYTHON) scripts/window_fill_check.py --rtl-dir $(WINDOW_RTL) --tb-dir $(WINDOW_TB) --work $(WINDOW_CHECK_WORK)/rtl --simulator "$(SIM_RUN)"

test-window-check:
	$(PYTHON) tests/window_fill_check_broken.py --work $(WINDOW_CHECK_WORK)/broken --simulator "$(SIM_RUN)"

# check that the bench refuses a tile time measured over too few tiles
.PHONY: test-tile-time

test-tile-time:
	$(PYTHON) tests/tile_time_short_case.py --work build/tile_time_short_case --simulator "$(SIM_RUN)"

# prove the placed netlist equal to the synthesized RTL
equivalence: $(BUILD)/place.def
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(BUILD)

include mk/ci.mk
