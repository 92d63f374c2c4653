# Spare cells and cell census of the routed layout

SPARE_DEF ?= $(LAYOUT)/final.def
SPARE_NETLIST ?= $(LAYOUT)/final.v
# the specification's reach; the placement aims at 19 um, leaving 1 um for detailed placement
SPARE_REACH ?= 20
SPARE_TEST_WORK ?= build/test_spare_check
# the spares that the fix in the metal layers uses; empty for a layout before the fix
SPARE_USED ?= $(LAYOUT)/used_spares.txt
SPARE_LIST := $(LAYOUT)/views/schorl_ofe_spares.txt
CELL_CENSUS := $(LAYOUT)/reports/cell_census.csv

.PHONY: spare-check test-spare-check cell-census spare-list

# check the spare groups against their ties, placement and reach
spare-check: $(SPARE_DEF) $(SPARE_NETLIST)
	$(PYTHON) scripts/spare_check.py --def $(SPARE_DEF) --netlist $(SPARE_NETLIST) $(SETTINGS_ARGS) \
	  --reach $(SPARE_REACH) $(if $(SPARE_USED),--used $(SPARE_USED))

# check that the spare check catches broken layouts
test-spare-check: $(SPARE_DEF) $(SPARE_NETLIST)
	$(PYTHON) tests/spare_check_broken.py $(SPARE_NETLIST) $(SPARE_DEF) --work $(SPARE_TEST_WORK) \
	  --settings flow/settings.tcl

# count the cells of the routed layout by kind
cell-census: $(LAYOUT)/final.def $(DECAP_SPICE)
	@mkdir -p $(LAYOUT)/reports
	$(PYTHON) scripts/cell_census.py --def $< --csv $(CELL_CENSUS) --decap-spice $(DECAP_SPICE)

# list the spare groups for metal fixes
spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(LAYOUT)/final.def scripts/spare_list.py scripts/spare_check.py
	$(PYTHON) scripts/spare_list.py --def $< --out $@ $(if $(SPARE_USED),--used $(SPARE_USED))
