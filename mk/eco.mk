# Fix in the metal layers on the base layout of release 1.2

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := eco/design.json
ECO_FIX := eco/id_register.tcl
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))
BASE_SUMS := eco/base.sha256

.PHONY: eco-src eco-synth base-check test-base-check eco-difference eco-equivalence metal-fix fix-paths

# copy the frozen sources and apply the fix's patches
eco-src: $(ECO_SRC)/applied

$(ECO_BUILD)/src.inputs: $(FROZEN_SOURCES) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(FROZEN_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 --fuzz=0 -s -d $(ECO_SRC) < $$patch; done
	touch $@

# synthesize the changed RTL as the fix's reference
eco-synth: eco-src
	$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN) BUILD=$(ECO_BUILD)

# show that the base layout is the released one
base-check: $(ECO_BUILD)/base.checked

$(ECO_BUILD)/base.checked: $(BUILD)/final.def $(BUILD)/final.v $(BASE_SUMS)
	@mkdir -p $(@D)
	sha256sum -c $(BASE_SUMS)
	touch $@

# check that the base check refuses a layout that differs by one byte
test-base-check: $(BUILD)/final.def
	@mkdir -p build/test_base_check/build/flow
	cp $(BUILD)/final.def $(BUILD)/final.v build/test_base_check/build/flow/
	sed -i '0,/^DESIGN /s/^DESIGN .*/DESIGN schorl_ofe_changed ;/' build/test_base_check/build/flow/final.def
	cd build/test_base_check && if sha256sum --quiet -c ../../$(BASE_SUMS); then \
	  echo "the base check passed a changed DEF"; exit 1; else echo "the base check refused a changed DEF, as it must"; fi

# name the logic that the fix changes: the base layout's compare points that differ from the changed RTL
eco-difference: $(ECO_BUILD)/base.checked eco-synth
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(ECO_BUILD) $(BUILD)/final.v difference

# map the fix onto spare cells of the base layout and route it
metal-fix: $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.inputs: $(ECO_BUILD)/base.checked $(BUILD)/final.odb $(ECO_FIX) flow/metal_fix.tcl $(FLOW_COMMON) \
  tools/tools.mk FORCE
	$(stamp)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.inputs
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "metal fix $(ECO_FIX) on $(BUILD)/final.odb"
	THREADS=$(THREADS) BUILD_DIR=$(ECO_BUILD) BASE_ODB=$(BUILD)/final.odb FIX=$(ECO_FIX) $(PNR_RUN) flow/metal_fix.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/metal_fix.log

# prove the fixed netlist equal to the changed RTL
eco-equivalence: $(ECO_BUILD)/final.v eco-synth
	THREADS=$(THREADS) $(EQUIV_RUN) $(TOP) $(ECO_BUILD) $(ECO_BUILD)/final.v

$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.def flow/extract.tcl flow/settings.tcl
	@mkdir -p $(ECO_BUILD)/logs
	THREADS=$(THREADS) DEF=$< SPEF=$@ openroad -exit flow/extract.tcl > $(ECO_BUILD)/logs/extract_final.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/extract_final.log; exit 1; }

# report the worst setup path at SS and hold path at FF through the fix's spares
fix-paths: $(ECO_BUILD)/reports/fix_paths_SS.txt $(ECO_BUILD)/reports/fix_paths_FF.txt

$(ECO_BUILD)/reports/fix_paths_%.txt: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef scripts/fix_paths.tcl $(FUNC_SDC)
	THREADS=$(THREADS) BUILD_DIR=$(ECO_BUILD) KIT_CORNER=$* SDC=$(FUNC_SDC) OUT=$@ $(PNR_RUN) scripts/fix_paths.tcl \
	  > $(ECO_BUILD)/logs/fix_paths_$*.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/fix_paths_$*.log; exit 1; }
	cat $@
