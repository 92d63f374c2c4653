# Leakage and capacitance of the decap cells

DECAP_SPICE := $(BUILD)/reports/decap_spice.csv

.PHONY: decap-spice

# simulate every decap size and flavor at the three corners, four decks at a time
decap-spice: $(DECAP_SPICE)

$(DECAP_SPICE): scripts/decap_spice.py
	$(PYTHON) scripts/decap_spice.py --work $(BUILD)/decap_spice --jobs 4 --out $@
