# target reports
REPORTS = build/reports
BUILD ?= build/flow
THREADS ?= 2
OPENROAD ?= openroad -no_init -exit
DB ?= $(BUILD)/3_place.odb
MODE ?= func
SPEF ?=

.PHONY: clock-report gray-report risk-report cell-share

# a script that crashes leaves its report without the closing line, so the log tail is shown instead
clock-report gray-report risk-report cell-share:
	@mkdir -p $(REPORTS)
	@name=$(subst -,_,$@); \
	DB=$(DB) MODE=$(MODE) SPEF=$(SPEF) THREADS=$(THREADS) REPORT=$(REPORTS)/$$name.rpt \
	  $(OPENROAD) scripts/$$name.tcl > $(REPORTS)/$$name.log 2>&1; \
	status=$$?; \
	cat $(REPORTS)/$$name.rpt 2>/dev/null; \
	if [ $$status -ne 0 ]; then \
	  grep -q "^$$name: " $(REPORTS)/$$name.rpt 2>/dev/null || { tail -5 $(REPORTS)/$$name.log; echo "FAIL $$name did not finish"; }; \
	  exit 1; \
	fi
