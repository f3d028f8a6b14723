THREADS ?= 8
BUILD ?= build/flow
DESIGN ?= design.json
MARKER_BITS ?=
SCAN_CHAINS ?=

export THREADS BUILD DESIGN MARKER_BITS SCAN_CHAINS
export TMPDIR = /tmp

YOSYS = yosys
PYTHON_EXE ?= python3
OPENROAD = openroad -no_init -exit
SIGNOFF = signoff

rtl_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
settings = flow/settings.tcl
# the stages up to routing read only the func constraints; the CI checks and the ECO read both modes
func_constraints = constraints/func.sdc constraints/ports.sdc constraints/scan_chains.tcl
constraints = $(func_constraints) constraints/shift.sdc

synth_inputs = flow/synth.tcl $(settings) $(DESIGN) $(rtl_files)
floorplan_inputs = flow/floorplan.tcl flow/grid.tcl scripts/read_gate_place.tcl scripts/spare_place.tcl $(settings) $(BUILD)/1_synth.v
place_inputs = flow/place.tcl $(settings) scripts/scan_stitch.tcl scripts/scan_common.tcl $(func_constraints) $(BUILD)/2_floorplan.odb
global_inputs = $(place_inputs) constraints/shift.sdc flow/ci_check.tcl
cts_inputs = flow/cts.tcl scripts/scan_leaf_order.tcl scripts/scan_common.tcl flow/timing.tcl $(settings) $(func_constraints) $(BUILD)/3_place.odb
cts_shift_inputs = flow/eco.tcl scripts/route_freeze.tcl flow/scan_balance.tcl scripts/scan_common.tcl flow/timing.tcl $(settings) $(constraints) $(BUILD)/4_cts_func.odb
route_inputs = flow/route.tcl flow/timing.tcl $(settings) $(func_constraints) $(BUILD)/4_cts.odb
eco_shift_inputs = flow/eco.tcl scripts/route_freeze.tcl flow/timing.tcl $(settings) $(constraints) $(BUILD)/5_route.odb
eco_func_inputs = flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh scripts/route_freeze.tcl flow/timing.tcl $(settings) $(func_constraints) $(BUILD)/5_eco_shift.odb
trim_inputs = flow/hold_trim.tcl flow/timing.tcl scripts/route_freeze.tcl $(settings) $(constraints) $(BUILD)/5_eco_func.odb $(BUILD)/5_eco_func.spef
recover_inputs = flow/recover.tcl flow/timing.tcl $(settings) $(func_constraints) $(BUILD)/5_trim.odb $(BUILD)/5_trim.spef
grid_inputs = flow/grid_eco.tcl flow/grid_mended.tcl flow/eco_route.tcl flow/eco_route.sh scripts/route_freeze.tcl flow/timing.tcl $(settings) $(func_constraints) $(BUILD)/5_recover.odb
finish_inputs = flow/finish.tcl $(settings) $(BUILD)/5_grid.odb
final_timing_inputs = flow/final_timing.tcl flow/timing.tcl $(settings) $(constraints) $(BUILD)/6_final.odb
gds_inputs = flow/gds.py $(BUILD)/6_final.def
views_inputs = flow/views.tcl flow/timing.tcl $(settings) $(constraints) $(BUILD)/6_final.odb $(BUILD)/6_final.spef

.PHONY: synth floorplan place eco final-timing cell-counts ci-flow early check-floorplan check-views clean-flow ci placed-picture FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco_func.odb
finish: $(BUILD)/6_final.odb
final-timing: $(BUILD)/6_final_timing.rpt
gds: $(BUILD)/6_final.gds
views: $(BUILD)/views/aralia_foht.lef
picture: $(BUILD)/aralia_foht.png

# each stage reruns only when the contents of its inputs change
$(BUILD)/%.hash: FORCE
	@mkdir -p $(BUILD)
	@{ sha256sum $($*_inputs); echo "MARKER_BITS=$(MARKER_BITS) SCAN_CHAINS=$(SCAN_CHAINS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/floorplan.hash: $(BUILD)/1_synth.v
$(BUILD)/place.hash $(BUILD)/global.hash: $(BUILD)/2_floorplan.odb
$(BUILD)/cts.hash: $(BUILD)/3_place.odb
$(BUILD)/cts_shift.hash: $(BUILD)/4_cts_func.odb
$(BUILD)/route.hash: $(BUILD)/4_cts.odb
$(BUILD)/eco_shift.hash: $(BUILD)/5_route.odb
$(BUILD)/eco_func.hash: $(BUILD)/5_eco_shift.odb
$(BUILD)/trim.hash: $(BUILD)/5_eco_func.odb
$(BUILD)/recover.hash: $(BUILD)/5_trim.odb
$(BUILD)/grid.hash: $(BUILD)/5_recover.odb
$(BUILD)/finish.hash: $(BUILD)/5_grid.odb
$(BUILD)/gds.hash $(BUILD)/views.hash $(BUILD)/final_timing.hash: $(BUILD)/6_final.odb

$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	$(YOSYS) -q -l $(BUILD)/1_synth.log -c flow/synth.tcl
	cat $(BUILD)/1_synth_cells.rpt

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/2_floorplan.log; exit 1; }
	cat $(BUILD)/2_floorplan.rpt

$(BUILD)/3_place.odb: $(BUILD)/place.hash
	$(OPENROAD) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || { tail -20 $(BUILD)/3_place.log; exit 1; }
	cat $(BUILD)/3_place_timing.rpt

$(BUILD)/4_cts_func.odb: $(BUILD)/cts.hash
	$(OPENROAD) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 || { tail -20 $(BUILD)/4_cts.log; exit 1; }
	cat $(BUILD)/4_cts_clocks.rpt $(BUILD)/4_cts_timing.rpt

# shift on the tree database: the scan clock's delay chains sized to the core tree's mean arrival, then
# hold, on placement parasitics, so that routing lays every cell once
$(BUILD)/4_cts.odb: $(BUILD)/cts_shift.hash
	MODE=shift ECO_IN=$(BUILD)/4_cts_func.odb ECO_SPEF= ECO_OUT=$@ ECO_REPORT=cts_shift \
	  $(OPENROAD) flow/eco.tcl > $(BUILD)/4_cts_shift.log 2>&1 || { tail -20 $(BUILD)/4_cts_shift.log; exit 1; }
	cat $(BUILD)/cts_shift_before_timing.rpt $(BUILD)/cts_shift_after_timing.rpt

$(BUILD)/5_route.odb: $(BUILD)/route.hash
	$(OPENROAD) flow/route.tcl > $(BUILD)/5_route.log 2>&1 || { tail -20 $(BUILD)/5_route.log; exit 1; }
	cat $(BUILD)/5_global_m6.rpt $(BUILD)/5_route_clocks.rpt $(BUILD)/5_route_timing.rpt

# post-route ECO on the routed database, one round a mode, both on the routed parasitics
# shift: hold; its cells are placed and globally routed only. func: slew, hold and clock pin slew; then
# the nets of both rounds' cells are routed in detail, one try a session (flow/eco_route.sh)
$(BUILD)/5_eco_shift.odb: $(BUILD)/eco_shift.hash
	MODE=shift ECO_IN=$(BUILD)/5_route.odb ECO_SPEF=$(BUILD)/5_route.spef ECO_OUT=$@ ECO_REPORT=eco_shift \
	  $(OPENROAD) flow/eco.tcl > $(BUILD)/5_eco_shift.log 2>&1 || { tail -20 $(BUILD)/5_eco_shift.log; exit 1; }
	cat $(BUILD)/eco_shift_before_timing.rpt $(BUILD)/eco_shift_after_timing.rpt

$(BUILD)/5_eco_func.odb: $(BUILD)/eco_func.hash
	rm -f $(BUILD)/eco_func_after_timing.rpt
	MODE=func ECO_IN=$(BUILD)/5_eco_shift.odb ECO_SPEF=$(BUILD)/5_route.spef ECO_OUT=$(BUILD)/5_eco_func_open.odb ECO_REPORT=eco_func \
	  $(OPENROAD) flow/eco.tcl > $(BUILD)/5_eco_func.log 2>&1 || { tail -20 $(BUILD)/5_eco_func.log; exit 1; }
	OPENROAD="$(OPENROAD)" sh flow/eco_route.sh $(BUILD)/5_eco_func_open.odb $@.new $(BUILD)/5_eco_func.spef
	mv $@.new $@
	cat $(BUILD)/eco_func_before_timing.rpt $(BUILD)/eco_func_after_timing.rpt

$(BUILD)/5_eco_func.spef: $(BUILD)/5_eco_func.odb

# hold cells out of setup-critical paths whose hold in both modes keeps its margin without them; the
# slacks of each mode come from a session of their own
$(BUILD)/5_trim.odb: $(BUILD)/trim.hash
	for mode in func shift; do \
	  MODE=$$mode TRIM_STEP=measure $(OPENROAD) flow/hold_trim.tcl > $(BUILD)/5_trim_$$mode.log 2>&1 || { tail -20 $(BUILD)/5_trim_$$mode.log; exit 1; }; \
	done
	MODE=func TRIM_STEP=apply $(OPENROAD) flow/hold_trim.tcl > $(BUILD)/5_trim.log 2>&1 || { tail -20 $(BUILD)/5_trim.log; exit 1; }
	grep "^hold trim: [0-9]" $(BUILD)/5_trim.log
	cat $(BUILD)/5_trim_timing.rpt

$(BUILD)/5_trim.spef: $(BUILD)/5_trim.odb

# threshold recovery by setup slack on the routed parasitics; masters only, so the wires stay
$(BUILD)/5_recover.odb: $(BUILD)/recover.hash
	$(OPENROAD) flow/recover.tcl > $(BUILD)/5_recover.log 2>&1 || { tail -20 $(BUILD)/5_recover.log; exit 1; }
	grep "^recover:" $(BUILD)/5_recover.log

# grid ECO: the mended grid (flow/grid_mended.tcl) in place of the floorplan's, and the nets that it
# displaced laid again by flow/eco_route.sh, which names its tries eco_func_try* and so runs in a folder
# of its own
$(BUILD)/5_grid.odb: $(BUILD)/grid.hash
	mkdir -p $(BUILD)/grid
	GRID_IN=$(BUILD)/5_recover.odb GRID_OUT=$(BUILD)/5_grid_open.odb GRID_REPORT=$(BUILD)/5_grid.rpt \
	  $(OPENROAD) flow/grid_eco.tcl > $(BUILD)/5_grid.log 2>&1 || { tail -20 $(BUILD)/5_grid.log; exit 1; }
	grep "^grid" $(BUILD)/5_grid.log
	BUILD=$(BUILD)/grid OPENROAD="$(OPENROAD)" sh flow/eco_route.sh $(BUILD)/5_grid_open.odb $@.new $(BUILD)/5_grid.spef
	mv $@.new $@
	cat $(BUILD)/grid/eco_func_after_timing.rpt

$(BUILD)/5_grid.spef: $(BUILD)/5_grid.odb

# fill, final database, netlist, DEF and parasitics
$(BUILD)/6_final.odb: $(BUILD)/finish.hash
	FINISH_IN=$(BUILD)/5_grid.odb $(OPENROAD) flow/finish.tcl > $(BUILD)/6_final.log 2>&1 || { tail -20 $(BUILD)/6_final.log; exit 1; }

$(BUILD)/6_final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb

# both modes at both corners on the final database and parasitics
$(BUILD)/6_final_timing.rpt: $(BUILD)/final_timing.hash $(BUILD)/6_final.spef
	for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) flow/final_timing.tcl > $(BUILD)/6_final_timing_$$mode.log 2>&1 || { tail -20 $(BUILD)/6_final_timing_$$mode.log; exit 1; }; \
	done
	cat $(BUILD)/6_final_timing_func.rpt $(BUILD)/6_final_timing_shift.rpt > $@
	cat $@

$(BUILD)/6_final.gds: $(BUILD)/gds.hash
	$(PYTHON_EXE) flow/gds.py $(BUILD) > $(BUILD)/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }
	tail -1 $(BUILD)/6_final_gds.log

$(BUILD)/aralia_foht.png: flow/picture.py $(BUILD)/6_final.gds
	$(PYTHON_EXE) flow/picture.py $(BUILD)

# hand-off views: abstract, and a timing model and constraints for each mode and corner, one a session
$(BUILD)/views/aralia_foht.lef: $(BUILD)/views.hash $(BUILD)/6_final.gds
	CORNER=slow MODE=func $(OPENROAD) flow/views.tcl > $(BUILD)/views_slow.log 2>&1 || { tail -20 $(BUILD)/views_slow.log; exit 1; }
	CORNER=fast MODE=func $(OPENROAD) flow/views.tcl > $(BUILD)/views_fast.log 2>&1 || { tail -20 $(BUILD)/views_fast.log; exit 1; }
	CORNER=slow MODE=shift $(OPENROAD) flow/views.tcl > $(BUILD)/views_shift_slow.log 2>&1 || { tail -20 $(BUILD)/views_shift_slow.log; exit 1; }
	CORNER=fast MODE=shift $(OPENROAD) flow/views.tcl > $(BUILD)/views_shift_fast.log 2>&1 || { tail -20 $(BUILD)/views_shift_fast.log; exit 1; }
	cp $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/6_final.gds $(BUILD)/views/
	ls $(BUILD)/views

# the views against the layout: outline, pins, supplies, timing models and netlist ports; then the
# same checks on copies with known defects, each of which must fail
check-views: $(BUILD)/views/aralia_foht.lef
	DB=$(BUILD)/6_final.odb PINS=$(BUILD)/views_pins.txt $(OPENROAD) scripts/view_pins.tcl > $(BUILD)/views_pins.log 2>&1 || { tail -5 $(BUILD)/views_pins.log; exit 1; }
	python3 scripts/check_views.py $(BUILD)/views_pins.txt $(BUILD)/views $(BUILD)/check_views.rpt
	python3 scripts/check_views.py --self-test $(BUILD)/views_pins.txt $(BUILD)/views $(BUILD)/check_views_selftest.rpt

# ci: through placement, then the constraint, macro and supply checks
$(BUILD)/3_global.odb: $(BUILD)/global.hash
	PLACE_STOP=global $(OPENROAD) flow/place.tcl > $(BUILD)/3_global.log 2>&1 || { tail -20 $(BUILD)/3_global.log; exit 1; }

ci-flow: $(BUILD)/3_place.odb
	for mode in func shift; do \
	  CHECK_DB=$(BUILD)/3_place.odb MODE=$$mode $(OPENROAD) flow/ci_check.tcl > $(BUILD)/ci_check_$$mode.log 2>&1; \
	  grep -E "^(FAIL|ci_check)" $(BUILD)/ci_check_$$mode.log; \
	  grep -q "^ci_check passed" $(BUILD)/ci_check_$$mode.log || exit 1; \
	done

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/aralia_foht.toml --early $(BUILD)/3_place.odb

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# cells that each stage adds, by class
cell-counts:
	BUILD=$(BUILD) REPORT=$(BUILD)/cell_counts.rpt $(OPENROAD) scripts/cell_counts.tcl > $(BUILD)/cell_counts.log 2>&1 || { tail -5 $(BUILD)/cell_counts.log; exit 1; }
	cat $(BUILD)/cell_counts.rpt

clean-flow:
	rm -rf $(BUILD)

# continuous integration: function checks with coverage (from the RTL freeze), the bench on its
# planted faults, the read clock gates, the flow through placement, the early sign-off and the
# floorplan targets
ci:
	$(SIGNOFF) run signoff/aralia_foht.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-function
	$(MAKE) bench-faults
	$(MAKE) d-unsampled
	$(MAKE) read-gating
	$(MAKE) ci-flow
	$(SIGNOFF) run signoff/aralia_foht.toml --early $(BUILD)/3_place.odb -j $(THREADS)
	$(OPENROAD) scripts/check_floorplan.tcl

# a small picture of the placed block, for the records
placed-picture: $(BUILD)/3_place.odb
	echo "read_db $(BUILD)/3_place.odb; write_def $(BUILD)/3_place.def" > $(BUILD)/picture.tcl
	$(OPENROAD) $(BUILD)/picture.tcl > $(BUILD)/picture.log 2>&1
	$$PYTHON_EXE scripts/layout_picture.py $(BUILD)/3_place.def $(BUILD)/3_place.png 500

include mk/reports.mk
include mk/verify.mk
include mk/eco.mk
include mk/signoff.mk
