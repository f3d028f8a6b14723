# the whole sign-off: every stage to GDS, the sign-off command, then the project's own checks;
# SIGNOFF_FLAGS adds options to the command, such as --record
FINAL_DB = $(BUILD)/6_final.odb
FINAL_SPEF = $(BUILD)/6_final.spef
SIGNOFF_FLAGS ?=
# the power check alone on the workload's steady-state window
WINDOW_RUN = build/signoff/aralia_foht_window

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
	$(MAKE) read-gating || status=1; \
	$(MAKE) spare-map DB=$(FINAL_DB) || status=1; \
	$(MAKE) power-groups POWER_RUN=build/signoff/aralia_foht POWER_REPORT=$(REPORTS)/power_groups_workload.rpt || status=1; \
	$(MAKE) power-window || status=1; \
	$(SIGNOFF) run signoff/aralia_foht_window.toml -D build=$(BUILD) --only power -j $(THREADS) --out $(WINDOW_RUN) || status=1; \
	$(MAKE) power-groups POWER_RUN=$(WINDOW_RUN) POWER_REPORT=$(REPORTS)/power_groups_window.rpt || status=1; \
	exit $$status
