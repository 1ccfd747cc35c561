# Tool commands for each stage, included by the Makefile

export SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# synthesis: $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = gatesyn --run-record $(1)/record.json tools/synth.tcl $(1) $(2)

# layout step: $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1)

# Equivalence of the placed netlist against the RTL: $(call equivalence,RUN_DIR,RTL_FILES).
# The checker refuses inputs in its own folder or behind a link, so it runs in the real folder with the
# inputs one level down. Scan outputs leave both designs, and scan_en is held low in the job.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top mouflon_trk --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(2)
	$(call layout,tools/equivalence_netlist.tcl,$(1)/netlist.log)
	cp -r build/synth/stages $(1)/in/stages
	cp $(SLOW_LIB) $(1)/in/cells.lib
	cp $(SRAM_LIBS) $(1)/in/
	cp tools/equivalence.yaml $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml
endef

# Scan shift bench in the folder that scripts/scan_shift.py wrote: $(call simulate_scan,DIR). The kit's
# models run without delays and timing checks; the bench exits 1 on a broken or miscounted chain.
simulate_scan = (cd $(1) && poppy sim -f files.f --top scan_shift_bench -DFUNCTIONAL -DUNIT_DELAY= -nospecify --seed 1 > sim.log 2>&1)
