# Release 1.4: the edge detectors' fix in the metal layers of both released layouts

R14_BUILD := build/r14
R14_SRC := $(R14_BUILD)/src
R14_DESIGN := eco/release_1_4/design.json
R14_PATCHES := $(sort $(wildcard eco/release_1_4/*.patch))
R14_SUMS_BLOCK := eco/release_1_4/release_1_3.sha256
R14_SUMS_COMPACT := eco/release_1_4/compact.sha256
R14_BLOCK := build/r14_block
R14_COMPACT := build/r14_compact

.PHONY: r14-src r14-synth r14-base-check r14-compact-base-check r14-fix r14-compact-fix r14 r14-compact r14-views \
  r14-compact-views r14-release-views r14-compact-release-views r14-signoff r14-compact-signoff r14-checks \
  r14-fix-paths r14-test-base-check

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

# synthesize release 1.4's RTL as the reference of both fixes
r14-synth: r14-src
	$(MAKE) --no-print-directory synth DESIGN=$(R14_DESIGN) BUILD=$(R14_BUILD)

# show that each base layout is the released one
r14-base-check: $(R14_BLOCK)/base.checked
r14-compact-base-check: $(R14_COMPACT)/base.checked

$(R14_BLOCK)/base.checked: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(R14_SUMS_BLOCK)
	@mkdir -p $(@D)
	sha256sum -c $(R14_SUMS_BLOCK)
	touch $@

$(R14_COMPACT)/base.checked: $(COMPACT_BUILD)/final.def $(COMPACT_BUILD)/final.v $(R14_SUMS_COMPACT)
	@mkdir -p $(@D)
	sha256sum -c $(R14_SUMS_COMPACT)
	touch $@

# map the fix onto spare cells and route it on M1 to M4 alone
# The wires that stay are held as fixed shapes while the router routes the changed nets in a session of their own,
# and the routes are then spliced into the fixed layout's DEF.
# The derivative's fix reads the derivative's settings, so its stamp is always made with them.
r14-fix: final
	$(MAKE) --no-print-directory $(R14_BLOCK_VARS) $(R14_BLOCK)/final.def

r14-compact-fix: compact
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) $(R14_COMPACT)/final.def

define r14_fix_rules
$(1)/final.inputs: $(1)/base.checked $(2)/final.odb $(3) flow/metal_fix_low.tcl flow/fix_wires.py $(FLOW_COMMON) \
  tools/tools.mk FORCE
	$$(stamp)

$(1)/final.odb $(1)/final.def $(1)/final.v: $(1)/final.inputs
	@mkdir -p $(1)/logs $(1)/reports
	@echo "metal fix $(3) on $(2)/final.odb"
	THREADS=$$(THREADS) BUILD_DIR=$(1) BASE_ODB=$(2)/final.odb FIX=$(3) FIX_STEP=connect $$(PNR_RUN) flow/metal_fix_low.tcl \
	  2>&1 | tee $(1)/logs/metal_fix_connect.log
	$$(PYTHON) flow/fix_wires.py cut --patched $(1)/patched.def --nets $(1)/fix_nets.txt --out $(1)/cut.def \
	  --plan $(1)/route_plan.txt --report $(1)/reports/metal_fix_cut.txt 2>&1 | tee $(1)/logs/metal_fix_cut.log
	THREADS=$$(THREADS) BUILD_DIR=$(1) FIX_STEP=route $$(PNR_RUN) flow/metal_fix_low.tcl 2>&1 \
	  | tee $(1)/logs/metal_fix_route.log
	$$(PYTHON) flow/fix_wires.py splice --cut $(1)/cut.def --routed $(1)/routed.def --plan $(1)/route_plan.txt \
	  --drc $(1)/reports/metal_fix_drc.rpt --nets $(1)/fix_nets.txt --out $(1)/final.def \
	  --report $(1)/reports/metal_fix_splice.txt 2>&1 | tee $(1)/logs/metal_fix_splice.log
	THREADS=$$(THREADS) BUILD_DIR=$(1) FIX_STEP=final $$(PNR_RUN) flow/metal_fix_low.tcl 2>&1 | tee $(1)/logs/metal_fix_final.log
endef

$(eval $(call r14_fix_rules,$(R14_BLOCK),$(ECO_BUILD),eco/release_1_4/fix_block.tcl))
$(eval $(call r14_fix_rules,$(R14_COMPACT),$(COMPACT_BUILD),eco/release_1_4/fix_compact.tcl))

# stream, draw and extract each fixed layout
R14_BLOCK_VARS := LAYOUT=$(R14_BLOCK) SIGNOFF_CONFIG=signoff/schorl_ofe_r14.toml SIGNOFF_OUT=build/signoff/r14_block \
  SPARE_USED=$(R14_BLOCK)/used_spares.txt SCAN_CHAINS=$(BUILD)/reports/scan_chains.txt R14_SUMS=$(R14_SUMS_BLOCK) \
  R14_EQUIVALENCE=r14-equivalence R14_DIFFERENCE=r14-difference R14_MORE_CHECKS=r14-test-equivalence
R14_COMPACT_VARS := $(COMPACT_VARS) LAYOUT=$(R14_COMPACT) SIGNOFF_CONFIG=signoff/schorl_ofe_compact_r14.toml \
  SIGNOFF_OUT=build/signoff/r14_compact SPARE_USED=$(R14_COMPACT)/used_spares.txt \
  SCAN_CHAINS=$(COMPACT_BUILD)/reports/scan_chains.txt R14_SUMS=$(R14_SUMS_COMPACT) \
  R14_EQUIVALENCE=r14-compact-equivalence R14_DIFFERENCE=r14-compact-difference R14_MORE_CHECKS=
R14_VIEW_FILES := schorl_ofe.lef schorl_ofe_ss.lib schorl_ofe_ff.lib schorl_ofe_spares.txt

r14: r14-fix
	$(MAKE) --no-print-directory $(R14_BLOCK_VARS) $(R14_BLOCK)/final.gds $(R14_BLOCK)/reports/final.png

r14-compact: r14-compact-fix
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) $(R14_COMPACT)/final.gds $(R14_COMPACT)/reports/final.png

build/r14_%/final.spef: build/r14_%/final.def flow/extract.tcl flow/settings.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)/logs
	THREADS=$(THREADS) DEF=$< SPEF=$@ openroad -exit flow/extract.tcl > $(@D)/logs/extract_final.log 2>&1 \
	  || { tail -20 $(@D)/logs/extract_final.log; exit 1; }

# write each fixed layout's views into a folder of its own
r14-views: r14 r14-synth
	$(MAKE) --no-print-directory $(R14_BLOCK_VARS) views

r14-compact-views: r14-compact r14-synth
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) views

r14-release-views: r14-views
	@mkdir -p views/release_1_4/block
	cp $(addprefix $(R14_BLOCK)/views/,$(R14_VIEW_FILES)) views/release_1_4/block/

r14-compact-release-views: r14-compact-views
	@mkdir -p views/release_1_4/compact
	cp $(addprefix $(R14_COMPACT)/views/,$(R14_VIEW_FILES)) views/release_1_4/compact/

# report the worst setup path at SS and hold path at FF through release 1.4's spares
r14-fix-paths: $(LAYOUT)/reports/r14_fix_paths_SS.txt $(LAYOUT)/reports/r14_fix_paths_FF.txt

$(LAYOUT)/reports/r14_fix_paths_%.txt: $(LAYOUT)/final.odb $(LAYOUT)/final.spef scripts/fix_paths.tcl $(FUNC_SDC)
	THREADS=$(THREADS) BUILD_DIR=$(LAYOUT) KIT_CORNER=$* SDC=$(FUNC_SDC) OUT=$@ USED=$(LAYOUT)/fix_spares.txt PER_CELL=1 \
	  $(PNR_RUN) scripts/fix_paths.tcl > $(LAYOUT)/logs/fix_paths_$*.log 2>&1 || { tail -20 $(LAYOUT)/logs/fix_paths_$*.log; exit 1; }
	cat $@

# check that the base check refuses a layout that differs by one byte
r14-test-base-check:
	@mkdir -p build/test_r14_base_check
	awk '{ print $$2 }' $(R14_SUMS) | while read file; do mkdir -p build/test_r14_base_check/$$(dirname $$file); \
	  cp $$file build/test_r14_base_check/$$file; done
	sed -i '0,/^DESIGN /s/^DESIGN .*/DESIGN schorl_ofe_changed ;/' build/test_r14_base_check/$$(awk 'NR == 1 { print $$2 }' $(R14_SUMS))
	cd build/test_r14_base_check && if sha256sum --quiet -c ../../$(R14_SUMS); then \
	  echo "the base check passed a changed DEF"; exit 1; else echo "the base check refused a changed DEF, as it must"; fi

# sign off each fixed layout with the project's own checks of it in the same run
r14-signoff: r14-views
	$(MAKE) --no-print-directory $(R14_BLOCK_VARS) r14-checks

r14-compact-signoff: r14-compact-views
	$(MAKE) --no-print-directory $(R14_COMPACT_VARS) r14-checks

r14-checks:
	status=0; \
	$(MAKE) --no-print-directory $(R14_DIFFERENCE) 2>&1 | tee $(LAYOUT)/reports/difference.txt || status=1; \
	$(MAKE) --no-print-directory $(R14_EQUIVALENCE) || status=1; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(LAYOUT)/logs/signoff.log; } || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LAYOUT)/final.v || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN=$(R14_DESIGN) || status=1; \
	$(MAKE) --no-print-directory window-check WINDOW_RTL=$(R14_SRC)/rtl WINDOW_TB=$(R14_SRC)/tb || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory port-macro || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory r14-test-base-check || status=1; \
	$(MAKE) --no-print-directory r14-fix-paths || status=1; \
	$(MAKE) --no-print-directory cell-census || status=1; \
	$(MAKE) --no-print-directory timing-compare SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing || status=1; \
	for check in $(R14_MORE_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Proofs of release 1.4 with registers paired by name

# Synthesize each release's RTL as a reference that keeps the registers of its base's synthesis under their names, so
# that the fixed netlist is compared with it register by register. A plain synthesis may join the other one of two
# equal registers: release 1.3's joined u_vote.big_u[13], which the block's base keeps, and release 1.4's joins
# u_vote.big_v[12], which both bases keep.
include tools/by_name.mk

R14_NAMES_BLOCK := $(R14_BUILD)/names_block
R14_NAMES_COMPACT := $(R14_BUILD)/names_compact
R14_NAMES_RELEASE_1_3 := $(R14_BUILD)/names_release_1_3
# release 1.2's synthesis, whose registers the block's base and release 1.3's layout both have
R14_REGISTERS_BLOCK := build/flow/synth.v
R14_REGISTERS_COMPACT := $(COMPACT_BUILD)/synth.v
R14_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(R14_DESIGN)'))['files']))")
ECO_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

.PHONY: r14-test-equivalence

define r14_names_rules
$(1)/synth.inputs: $(2) $(3) $(4) tools/synth.tcl tools/synth_by_name.tcl tools/by_name.mk $(FUNC_SDC) FORCE \
  | $(dir $(3))src/applied
	$$(stamp)

$(1)/synth.v: $(1)/synth.inputs
	@mkdir -p $(1)/reports $(1)/logs
	@rm -rf $(1)/synth_rtl $(1)/synth_stages
	@mkdir -p $(1)/synth_rtl
	@cp --parents $(5) $(1)/synth_rtl/
	@printf '$(1)/synth_rtl/%s\n' $(5) > $(1)/synth.files
	@echo "synthesis of $(2) with the registers of $(4)"
	THREADS=$$(THREADS) $$(call SYNTH_BY_NAME_RUN,$(1)/logs/synth) $(TOP) $(1)/synth.files $(FUNC_SDC) \
	  $$@ $(1)/synth_stages $(1)/reports $(4) 2>&1 | tee $(1)/logs/synth.log
endef

$(eval $(call r14_names_rules,$(R14_NAMES_BLOCK),$(R14_DESIGN),$(R14_BUILD)/src.inputs,$(R14_REGISTERS_BLOCK),$(R14_RTL_FILES)))
$(eval $(call r14_names_rules,$(R14_NAMES_COMPACT),$(R14_DESIGN),$(R14_BUILD)/src.inputs,$(R14_REGISTERS_COMPACT),$(R14_RTL_FILES)))
$(eval $(call r14_names_rules,$(R14_NAMES_RELEASE_1_3),$(ECO_DESIGN),$(ECO_BUILD)/src.inputs,$(R14_REGISTERS_BLOCK),$(ECO_RTL_FILES)))

# list the compare points where each released netlist differs from release 1.4's RTL
r14-difference: $(R14_BLOCK)/base.checked $(R14_NAMES_BLOCK)/synth.v
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(R14_NAMES_BLOCK) $(ECO_BUILD)/final.v by-name-difference

r14-compact-difference: $(R14_COMPACT)/base.checked $(R14_NAMES_COMPACT)/synth.v
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(R14_NAMES_COMPACT) $(COMPACT_BUILD)/final.v by-name-difference

# prove each fixed netlist equal to release 1.4's RTL
r14-equivalence: $(R14_BLOCK)/final.v $(R14_NAMES_BLOCK)/synth.v
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(R14_NAMES_BLOCK) $(R14_BLOCK)/final.v by-name

r14-compact-equivalence: $(R14_COMPACT)/final.v $(R14_NAMES_COMPACT)/synth.v
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(R14_NAMES_COMPACT) $(R14_COMPACT)/final.v by-name

# check that the proof by name passes release 1.3's netlist against its own RTL and refuses it against release 1.4's
r14-test-equivalence: $(R14_BLOCK)/base.checked $(R14_NAMES_RELEASE_1_3)/synth.v $(R14_NAMES_BLOCK)/synth.v
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(R14_NAMES_RELEASE_1_3) $(ECO_BUILD)/final.v by-name
	status=0; THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(R14_NAMES_BLOCK) $(ECO_BUILD)/final.v by-name || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the proof by name ended with exit $$status on a changed RTL, not 1"; exit 1; fi; \
	echo "the proof by name refused release 1.3's netlist against release 1.4's RTL, as it must"

# check that the wire cut and splice of the metal fix stop on broken inputs
.PHONY: test-fix-wires

FIX_WIRES_TEST_WORK ?= build/test_fix_wires

test-fix-wires:
	$(PYTHON) tests/fix_wires_broken.py --work $(FIX_WIRES_TEST_WORK)
