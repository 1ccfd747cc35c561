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
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
export SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sky130_sram_macros/lef/$(macro).lef)
export SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),build/kit/$(macro)_TT_1p8V_25C.lib)
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# constraints, read in the functional mode by every layout step
export SDC_FILE := constraints/mouflon_trk.sdc
export SIGNOFF_SDC_DIR := /opt/signoff
export SIGNOFF_MODE := func
SDC_FILES := $(wildcard constraints/*.sdc)

include tools/tools.mk

FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC_FILES) tools/tools.mk

.PHONY: all synth floorplan scan grid place check-floorplan check-floorplan-bad equivalence early ci clean FORCE
all: place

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

# synthesis
synth: build/synth/mouflon_trk.v
build/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk)
build/synth/mouflon_trk.v: build/synth/inputs.sha $(SRAM_LIBS)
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
	$(call stamp,flow/place.tcl $(FLOW_COMMON))
build/place/place.odb: build/grid/grid.odb build/place/inputs.sha
	$(call layout,flow/place.tcl,build/place/place.log) > /dev/null || (tail -20 build/place/place.log; exit 1)
build/place/place.def: build/place/place.odb flow/place_def.tcl
	$(call layout,flow/place_def.tcl,build/place/place_def.log) > /dev/null || (tail -20 build/place/place_def.log; exit 1)

# the project's own check of the placed design against the floorplan and scan targets
check-floorplan: build/place/place.odb
	CHECK_DESIGN=build/place/place.odb $(call layout,scripts/check_floorplan.tcl,build/place/check_floorplan.log)

# the same check must fail on a small layout with known faults
check-floorplan-bad:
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

clean:
	rm -rf build/kit build/synth build/floorplan build/scan build/grid build/place build/equivalence build/check

# landing checks
include checks.mk
