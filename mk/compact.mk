# Compact derivative: release 1.3's function in the smaller die

COMPACT_BUILD := build/compact
COMPACT_VARS := DESIGN=compact/design.json BUILD=$(COMPACT_BUILD) LAYOUT=$(COMPACT_BUILD) \
  FLOW_SETTINGS=compact/settings.tcl SIGNOFF_CONFIG=signoff/schorl_ofe_compact.toml SIGNOFF_OUT=build/signoff/compact \
  FLOORPLAN_TARGETS="--utilization-target 0.65 --die-max 35600" SPARE_USED=
COMPACT_MAKE := $(MAKE) --no-print-directory $(COMPACT_VARS)
COMPACT_VIEWS := schorl_ofe.lef schorl_ofe_ss.lib schorl_ofe_ff.lib schorl_ofe_spares.txt

.PHONY: compact compact-place compact-check-floorplan compact-views compact-release-views compact-signoff \
  compact-checks

# build the derivative's layout to GDS
compact: eco-src
	$(COMPACT_MAKE) base

# place the derivative and check its floorplan
compact-place: eco-src
	$(COMPACT_MAKE) place

compact-check-floorplan: compact-place
	$(COMPACT_MAKE) check-floorplan

# write the derivative's views into its own folder
compact-views: compact
	$(COMPACT_MAKE) views

compact-release-views: compact-views
	@mkdir -p views/compact
	cp $(addprefix $(COMPACT_BUILD)/views/,$(COMPACT_VIEWS)) views/compact/

# sign off the derivative with the project's own checks of its routed layout
compact-signoff: compact-views
	$(COMPACT_MAKE) compact-checks

compact-checks:
	status=0; \
	$(MAKE) --no-print-directory equivalence || status=1; \
	{ signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(LAYOUT)/logs/signoff.log; } || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LAYOUT)/final.v || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_DESIGN=$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory window-check WINDOW_RTL=$(ECO_SRC)/rtl WINDOW_TB=$(ECO_SRC)/tb || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory port-macro || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory cell-census || status=1; \
	$(MAKE) --no-print-directory timing-compare SIGNOFF_TIMING=$(SIGNOFF_OUT)/timing || status=1; \
	exit $$status
