# ECO 1 on release 1.2's final database: RPF clears only at the second of two good overhead checks
# The released rtl/, model/ and tb/ stay as they are. The patch is applied to a copy, which is
# synthesized by the released synthesis script, and the stage builds the ECO's database from the
# final one under its own folder.
ECO1 ?= build/eco1
ECO1_SOURCE = $(ECO1)/source
eco1_patch = eco/eco1.patch
eco1_rtl = $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(rtl_files))

.PHONY: eco1-source eco1-synth

eco1-source: $(ECO1)/design.json
eco1-synth: $(ECO1)/1_synth.v

# the patched copy and its design description
$(ECO1)/design.json: $(eco1_patch) scripts/eco_design.py $(DESIGN) $(wildcard rtl/*.v model/* tb/*)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl model tb $(ECO1_SOURCE)/
	patch -s -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $(eco1_patch)
	python3 scripts/eco_design.py $(DESIGN) $(ECO1_SOURCE) $@

$(eco1_rtl): $(ECO1)/design.json

# each ECO stage reruns only when the contents of its inputs change
eco1_synth_inputs = flow/synth.tcl $(settings) $(ECO1)/design.json $(eco1_rtl)

$(ECO1)/%.hash: FORCE
	@mkdir -p $(ECO1)
	@{ sha256sum $(eco1_$*_inputs); echo "MARKER_BITS=$(MARKER_BITS) SCAN_CHAINS=$(SCAN_CHAINS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1)/synth.hash: $(ECO1)/design.json

# the patched RTL through the released synthesis script
$(ECO1)/1_synth.v: $(ECO1)/synth.hash
	BUILD=$(ECO1) DESIGN=$(ECO1)/design.json $(YOSYS) -q -l $(ECO1)/1_synth.log -c flow/synth.tcl
	cat $(ECO1)/1_synth_cells.rpt

# the stage: cones copied into the final database, the old cone swept, new flops stitched and clocked,
# new cells placed with every other cell locked, and the changed nets routed with the rest frozen; its
# database takes the name that the finish stage reads
ECO1_REGISTERS = txf_rpf$$*
eco1_stage_inputs = flow/eco1.tcl flow/timing.tcl $(settings) scripts/eco_cone.py scripts/route_freeze.tcl \
  scripts/scan_common.tcl constraints/func.sdc constraints/ports.sdc constraints/scan_chains.tcl \
  $(BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/4_cts_scan.rpt $(ECO1)/1_synth.v
eco1_finish_inputs = flow/finish.tcl $(settings) $(ECO1)/5_recover.odb
eco1_final_timing_inputs = flow/final_timing.tcl flow/timing.tcl $(settings) $(constraints) $(ECO1)/6_final.odb
eco1_gds_inputs = flow/gds.py $(ECO1)/6_final.def
eco1_views_inputs = flow/views.tcl flow/timing.tcl $(settings) $(constraints) $(ECO1)/6_final.odb $(ECO1)/6_final.spef

$(ECO1)/stage.hash: $(BUILD)/6_final.odb $(ECO1)/1_synth.v
$(ECO1)/finish.hash: $(ECO1)/5_recover.odb
$(ECO1)/gds.hash $(ECO1)/views.hash $(ECO1)/final_timing.hash: $(ECO1)/6_final.odb

.PHONY: eco1 eco1-final
eco1: $(ECO1)/5_recover.odb
eco1-final: $(ECO1)/6_final.gds $(ECO1)/6_final_timing.rpt $(ECO1)/views/aralia_foht.lef

$(ECO1)/5_recover.odb: $(ECO1)/stage.hash
	python3 scripts/eco_cone.py $(BUILD)/1_synth.v $(ECO1)/1_synth.v $(ECO1)/cone.tcl $(ECO1)/cone.rpt '$(ECO1_REGISTERS)'
	ECO=$(ECO1) ECO_PREFIX=eco1_ $(OPENROAD) flow/eco1.tcl > $(ECO1)/5_eco1.log 2>&1 || { tail -20 $(ECO1)/5_eco1.log; exit 1; }
	cat $(ECO1)/eco1.rpt

# fill, parasitics, timing, layout and views of the ECO's database, by the released scripts
$(ECO1)/6_final.odb: $(ECO1)/finish.hash
	BUILD=$(ECO1) $(OPENROAD) flow/finish.tcl > $(ECO1)/6_final.log 2>&1 || { tail -20 $(ECO1)/6_final.log; exit 1; }

$(ECO1)/6_final.def $(ECO1)/6_final.spef $(ECO1)/6_final.v: $(ECO1)/6_final.odb

$(ECO1)/6_final_timing.rpt: $(ECO1)/final_timing.hash $(ECO1)/6_final.spef
	for mode in func shift; do \
	  BUILD=$(ECO1) MODE=$$mode $(OPENROAD) flow/final_timing.tcl > $(ECO1)/6_final_timing_$$mode.log 2>&1 || { tail -20 $(ECO1)/6_final_timing_$$mode.log; exit 1; }; \
	done
	cat $(ECO1)/6_final_timing_func.rpt $(ECO1)/6_final_timing_shift.rpt > $@
	cat $@

$(ECO1)/6_final.gds: $(ECO1)/gds.hash
	$(PYTHON_EXE) flow/gds.py $(ECO1) > $(ECO1)/6_final_gds.log 2>&1 || { tail -20 $(ECO1)/6_final_gds.log; exit 1; }
	tail -1 $(ECO1)/6_final_gds.log

$(ECO1)/views/aralia_foht.lef: $(ECO1)/views.hash $(ECO1)/6_final.gds
	for view in slow,func fast,func slow,shift fast,shift; do \
	  corner=$${view%,*}; mode=$${view#*,}; \
	  BUILD=$(ECO1) CORNER=$$corner MODE=$$mode $(OPENROAD) flow/views.tcl > $(ECO1)/views_$${mode}_$$corner.log 2>&1 || \
	    { tail -20 $(ECO1)/views_$${mode}_$$corner.log; exit 1; }; \
	done
	cp $(ECO1)/6_final.v $(ECO1)/6_final.spef $(ECO1)/6_final.gds $(ECO1)/views/
	ls $(ECO1)/views

# the four-state run on the patched RTL
.PHONY: eco1-four-state
eco1-four-state: $(ECO1)/design.json
	$(MAKE) four-state FOUR_STATE_RTL="$(eco1_rtl)" SIM_BUILD=$(ECO1)/sim

# the ECO's routed picture without the supply nets, and a close view of its cells and rerouted nets
.PHONY: eco1-pictures
eco1-pictures: $(ECO1)/6_final.def
	area=$$(python3 scripts/eco_mark.py $(ECO1)/eco1.rpt $(ECO1)/eco1_mark.txt 4) && \
	$(PYTHON_EXE) scripts/routed_picture.py $(ECO1)/6_final.def $(ECO1)/routed.png 700 && \
	$(PYTHON_EXE) scripts/routed_picture.py $(ECO1)/6_final.def $(ECO1)/eco1_close.png 800 $(ECO1)/eco1_mark.txt $$area

# slack of the paths that end at the ECO's endpoints, in both modes
.PHONY: eco1-paths
eco1-paths: $(ECO1)/6_final.spef
	@mkdir -p $(ECO1_REPORTS)
	for mode in func shift; do \
	  MODE=$$mode DB=$(ECO1)/6_final.odb SPEF=$(ECO1)/6_final.spef ECO_REPORT=$(ECO1)/eco1.rpt REPORT=$(ECO1_REPORTS)/eco1_paths_$$mode.rpt \
	    $(OPENROAD) scripts/eco_paths.tcl > $(ECO1_REPORTS)/eco1_paths_$$mode.log 2>&1 || { tail -5 $(ECO1_REPORTS)/eco1_paths_$$mode.log; exit 1; }; \
	done
	cat $(ECO1_REPORTS)/eco1_paths_func.rpt $(ECO1_REPORTS)/eco1_paths_shift.rpt
