# the whole sign-off: every stage to GDS, the sign-off command, then the project's own checks, for
# release 1.2's database and then for ECO 1's; SIGNOFF_FLAGS adds options to the command, such as --record
FINAL_DB = $(BUILD)/6_final.odb
FINAL_SPEF = $(BUILD)/6_final.spef
SIGNOFF_FLAGS ?=

.PHONY: signoff

signoff: $(BUILD)/6_final.gds $(BUILD)/6_final_timing.rpt
	status=0; \
	$(SIGNOFF) run signoff/aralia_foht.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) d-unsampled || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(FINAL_DB) SCAN_REPORT=$(BUILD)/4_cts_scan.rpt || status=1; \
	$(MAKE) gray-report DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) clock-report DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) clock-report DB=$(BUILD)/4_cts.odb REPORTS=build/reports/cts || status=1; \
	$(MAKE) cell-share DB=$(FINAL_DB) || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) cell-counts || status=1; \
	$(MAKE) risk-report DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	exit $$status

# ECO 1: its sign-off configuration, then the own checks on its database and patched RTL
ECO1_DB = $(ECO1)/6_final.odb
ECO1_SPEF = $(ECO1)/6_final.spef
ECO1_REPORTS = build/reports/eco1
.PHONY: signoff-eco1 eco1-check-views
signoff-eco1: $(ECO1)/6_final.gds $(ECO1)/6_final_timing.rpt $(ECO1)/views/aralia_foht.lef
	status=0; \
	$(SIGNOFF) run signoff/aralia_foht_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco1-four-state || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(ECO1_DB) SCAN_REPORT=$(ECO1)/4_cts_scan.rpt SIM_BUILD=$(ECO1)/sim || status=1; \
	$(MAKE) gray-report DB=$(ECO1_DB) SPEF=$(ECO1_SPEF) REPORTS=$(ECO1_REPORTS) || status=1; \
	$(MAKE) clock-report DB=$(ECO1_DB) SPEF=$(ECO1_SPEF) REPORTS=$(ECO1_REPORTS) || status=1; \
	$(MAKE) cell-share DB=$(ECO1_DB) REPORTS=$(ECO1_REPORTS) || status=1; \
	$(MAKE) eco1-check-views || status=1; \
	$(MAKE) risk-report DB=$(ECO1_DB) SPEF=$(ECO1_SPEF) REPORTS=$(ECO1_REPORTS) || status=1; \
	exit $$status

# the views against the ECO's layout, as check-views does for the release
eco1-check-views: $(ECO1)/views/aralia_foht.lef
	DB=$(ECO1_DB) PINS=$(ECO1)/views_pins.txt $(OPENROAD) scripts/view_pins.tcl > $(ECO1)/views_pins.log 2>&1 || { tail -5 $(ECO1)/views_pins.log; exit 1; }
	python3 scripts/check_views.py $(ECO1)/views_pins.txt $(ECO1)/views $(ECO1)/check_views.rpt
	python3 scripts/check_views.py --self-test $(ECO1)/views_pins.txt $(ECO1)/views $(ECO1)/check_views_selftest.rpt
