# four-state run of the RTL and shift run of the placed netlist
SIM_BUILD ?= $(BUILD)/sim
FOUR_STATE_RTL ?= $(rtl_files)
FOUR_STATE_CELLS ?= tests/four_state/cells_asap7_strict.v
SCAN_DB ?= $(BUILD)/3_place.odb
SCAN_REPORT ?= $(SCAN_DB:.odb=_scan.rpt)

.PHONY: four-state scan-shift d-unsampled

four-state:
	@mkdir -p $(SIM_BUILD)
	iverilog -g2012 -o $(SIM_BUILD)/four_state.vvp -s four_state_tb \
	  $(FOUR_STATE_RTL) sim/fakeregfile_128x64.v $(FOUR_STATE_CELLS) tests/four_state/four_state_tb.sv
	timeout 600 vvp -n $(SIM_BUILD)/four_state.vvp > $(SIM_BUILD)/four_state.log 2>&1; \
	  status=$$?; cat $(SIM_BUILD)/four_state.log; \
	  [ $$status -eq 0 ] && grep -q "^FOUR-STATE PASS" $(SIM_BUILD)/four_state.log

scan-shift: $(SCAN_DB)
	tests/scan/scan_shift.sh $(SCAN_DB) $(SCAN_REPORT) $(SIM_BUILD)/scan_shift $(THREADS)

# the proofs behind the hold exceptions on scan flop pins: no scan flop cell of the kit samples D while
# its scan enable is high (shift) or SI while it is low (func); each proof must also fail with the other
# value of the enable, which shows it catching a dependence
SEQ_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib)
d-unsampled:
	@mkdir -p $(BUILD)
	python3 tests/scan/d_unsampled.py --pin D --se 1 $(SEQ_LIBS)
	python3 tests/scan/d_unsampled.py --pin SI --se 0 $(SEQ_LIBS)
	! python3 tests/scan/d_unsampled.py --pin D --se 0 $(SEQ_LIBS) > $(BUILD)/d_unsampled_bad_d.log
	grep -q "^D-UNSAMPLED FAIL" $(BUILD)/d_unsampled_bad_d.log
	! python3 tests/scan/d_unsampled.py --pin SI --se 1 $(SEQ_LIBS) > $(BUILD)/d_unsampled_bad_si.log
	grep -q "^SI-UNSAMPLED FAIL" $(BUILD)/d_unsampled_bad_si.log
	@echo "d-unsampled: both proofs pass, and both fail with the other enable value"

# faults that the bench must catch, each planted in a copy of the RTL (tests/bench_faults/*.patch,
# whose header names the run and its BENCH FAIL text); the check fails if there are none
BENCH_FAULT_BUILD ?= $(BUILD)/bench_faults
bench_faults = $(sort $(wildcard tests/bench_faults/*.patch))

.PHONY: bench-faults
bench-faults:
	@[ -n "$(bench_faults)" ] || { echo "BENCH-FAULT FAIL no fault in tests/bench_faults"; exit 1; }
	for fault in $(bench_faults); do \
	  tests/bench_faults/bench_fault.sh $$fault $(BENCH_FAULT_BUILD)/$$(basename $$fault .patch) || exit 1; \
	done

# read clock gates in func (the workload and a core reset in mid-traffic) and in shift, then on a
# copy of the RTL with the enable of u_sram_m2_l1's gate tied high and the SE of u_sram_m1_l0's
# tied low, where each run must fail on exactly that macro
READ_GATING_BUILD ?= $(BUILD)/read_gating
read_gating_fault = tests/faults/read_gate_enable_and_se.patch

.PHONY: read-gating
read-gating:
	tests/read_gating/read_gating.sh func . $(READ_GATING_BUILD)/func "workload reset_core"
	tests/read_gating/read_gating.sh shift . $(READ_GATING_BUILD)/shift
	rm -rf $(READ_GATING_BUILD)/fault
	mkdir -p $(READ_GATING_BUILD)/fault
	cp -r rtl $(READ_GATING_BUILD)/fault/
	patch -s -d $(READ_GATING_BUILD)/fault -p1 --no-backup-if-mismatch < $(read_gating_fault)
	@echo "read-gating: the RTL passed; now the planted bad gates of $(read_gating_fault), whose runs must fail on u_sram_m2_l1 (func) and u_sram_m1_l0 (shift)"
	! tests/read_gating/read_gating.sh func $(READ_GATING_BUILD)/fault $(READ_GATING_BUILD)/fault_func > $(READ_GATING_BUILD)/fault_func.log
	grep -E "READ-GATE|READ-GATING" $(READ_GATING_BUILD)/fault_func.log
	[ "$$(grep -o 'READ-GATE FAIL u_sram_m[0-3]_l[0-2]' $(READ_GATING_BUILD)/fault_func.log | sort -u)" = "READ-GATE FAIL u_sram_m2_l1" ]
	! tests/read_gating/read_gating.sh shift $(READ_GATING_BUILD)/fault $(READ_GATING_BUILD)/fault_shift > $(READ_GATING_BUILD)/fault_shift.log
	grep -E "READ-GATE|READ-GATING" $(READ_GATING_BUILD)/fault_shift.log
	[ "$$(grep -o 'READ-GATE FAIL u_sram_m[0-3]_l[0-2]' $(READ_GATING_BUILD)/fault_shift.log | sort -u)" = "READ-GATE FAIL u_sram_m1_l0" ]
	@echo "READ-GATING PASS: both modes pass, and the planted bad gates fail on their macros"

