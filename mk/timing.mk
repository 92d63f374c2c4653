# Routed timing by mode and corner, its comparison with sign-off, and the power density

TIMING_MODES := func shift
TIMING_CORNERS := SS TT FF
TIMING_DIR := $(LAYOUT)/reports/timing
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(mode)_$(corner).tsv))
TIMING_JOBS ?= 2
SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/timing

.PHONY: timing-report timing-compare

# time each mode and corner in a session of its own, at most TIMING_JOBS at once
timing-report:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(TIMING_JOBS) $(TIMING_REPORTS)

timing_mode = $(firstword $(subst _, ,$*))
timing_corner = $(lastword $(subst _, ,$*))

$(TIMING_DIR)/%.tsv: $(LAYOUT)/final.odb $(LAYOUT)/final.spef flow/timing_report.tcl $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D) $(LAYOUT)/logs
	@echo "timing of $(timing_mode) mode at $(timing_corner)"
	@THREADS=$(THREADS) BUILD_DIR=$(LAYOUT) MODE=$(timing_mode) KIT_CORNER=$(timing_corner) SDC=constraints/$(timing_mode).sdc \
	  OUT=$@ $(PNR_RUN) flow/timing_report.tcl > $(LAYOUT)/logs/timing_$*.log 2>&1 || { tail -20 $(LAYOUT)/logs/timing_$*.log; exit 1; }
	@grep -E "^(worst|bank|line)" $(LAYOUT)/logs/timing_$*.log | sed 's/^/$*: /'

# compare the six reports with a sign-off run's timing
timing-compare: timing-report
	$(PYTHON) scripts/timing_compare.py --flow $(TIMING_DIR) --signoff $(SIGNOFF_TIMING) \
	  --output $(LAYOUT)/reports/timing_compare.rst

# sum sign-off's power per instance into 20 um bins of the routed layout
POWER_DENSITY_WORK ?= build/test_power_density
.PHONY: power-density test-power-density

power-density:
	@mkdir -p $(LAYOUT)/reports
	$(PYTHON) scripts/power_density.py --power $(POWER_OUT)/power --def $(LAYOUT)/final.def \
	  | tee $(LAYOUT)/reports/power_density.txt

# check that a cut or unfinished power report fails
test-power-density:
	$(PYTHON) tests/power_density_broken.py --power $(POWER_OUT)/power --def $(LAYOUT)/final.def --work $(POWER_DENSITY_WORK)
