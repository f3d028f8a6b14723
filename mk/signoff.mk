# the whole sign-off: every stage to GDS, the sign-off command, then the project's own checks;
# SIGNOFF_FLAGS adds options to the command, such as --record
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
	exit $$status
