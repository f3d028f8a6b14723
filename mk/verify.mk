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
