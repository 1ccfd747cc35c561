# Mouflon-TRK implementation flow

SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:

# RTL sources, from design.json once the integration has written it
RTL_FILES ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

# kit views
KIT := $(PDK_ROOT)/sky130A/libs.ref
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),build/kit/$(macro).lef)
export SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),build/kit/$(macro)_TT_1p8V_25C.lib)
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# constraints, read in the functional mode by every layout step
export SDC_FILE := constraints/mouflon_trk.sdc
export SIGNOFF_SDC_DIR := /opt/signoff
export SIGNOFF_MODE := func
SDC_FILES := $(wildcard constraints/*.sdc)

include tools/tools.mk

FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/layout.tcl $(SDC_FILES) tools/tools.mk

.PHONY: all synth floorplan scan grid place cts groute route balance final gds views check-views picture cell-causes clock-power area-causes corner-nets check-scan check-scan-bad sram-pin-slew signoff check-floorplan check-floorplan-bad equivalence early ci clean FORCE
all: gds

# Each stage depends on a stamp of its inputs' content, which is rewritten only when that content
# changes, so a fresh checkout with new file dates rebuilds nothing that is already built.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time SRAM views for the layout steps. The address and mask pins ask for 0.04 ns of slew, which
# no cell meets through a wire, so here they ask for what the inv_16 beside each of them gives at ss.
SRAM_PIN_SLEW := 0.08
build/kit/%_TT_1p8V_25C.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0.04 *;/max_transition : $(SRAM_PIN_SLEW) ;/' $< > $@

# The SRAMs' LEFs give no antenna figures, so the router would leave the wires into them unprotected.
# The run-time copies give each input pin the gate area of a small cell input.
SRAM_ANTENNA_GATE := 0.06
build/kit/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA $(SRAM_ANTENNA_GATE) ;/' $< > $@

# synthesis
synth: build/synth/mouflon_trk.v
build/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)
build/synth/mouflon_trk.v: build/synth/inputs.sha $(SRAM_LIBS) $(SRAM_LEFS)
	rm -rf build/synth/stages
	$(call synthesize,build/synth,$(RTL_FILES)) > build/synth/synth.log 2>&1 || (tail -20 build/synth/synth.log; exit 1)

# floorplan: outline from the synthesized area, macros, rows, taps and pins
floorplan: build/floorplan/floorplan.odb
build/floorplan/inputs.sha: FORCE
	$(call stamp,flow/floorplan.tcl $(FLOW_COMMON))
build/floorplan/floorplan.odb: build/synth/mouflon_trk.v build/floorplan/inputs.sha
	$(call layout,flow/floorplan.tcl,build/floorplan/floorplan.log) > /dev/null || (tail -20 build/floorplan/floorplan.log; exit 1)

# scan flops in place of the plain ones
scan: build/scan/scan.odb
build/scan/inputs.sha: FORCE
	$(call stamp,flow/scan.tcl $(FLOW_COMMON))
build/scan/scan.odb: build/floorplan/floorplan.odb build/scan/inputs.sha
	$(call layout,flow/scan.tcl,build/scan/scan.log) > /dev/null || (tail -20 build/scan/scan.log; exit 1)

# power grid
grid: build/grid/grid.odb
build/grid/inputs.sha: FORCE
	$(call stamp,flow/grid.tcl $(FLOW_COMMON))
build/grid/grid.odb: build/scan/scan.odb build/grid/inputs.sha
	$(call layout,flow/grid.tcl,build/grid/grid.log) > /dev/null || (tail -20 build/grid/grid.log; exit 1)

# global and detailed placement, and the placed layout as DEF
place: build/place/place.def
build/place/inputs.sha: FORCE
	$(call stamp,flow/place.tcl flow/chains.tcl $(FLOW_COMMON))
build/place/place.odb: build/grid/grid.odb build/place/inputs.sha
	$(call layout,flow/place.tcl,build/place/place.log) > /dev/null || (tail -20 build/place/place.log; exit 1)
build/place/place.def: build/place/place.odb flow/write_def.tcl
	DEF_DB=$< DEF_OUT=$@ $(call layout,flow/write_def.tcl,build/place/place_def.log) > /dev/null || (tail -20 build/place/place_def.log; exit 1)

# clock trees, then setup and hold repair at both corners
cts: build/cts/cts.odb
build/cts/inputs.sha: FORCE
	$(call stamp,flow/cts.tcl flow/clock_trunk.tcl $(FLOW_COMMON))
build/cts/cts.odb: build/place/place.odb build/cts/inputs.sha
	$(call layout,flow/cts.tcl,build/cts/cts.log) > /dev/null || (tail -20 build/cts/cts.log; exit 1)

# global routing with repairs and antenna diodes, then detailed routing
groute: build/groute/groute.odb
build/groute/inputs.sha: FORCE
	$(call stamp,flow/groute.tcl $(FLOW_COMMON))
build/groute/groute.odb: build/cts/cts.odb build/groute/inputs.sha
	$(call layout,flow/groute.tcl,build/groute/groute.log) > /dev/null || (tail -20 build/groute/groute.log; exit 1)

route: build/route/route.odb
build/route/inputs.sha: FORCE
	$(call stamp,flow/route.tcl flow/route_violations.tcl $(FLOW_COMMON))
build/route/route.odb: build/groute/groute.odb build/route/inputs.sha
	$(call layout,flow/route.tcl,build/route/route.log) > /dev/null || (tail -20 build/route/route.log; exit 1)

# clk_dsp taps balanced on the routed layout, in two rounds and a last one of sizes alone, each on
# OpenRCX's extraction of the last with the kit's slow rules and contact resistances, then setup and
# hold repaired to their margins on the balanced layout's extraction, and last the drivers of nets
# near the slew limit sized up on the repaired layout's extraction
BALANCE_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
BALANCE_CUT_OHMS := mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
# $(call balance_round,DIR,IN_DB,ROUND,OUT_DB[,FOLDER[,SCRIPT[,MODE]]]), paths from FOLDER (revision
# B's) or from here; SCRIPT is flow/balance.tcl unless given, and MODE sizes makes a round of sizes
# alone
define balance_round
	$(if $(5),cd $(5) &&) DEF_DB=$(2) DEF_OUT=$(1)/$(3).def $(call layout,flow/write_def.tcl,$(1)/$(3)_def.log) > /dev/null \
	  || (tail -20 $(5)$(if $(5),/)$(1)/$(3)_def.log; exit 1)
	$(if $(5),cd $(5) &&) VIEW_DEF=$(1)/$(3).def VIEW_RC_RULES=$(BALANCE_RULES) VIEW_CUT_OHMS="$(BALANCE_CUT_OHMS)" \
	  VIEW_SPEF=$(1)/$(3).spef openroad -exit -no_splash -threads $(LAYOUT_THREADS) -log $(1)/$(3)_extract.log \
	  flow/extract_spef.tcl > /dev/null || (tail -20 $(5)$(if $(5),/)$(1)/$(3)_extract.log; exit 1)
	$(if $(5),cd $(5) &&) BALANCE_IN=$(2) BALANCE_SPEF=$(1)/$(3).spef BALANCE_REPORT=$(1)/$(3).rpt BALANCE_OUT=$(4) BALANCE_MODE=$(7) \
	  $(call layout,$(or $(6),flow/balance.tcl),$(1)/$(3).log) > /dev/null || (tail -20 $(5)$(if $(5),/)$(1)/$(3).log; exit 1)
	rm -f $(5)$(if $(5),/)$(1)/$(3).spef
endef
balance: build/balance/balance.odb
build/balance/inputs.sha: FORCE
	$(call stamp,flow/balance.tcl flow/balance_hold.tcl flow/routed_slew.tcl flow/eco_steps.tcl flow/route_violations.tcl flow/write_def.tcl flow/extract_spef.tcl $(FLOW_COMMON))
build/balance/balance.odb: build/route/route.odb build/balance/inputs.sha
	$(call balance_round,build/balance,build/route/route.odb,round1,build/balance/round1.odb)
	$(call balance_round,build/balance,build/balance/round1.odb,round2,build/balance/round2.odb)
	$(call balance_round,build/balance,build/balance/round2.odb,round3,build/balance/round3.odb,,,sizes)
	$(call balance_round,build/balance,build/balance/round3.odb,hold,build/balance/hold.odb,,flow/balance_hold.tcl)
	$(call balance_round,build/balance,build/balance/hold.odb,slew,build/balance/slew.odb,,flow/routed_slew.tcl)
	$(call balance_round,build/balance,build/balance/slew.odb,slew2,build/balance/slew2.odb,,flow/routed_slew.tcl)
	$(call balance_round,build/balance,build/balance/slew2.odb,slew3,$@,,flow/routed_slew.tcl)

# fill, then the final database, DEF and netlist
final: build/final/mouflon_trk.def
build/final/inputs.sha: FORCE
	$(call stamp,flow/finish.tcl $(FLOW_COMMON))
build/final/mouflon_trk.def: build/balance/balance.odb build/final/inputs.sha
	$(call layout,flow/finish.tcl,build/final/finish.log) > /dev/null || (tail -20 build/final/finish.log; exit 1)

# GDS of the final layout with the kit's cell and SRAM layouts
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/gds/$(macro).gds)
gds: build/final/mouflon_trk.gds
build/final/mouflon_trk.gds: build/final/mouflon_trk.def scripts/gds.py
	klayout -zz -r scripts/gds.py -rd design=$< -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" -rd cells="$(CELL_GDS) $(SRAM_GDS)" -rd out=$@ \
	  > build/final/gds.log 2>&1 || (tail -20 build/final/gds.log; exit 1)

# picture of the routed layout
picture: build/final/layout.png
build/final/layout.png: build/final/mouflon_trk.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log build/final/picture.log scripts/picture.tcl > /dev/null

# hand-off views of both revisions, and the comparison of their final layouts
include views.mk

# scan shift through every chain of the final netlist, with the kit's cell and SRAM models
SCAN_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/verilog/$(macro).v)
SCAN_BENCH = python3 scripts/scan_shift.py --netlist build/final/mouflon_trk.v --chains build/place/chains.txt --models $(SCAN_MODELS)
check-scan: build/final/mouflon_trk.def
	$(SCAN_BENCH) --out build/scan_shift
	$(call simulate_scan,build/scan_shift) || (grep -E '^chain|SCAN' build/scan_shift/sim.log; exit 1)
	grep -E '^chain|SCAN' build/scan_shift/sim.log

# The same bench must find the two faults planted in a copy of the netlist, and only those.
check-scan-bad: build/final/mouflon_trk.def
	$(SCAN_BENCH) --out build/check/scan_shift --faults tests/cases/scan/faults.txt
	@if $(call simulate_scan,build/check/scan_shift); then \
	  echo "the scan shift passed a netlist with broken chains"; exit 1; \
	fi
	@failing=$$(grep -E '^chain [0-9]+: (broken|.* but )' build/check/scan_shift/sim.log | cut -d: -f1 | tr '\n' ' '); \
	if [ "$$failing" != "chain 2 chain 5 " ]; then \
	  echo "the scan shift found '$$failing', not chains 2 and 5"; exit 1; \
	fi; \
	grep -E '^chain (2|5):' build/check/scan_shift/sim.log; echo "the scan shift finds the planted faults, as it should"

# slew at the SRAM address and mask pins, against the run-time views' limit
sram-pin-slew: build/final/mouflon_trk.def
	CHECK_DESIGN=build/final/mouflon_trk.odb CHECK_REPORT=build/final/sram_pin_slew.rpt SRAM_PIN_SLEW=$(SRAM_PIN_SLEW) \
	  $(call layout,scripts/sram_pin_slew.tcl,build/final/sram_pin_slew.log) > /dev/null || (tail -3 build/final/sram_pin_slew.log; exit 1)
	tail -1 build/final/sram_pin_slew.rpt

# cells of the final layout by the step that added them
cell-causes: build/final/mouflon_trk.def
	CHECK_DESIGN=build/final/mouflon_trk.odb CHECK_REPORT=build/final/cell_causes.rpt \
	  $(call layout,scripts/cell_causes.tcl,build/final/cell_causes.log) > /dev/null || (tail -3 build/final/cell_causes.log; exit 1)
	cat build/final/cell_causes.rpt

# Clock power by part and the register banks that load under one enable, on the final layout with
# the workload's activity and the typical extraction that the last sign-off run wrote. Two passes:
# the first takes each register's clock pin power with its other pins still.
POWER_RUN := build/signoff/mouflon_trk
clock-power: build/final/mouflon_trk.def
	@test -f $(POWER_RUN)/activity/activity.tcl -a -f $(POWER_RUN)/parasitics/tt_025C_1v80.spef || \
	  { echo "clock-power needs a sign-off run of this layout in $(POWER_RUN)"; exit 1; }
	for pass in clock_pins report; do \
	  POWER_PASS=$$pass CHECK_DESIGN=build/final/mouflon_trk.def CHECK_REPORT=build/final/clock_power.rpt \
	  CLOCK_PINS_TSV=build/final/clock_pins.tsv TYPICAL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  POWER_SPEF=$(POWER_RUN)/parasitics/tt_025C_1v80.spef POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl \
	  openroad -exit -no_splash -threads $(LAYOUT_THREADS) -log build/final/clock_power_$$pass.log scripts/clock_power.tcl \
	  > /dev/null || { tail -3 build/final/clock_power_$$pass.log; exit 1; }; \
	done
	head -30 build/final/clock_power.rpt

# cell area of the placed layout by cause, logic band and setup slack at placement
area-causes: build/place/place.odb
	CHECK_DESIGN=build/place/place.odb CHECK_REPORT=build/place/area_causes.rpt \
	  $(call layout,scripts/area_causes.tcl,build/place/area_causes.log) > /dev/null || (tail -3 build/place/area_causes.log; exit 1)
	cat build/place/area_causes.rpt

# The crowded gcell edges at the notch's inner corner after global routing, the nets that cross them
# traced to the units at their ends, and where those units' registers sit: $(call corner_nets,FOLDER),
# where FOLDER holds the stages' folders of one revision.
define corner_nets
	python3 scripts/corner_nets.py nets $(1)/groute/congestion.rpt $(1)/floorplan/outline.rpt > $(1)/groute/corner_nets.txt
	CORNER_DB=$(1)/groute/groute.odb CORNER_NETS=$(1)/groute/corner_nets.txt CORNER_TRACE=$(1)/groute/corner_trace.tsv \
	  CORNER_FLOPS=$(1)/groute/corner_flops.tsv \
	  $(call layout,scripts/corner_nets.tcl,$(1)/groute/corner_nets.log) > /dev/null || (tail -3 $(1)/groute/corner_nets.log; exit 1)
	python3 scripts/corner_nets.py report $(1)/groute/congestion.rpt $(1)/floorplan/outline.rpt $(1)/groute/corner_trace.tsv \
	  $(1)/groute/corner_flops.tsv > $(1)/groute/corner_nets.rpt
	cat $(1)/groute/corner_nets.rpt
endef

corner-nets: build/groute/groute.odb scripts/corner_nets.tcl scripts/corner_nets.py
	$(call corner_nets,build)

# the project's own check of the placed design against the floorplan and scan targets
check-floorplan: build/place/place.odb
	CHECK_DESIGN=build/place/place.odb $(call layout,scripts/check_floorplan.tcl,build/place/check_floorplan.log)

# the same check must fail on a small layout with known faults
check-floorplan-bad: $(SRAM_LEFS)
	@mkdir -p build/check
	@if CHECK_DESIGN=tests/cases/floorplan/bad_floorplan.def $(call layout,scripts/check_floorplan.tcl,build/check/bad_floorplan.log) > /dev/null; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; \
	else \
	  grep '^FAIL' build/check/bad_floorplan.log; echo "the floorplan check rejects the bad floorplan, as it should"; \
	fi

# equivalence of the placed netlist against the RTL
equivalence: build/equivalence/report.json
build/equivalence/report.json: build/place/place.odb tools/equivalence.yaml tools/equivalence_netlist.tcl
	$(call equivalence,build/equivalence,$(RTL_FILES))

# sign-off's early checks on the placed layout
early: build/place/place.def
	signoff run signoff/mouflon_trk.toml --early build/place/place.def

ci: place check-floorplan check-floorplan-bad equivalence early

# Sign-off from a clean checkout: both revisions to the GDS, the sign-off command on each, then the
# project's own checks on the same layouts. Every part runs, and the target fails if any part failed.
# The checks take the layouts as they stand, so that a source edited during the run rebuilds nothing
# under them.
SIGNOFF_CONFIGS := signoff/mouflon_trk.toml signoff/mouflon_trk_b.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-scan check-x check-x-netlist sram-pin-slew \
  check-floorplan-b check-scan-b check-x-netlist-b sram-pin-slew-b compare-revisions compare-revisions-bad
LAID_OUT := build/place/place.odb build/final/mouflon_trk.def build/revb/place/place.odb build/revb/final/mouflon_trk.def
signoff: gds revision-b
	@mkdir -p build/check
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $(addprefix -o ,$(LAID_OUT)) $$target > build/check/$$target.log 2>&1; then \
	    echo "pass  $$target"; \
	  else \
	    echo "FAIL  $$target, see build/check/$$target.log"; tail -n 5 build/check/$$target.log; status=1; \
	  fi; \
	done; \
	exit $$status

clean:
	rm -rf build/kit build/synth build/floorplan build/scan build/grid build/place build/cts build/groute build/route \
	  build/final build/views build/scan_shift build/equivalence build/check build/revb

# landing checks
include checks.mk
include eco/revision_b.mk
