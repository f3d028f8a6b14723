# the whole sign-off: every stage to GDS, the sign-off command, then the project's own checks;
# SIGNOFF_FLAGS adds options to the command, such as --record
FINAL_DB = $(BUILD)/6_final.odb
FINAL_SPEF = $(BUILD)/6_final.spef
SIGNOFF_FLAGS ?=
# the power check alone on the workload's steady-state window
WINDOW_RUN = build/signoff/aralia_foht_window
# each step's verdict, printed again at the end with the FAIL lines of the reports
STEPS = $(REPORTS)/signoff_steps.txt

.PHONY: signoff

signoff: $(BUILD)/6_final.gds $(BUILD)/6_final_timing.rpt
	@mkdir -p $(REPORTS)
	@rm -f $(STEPS) $(REPORTS)/clock_report.rpt $(REPORTS)/cts/clock_report.rpt $(REPORTS)/gray_report.rpt \
	  $(REPORTS)/risk_report.rpt $(REPORTS)/cell_share.rpt
	status=0; \
	step() { name=$$1; shift; if "$$@"; then echo "PASS $$name" >> $(STEPS); else echo "FAIL $$name" >> $(STEPS); status=1; fi; }; \
	step "signoff run" $(SIGNOFF) run signoff/aralia_foht.toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS); \
	step four-state $(MAKE) four-state; \
	step d-unsampled $(MAKE) d-unsampled; \
	step scan-shift $(MAKE) scan-shift SCAN_DB=$(FINAL_DB) SCAN_REPORT=$(BUILD)/4_cts_scan.rpt; \
	step gray-report $(MAKE) gray-report DB=$(FINAL_DB) SPEF=$(FINAL_SPEF); \
	step "clock-report (final)" $(MAKE) clock-report DB=$(FINAL_DB) SPEF=$(FINAL_SPEF); \
	step "clock-report (tree stage)" $(MAKE) clock-report DB=$(BUILD)/4_cts.odb REPORTS=$(REPORTS)/cts; \
	step cell-share $(MAKE) cell-share DB=$(FINAL_DB); \
	step check-views $(MAKE) check-views; \
	step cell-counts $(MAKE) cell-counts; \
	step risk-report $(MAKE) risk-report DB=$(FINAL_DB) SPEF=$(FINAL_SPEF); \
	step read-gating $(MAKE) read-gating; \
	step spare-map $(MAKE) spare-map DB=$(FINAL_DB); \
	step "power-groups (workload)" $(MAKE) power-groups POWER_RUN=build/signoff/aralia_foht POWER_REPORT=$(REPORTS)/power_groups_workload.rpt; \
	step power-window $(MAKE) power-window; \
	step "signoff run (window power)" $(SIGNOFF) run signoff/aralia_foht_window.toml -D build=$(BUILD) --only power -j $(THREADS) --out $(WINDOW_RUN); \
	step "power-groups (window)" $(MAKE) power-groups POWER_RUN=$(WINDOW_RUN) POWER_REPORT=$(REPORTS)/power_groups_window.rpt; \
	echo; echo "make signoff: the steps and their verdicts ($(STEPS))"; cat $(STEPS); \
	for report in $(REPORTS)/clock_report.rpt $(REPORTS)/cts/clock_report.rpt $(REPORTS)/gray_report.rpt \
	  $(REPORTS)/risk_report.rpt $(REPORTS)/cell_share.rpt; do \
	  grep -H "^FAIL" $$report 2>/dev/null || true; \
	done; \
	exit $$status
