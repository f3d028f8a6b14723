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
