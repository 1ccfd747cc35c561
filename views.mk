# Hand-off views of both revisions, their checks, and the comparison of the two final layouts.
# Each revision's views go into a folder of their own, build/views/a and build/views/b, under the
# same file names.

# revision B's final layout, without its extension, which its ECO writes
REVISION_B_FINAL ?= build/revb/final/mouflon_trk

# The kit's extraction rules give the worst wires with the slow cells and the best with the fast ones.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
view_rc_ss_100C_1v60 := max
view_rc_tt_025C_1v80 := nom
view_rc_ff_n40C_1v95 := min

.PHONY: views check-views views-a views-b check-views-a check-views-b compare-revisions compare-revisions-bad
views: views-a views-b
check-views: check-views-a check-views-b

# hand-off constraints of the timing models, without driving cells
build/views/model.%.sdc: constraints/handoff/mouflon_trk.%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

VIEW_CHECK_CASES := tests/cases/views/top.v tests/cases/views/top.func.sdc tests/cases/views/top.shift.sdc \
  tests/cases/views/notch_top.v

# Views of one revision: $(call view_rules,REVISION,FINAL), where FINAL is its final layout without
# the extension.
define view_rules
views-$(1): $(addprefix build/views/$(1)/,mouflon_trk.lef mouflon_trk.v mouflon_trk.gds mouflon_trk.pins.csv \
  $(foreach mode,$(VIEW_MODES),mouflon_trk.$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),mouflon_trk__$(corner).spef $(foreach mode,$(VIEW_MODES),mouflon_trk__$(mode)_$(corner).lib)))

build/views/$(1)/mouflon_trk.lef: $(2).def flow/abstract.tcl
	@mkdir -p build/views/$(1)
	VIEW_DB=$(2).odb VIEW_DIR=build/views/$(1) \
	  $(call layout,flow/abstract.tcl,build/views/$(1)/abstract.log) > /dev/null || (tail -20 build/views/$(1)/abstract.log; exit 1)

build/views/$(1)/mouflon_trk.pins.csv: $(2).def scripts/pin_table.tcl
	@mkdir -p build/views/$(1)
	VIEW_DB=$(2).odb PIN_TABLE=$$@ \
	  $(call layout,scripts/pin_table.tcl,build/views/$(1)/pin_table.log) > /dev/null || (tail -20 build/views/$(1)/pin_table.log; exit 1)

build/views/$(1)/mouflon_trk.%.sdc: constraints/handoff/mouflon_trk.%.sdc
	@mkdir -p build/views/$(1)
	cp $$< $$@

build/views/$(1)/mouflon_trk__%.spef: $(2).def flow/extract_spef.tcl
	@mkdir -p build/views/$(1)
	VIEW_DEF=$(2).def VIEW_SPEF=$$@ VIEW_RC_RULES=$(VIEW_RC_RULES).$$(view_rc_$$*).calibre \
	  openroad -exit -no_splash -threads $(LAYOUT_THREADS) -log build/views/$(1)/extract_$$*.log flow/extract_spef.tcl > /dev/null \
	  || (tail -20 build/views/$(1)/extract_$$*.log; exit 1)

build/views/$(1)/mouflon_trk__func_%.lib: build/views/$(1)/mouflon_trk__%.spef build/views/model.func.sdc flow/timing_views.tcl $(SRAM_LIBS)
	VIEW_DB=$(2).odb VIEW_DIR=build/views/$(1) VIEW_MODE=func VIEW_CORNER=$$* \
	  VIEW_CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$*.lib SDC_FILE=build/views/model.func.sdc \
	  $(call layout,flow/timing_views.tcl,build/views/$(1)/func_$$*.log) > /dev/null || (tail -20 build/views/$(1)/func_$$*.log; exit 1)

build/views/$(1)/mouflon_trk__shift_%.lib: build/views/$(1)/mouflon_trk__%.spef build/views/model.shift.sdc flow/timing_views.tcl $(SRAM_LIBS)
	VIEW_DB=$(2).odb VIEW_DIR=build/views/$(1) VIEW_MODE=shift VIEW_CORNER=$$* \
	  VIEW_CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$*.lib SDC_FILE=build/views/model.shift.sdc \
	  $(call layout,flow/timing_views.tcl,build/views/$(1)/shift_$$*.log) > /dev/null || (tail -20 build/views/$(1)/shift_$$*.log; exit 1)

# The final netlist is written without fill and tap cells already.
build/views/$(1)/mouflon_trk.v: $(2).def
	@mkdir -p build/views/$(1)
	cp $(2).v $$@

build/views/$(1)/mouflon_trk.gds: $(2).gds scripts/views_gds.py
	@mkdir -p build/views/$(1)
	klayout -zz -r scripts/views_gds.py -rd design=$$< -rd out=$$@ > build/views/$(1)/gds.log 2>&1 \
	  || (tail -20 build/views/$(1)/gds.log; exit 1)

# The views read together against the revision's own outline: the abstract with the kit's
# technology LEF, the pin table, a top level that instantiates the block by its abstract and timing
# models in both modes at each corner, and a top level routed to the pins.
check-views-$(1): views-$(1) $(VIEW_CHECK_CASES) scripts/check_views.tcl scripts/check_notch_route.tcl
	VIEW_DIR=build/views/$(1) VIEW_DEF=$(2).def VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" \
	  openroad -exit -no_splash -log build/views/$(1)/check.log scripts/check_views.tcl > /dev/null \
	  || (grep -E '^(pass|FAIL)' build/views/$(1)/check.log; tail -3 build/views/$(1)/check.log; exit 1)
	VIEW_DIR=build/views/$(1) VIEW_DEF=$(2).def \
	  openroad -exit -no_splash -threads $(LAYOUT_THREADS) -log build/views/$(1)/notch_route.log scripts/check_notch_route.tcl > /dev/null \
	  || (grep -E '^(pass|FAIL)' build/views/$(1)/notch_route.log; tail -3 build/views/$(1)/notch_route.log; exit 1)
	@echo "views in build/views/$(1):"
	@grep -hE '^(pass|FAIL)' build/views/$(1)/check.log build/views/$(1)/notch_route.log
endef

$(eval $(call view_rules,a,build/final/mouflon_trk))
$(eval $(call view_rules,b,$(REVISION_B_FINAL)))

# Revision B against revision A: no SRAM moved or turned, the west and north pins unchanged, the
# sample pins moved north with their edge, and no SRAM or halo in the strip.
COMPARE_A := REVISION_A_DB=build/final/mouflon_trk.odb
compare-revisions: build/final/mouflon_trk.def $(REVISION_B_FINAL).def scripts/compare_revisions.tcl
	@mkdir -p build/check/compare
	$(COMPARE_A) REVISION_B_DB=$(REVISION_B_FINAL).odb \
	  $(call layout,scripts/compare_revisions.tcl,build/check/compare/revisions.log) > /dev/null \
	  || (grep '^FAIL' build/check/compare/revisions.log; tail -1 build/check/compare/revisions.log; exit 1)
	@grep -E '^pass  (outline|strip|sample pin order|ports)' build/check/compare/revisions.log
	@echo "$$(grep -c '^pass' build/check/compare/revisions.log) items passed"

# The comparison must fail on a copy of revision B with one SRAM moved by a site and one west pin
# moved by a track, and on those two items alone.
compare-revisions-bad: build/final/mouflon_trk.def $(REVISION_B_FINAL).def scripts/compare_revisions.tcl tests/cases/compare/make_bad.tcl
	@mkdir -p build/check/compare
	COMPARE_SOURCE=$(REVISION_B_FINAL).odb COMPARE_BAD=build/check/compare/bad.odb COMPARE_EXPECTED=build/check/compare/bad_items.txt \
	  $(call layout,tests/cases/compare/make_bad.tcl,build/check/compare/make_bad.log) > /dev/null \
	  || (tail -5 build/check/compare/make_bad.log; exit 1)
	@if $(COMPARE_A) REVISION_B_DB=build/check/compare/bad.odb \
	    $(call layout,scripts/compare_revisions.tcl,build/check/compare/bad.log) > /dev/null; then \
	  echo "the comparison passed a revision B with a moved SRAM and a moved pin"; exit 1; \
	fi
	@failing=$$(sed -n 's/^FAIL  \([^:]*\):.*/\1/p' build/check/compare/bad.log | sort); \
	expected=$$(sort build/check/compare/bad_items.txt); \
	if [ "$$failing" != "$$expected" ]; then \
	  echo "the comparison failed on '$$failing', not on '$$expected'"; exit 1; \
	fi
	@grep '^FAIL' build/check/compare/bad.log
	@echo "the comparison fails on the moved SRAM and the moved pin alone, as it should"
