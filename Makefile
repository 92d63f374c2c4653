# Schorl-OFE block build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN ?= design.json
BUILD ?= build/flow
PYTHON ?= python3
FUNC_SDC := constraints/func.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl

TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN)'))['top'])" 2>/dev/null)
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))" 2>/dev/null)

.PHONY: synth floorplan scan place early check-floorplan test-check-floorplan equivalence FORCE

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

$(BUILD)/place.inputs: $(BUILD)/scan.odb flow/place.tcl $(FLOW_COMMON) $(FUNC_SDC) tools/tools.mk FORCE
	$(stamp)

$(BUILD)/%.odb $(BUILD)/%.def: $(BUILD)/%.inputs
	@mkdir -p $(BUILD)/logs
	@echo "stage $* in $(BUILD)"
	BUILD_DIR=$(BUILD) NETLIST=$(BUILD)/synth.v SDC=$(FUNC_SDC) $(PNR_RUN) flow/$*.tcl 2>&1 | tee $(BUILD)/logs/$*.log
	@if grep -E "STA-[0-9]+\] .*(not found|does nothing)" $(BUILD)/logs/$*.log; then echo "constraints that match nothing"; exit 1; fi

$(BUILD)/reports/place.png: $(BUILD)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# check constraints and taps on the placed design
early: $(BUILD)/place.def
	signoff run signoff/schorl_ofe.toml --early $<

# check floorplan and scan targets
check-floorplan: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.tcl

test-check-floorplan:
	$(PYTHON) tests/check_floorplan_cases.py

# prove the placed netlist equal to the synthesized RTL
equivalence: $(BUILD)/place.def
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(BUILD)
