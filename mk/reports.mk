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

# hold cells by repair round and endpoint class: a table from each stage's database that exists, in the
# flow's order, then the report; HOLD_STAGES may name other databases as LABEL=PATH
HOLD_STAGES ?= $(foreach stage,4_cts_func 4_cts 5_route 5_eco_shift 5_eco_func 6_final,$(if $(wildcard $(BUILD)/$(stage).odb),$(stage)=$(BUILD)/$(stage).odb))
.PHONY: hold-report
hold-report:
	@mkdir -p $(REPORTS)/hold
	@test -n "$(HOLD_STAGES)" || { echo "hold-report: no database"; exit 1; }
	@tables=""; for stage in $(HOLD_STAGES); do \
	  label=$${stage%%=*}; db=$${stage#*=}; \
	  DB=$$db DUMP=$(REPORTS)/hold/$$label.txt $(OPENROAD) scripts/hold_cells.tcl > $(REPORTS)/hold/$$label.log 2>&1 \
	    || { tail -5 $(REPORTS)/hold/$$label.log; exit 1; }; \
	  tables="$$tables $$label=$(REPORTS)/hold/$$label.txt"; \
	done; \
	python3 scripts/hold_report.py $(REPORTS)/hold_report.rpt $$tables
