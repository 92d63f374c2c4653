# Release 1.4: release 1.3's function with the edge detectors' fix and the fix of the stop and error paths
# The changes reach the read and write managers' skid buffers and status registers, so both layouts are new runs of
# the flow on release 1.4's RTL: the block with its own settings and the compact derivative with its own.

R14_BUILD := build/r14
R14_SRC := $(R14_BUILD)/src
R14_DESIGN := eco/release_1_4/design.json
R14_COMPACT_DESIGN := eco/release_1_4/design_compact.json
R14_PATCHES := $(sort $(wildcard eco/release_1_4/*.patch))
R14_BLOCK := build/r14_block
R14_COMPACT := build/r14_compact

.PHONY: r14-src r14 r14-compact r14-place r14-compact-place r14-views r14-compact-views r14-release-views \
  r14-compact-release-views r14-signoff r14-compact-signoff r14-checks

# copy the frozen sources and apply release 1.3's patches, then release 1.4's
r14-src: $(R14_SRC)/applied

$(R14_BUILD)/src.inputs: $(FROZEN_SOURCES) $(ECO_PATCHES) $(R14_PATCHES) FORCE
	$(stamp)

$(R14_SRC)/applied: $(R14_BUILD)/src.inputs
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp --parents $(FROZEN_SOURCES) $(R14_SRC)/
	for patch in $(ECO_PATCHES) $(R14_PATCHES); do echo "applying $$patch"; patch -p1 --fuzz=0 -s -d $(R14_SRC) < $$patch; done
	touch $@

# run the flow on release 1.4's RTL for each layout
# The derivative reads its own floorplan settings after the block's, and each layout release 1.4's settings last, so
# every call names them.
R14_SETTINGS := eco/release_1_4/settings.tcl
R14_BLOCK_VARS := DESIGN=$(R14_DESIGN) BUILD=$(R14_BLOCK) LAYOUT=$(R14_BLOCK) FLOW_SETTINGS=$(R14_SETTINGS) \
  SIGNOFF_CONFIG=signoff/schorl_ofe_r14.toml \
  SIGNOFF_OUT=build/signoff/r14_block SPARE_USED=
R14_COMPACT_VARS := DESIGN=$(R14_COMPACT_DESIGN) BUILD=$(R14_COMPACT) LAYOUT=$(R14_COMPACT) \
  FLOW_SETTINGS="compact/settings.tcl $(R14_SETTINGS)" SIGNOFF_CONFIG=signoff/schorl_ofe_compact_r14.toml \
  SIGNOFF_OUT=build/signoff/r14_compact FLOORPLAN_TARGETS="--utilization-target 0.65 --die-max 35600" SPARE_USED=
R14_VIEW_FILES := schorl_ofe.lef schorl_ofe_ss.lib schorl_ofe_ff.lib schorl_ofe_spares.txt

# take each layout's signal pins from the released abstract of the same die, so that the new run keeps its footprint
# The copy rewrites the floorplan database, and it reruns whenever the floorplan's own inputs change.
define r14_pin_rules
$(1)/pins.inputs: $(1)/floorplan.inputs $(2) flow/pins_from_lef.tcl FORCE
	$$(stamp)

$(1)/pins.copied: $(1)/pins.inputs $(1)/floorplan.odb
	@echo "signal pins of $(2) into $(1)/floorplan.odb"
	THREADS=$$(THREADS) BUILD_DIR=$(1) PIN_LEF=$(2) $$(PNR_RUN) flow/pins_from_lef.tcl 2>&1 | tee $(1)/logs/pins.log
	touch $$@

$(1)/scan.inputs: $(1)/pins.copied
endef

$(eval $(call r14_pin_rules,$(R14_BLOCK),views/schorl_ofe.lef))
$(eval $(call r14_pin_rules,$(R14_COMPACT),views/compact/schorl_ofe.lef))

r14: r14-src
	$(MAKE) --no-print-directory $(R14_BLOCK_VARS) base

r14-compact: r14-src
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) base

r14-place: r14-src
	$(MAKE) --no-print-directory $(R14_BLOCK_VARS) place

r14-compact-place: r14-src
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) place

# write each layout's views into a folder of its own
r14-views: r14
	$(MAKE) --no-print-directory $(R14_BLOCK_VARS) views

r14-compact-views: r14-compact
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) views

r14-release-views: r14-views
	@mkdir -p views/release_1_4/block
	cp $(addprefix $(R14_BLOCK)/views/,$(R14_VIEW_FILES)) views/release_1_4/block/

r14-compact-release-views: r14-compact-views
	@mkdir -p views/release_1_4/compact
	cp $(addprefix $(R14_COMPACT)/views/,$(R14_VIEW_FILES)) views/release_1_4/compact/

# sign off each layout with the project's own checks of it in the same run
# The frozen check compares each layout's ports, pins and outline with release 1.3's layout of the same die.
r14-signoff: r14-views final
	$(MAKE) --no-print-directory $(R14_BLOCK_VARS) r14-checks

r14-compact-signoff: r14-compact-views compact
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) r14-checks

r14-checks:
	status=0; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(LAYOUT)/logs/signoff.log; } || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LAYOUT)/final.v || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN=$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory window-check WINDOW_RTL=$(R14_SRC)/rtl WINDOW_TB=$(R14_SRC)/tb || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory port-macro || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory cell-census || status=1; \
	$(MAKE) --no-print-directory timing-compare SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing || status=1; \
	exit $$status
