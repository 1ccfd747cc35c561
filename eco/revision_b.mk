# Revision B: the notch's top edge raised, as an ECO on revision A's final database
#
# Its stages run in build/revb, which is laid out like build/ (links to the kit, the flow and the
# constraints), so that the flow's own steps from the clock tree on run there unchanged.

REVB := build/revb
REVB_UTILIZATION := 0.47
REVB_LINKS := flow tools constraints eco scripts

# stage in build/revb: $(call revb_layout,SCRIPT,LOG,ENVIRONMENT)
revb_layout = cd $(REVB) && $(3) $(call layout,$(1),$(2))

.PHONY: revision-b revb-floorplan revb-grid revb-place revb-cts revb-groute revb-route revb-balance revb-final \
  area-causes-b corner-nets-b check-floorplan-b check-scan-b check-x-netlist-b sram-pin-slew-b picture-b early-b

revision-b: $(REVB)/final/mouflon_trk.gds

$(REVB)/links:
	@mkdir -p $(REVB)
	ln -sfn . $(REVB)/build
	ln -sfn $(CURDIR)/build/kit $(REVB)/kit
	for folder in $(REVB_LINKS); do ln -sfn $(CURDIR)/$$folder $(REVB)/$$folder; done
	@touch $@

# outline: fill and wires off, the raised notch edge, rows and taps of the strip, the sample pins
revb-floorplan: $(REVB)/floorplan/floorplan.odb
$(REVB)/floorplan/inputs.sha: FORCE
	$(call stamp,eco/outline.tcl $(FLOW_COMMON))
$(REVB)/floorplan/floorplan.odb: build/final/mouflon_trk.def build/floorplan/floorplan.odb $(REVB)/floorplan/inputs.sha | $(REVB)/links
	$(call revb_layout,eco/outline.tcl,build/floorplan/floorplan.log,REVISION_A_DB=$(CURDIR)/build/final/mouflon_trk.odb REVISION_A_OUTLINE=$(CURDIR)/build/floorplan/outline.rpt) \
	  > /dev/null || (tail -20 $(REVB)/floorplan/floorplan.log; exit 1)

# power grid on the new core, and its feed points
revb-grid: $(REVB)/grid/grid.odb
$(REVB)/grid/inputs.sha: FORCE
	$(call stamp,eco/grid.tcl $(FLOW_COMMON))
$(REVB)/grid/grid.odb: $(REVB)/floorplan/floorplan.odb $(REVB)/grid/inputs.sha
	$(call revb_layout,eco/grid.tcl,build/grid/grid.log) > /dev/null || (tail -20 $(REVB)/grid/grid.log; exit 1)

# The displaced cells are placed again. The chains keep revision A's order and list.
revb-place: $(REVB)/place/place.def
$(REVB)/place/inputs.sha: FORCE
	$(call stamp,eco/place.tcl $(FLOW_COMMON))
$(REVB)/place/place.odb: $(REVB)/grid/grid.odb $(REVB)/place/inputs.sha build/place/chains.txt build/place/place.def
	$(call revb_layout,eco/place.tcl,build/place/place.log,REVISION_A_PLACED_DEF=$(CURDIR)/build/place/place.def) \
	  > /dev/null || (tail -20 $(REVB)/place/place.log; exit 1)
	cp build/place/chains.txt $(REVB)/place/chains.txt
$(REVB)/place/place.def: $(REVB)/place/place.odb flow/write_def.tcl
	$(call revb_layout,flow/write_def.tcl,build/place/place_def.log,DEF_DB=build/place/place.odb DEF_OUT=build/place/place.def) \
	  > /dev/null || (tail -20 $(REVB)/place/place_def.log; exit 1)

# Clock trees and repair, routing and fill are the flow's own steps. Those that repair timing run
# through eco/flow_step.tcl, which keeps the repairs from rebuilding logic that the ECO must keep and
# keeps the first detailed routes.
revb-cts: $(REVB)/cts/cts.odb
$(REVB)/cts/inputs.sha: FORCE
	$(call stamp,flow/cts.tcl flow/clock_trunk.tcl eco/flow_step.tcl $(FLOW_COMMON))
$(REVB)/cts/cts.odb: $(REVB)/place/place.odb $(REVB)/cts/inputs.sha
	$(call revb_layout,eco/flow_step.tcl,build/cts/cts.log,REVISION_B_STEP=flow/cts.tcl) > /dev/null \
	  || (tail -20 $(REVB)/cts/cts.log; exit 1)

revb-groute: $(REVB)/groute/groute.odb
$(REVB)/groute/inputs.sha: FORCE
	$(call stamp,flow/groute.tcl eco/flow_step.tcl $(FLOW_COMMON))
$(REVB)/groute/groute.odb: $(REVB)/cts/cts.odb $(REVB)/groute/inputs.sha
	$(call revb_layout,eco/flow_step.tcl,build/groute/groute.log,REVISION_B_STEP=flow/groute.tcl) > /dev/null \
	  || (tail -20 $(REVB)/groute/groute.log; exit 1)

revb-route: $(REVB)/route/route.odb
$(REVB)/route/inputs.sha: FORCE
	$(call stamp,flow/route.tcl flow/route_violations.tcl eco/flow_step.tcl $(FLOW_COMMON))
$(REVB)/route/route.odb: $(REVB)/groute/groute.odb $(REVB)/route/inputs.sha
	$(call revb_layout,eco/flow_step.tcl,build/route/route.log,REVISION_B_STEP=flow/route.tcl) \
	  > /dev/null || (tail -20 $(REVB)/route/route.log; exit 1)

revb-balance: $(REVB)/balance/balance.odb
$(REVB)/balance/inputs.sha: FORCE
	$(call stamp,flow/balance.tcl flow/balance_hold.tcl flow/routed_slew.tcl flow/eco_steps.tcl flow/route_violations.tcl flow/write_def.tcl flow/extract_spef.tcl $(FLOW_COMMON))
$(REVB)/balance/balance.odb: $(REVB)/route/route.odb $(REVB)/balance/inputs.sha
	$(call balance_round,build/balance,build/route/route.odb,round1,build/balance/round1.odb,$(REVB))
	$(call balance_round,build/balance,build/balance/round1.odb,round2,build/balance/round2.odb,$(REVB))
	$(call balance_round,build/balance,build/balance/round2.odb,round3,build/balance/round3.odb,$(REVB),,sizes)
	$(call balance_round,build/balance,build/balance/round3.odb,hold,build/balance/hold.odb,$(REVB),flow/balance_hold.tcl)
	$(call balance_round,build/balance,build/balance/hold.odb,slew,build/balance/slew.odb,$(REVB),flow/routed_slew.tcl)
	$(call balance_round,build/balance,build/balance/slew.odb,slew2,build/balance/slew2.odb,$(REVB),flow/routed_slew.tcl)
	$(call balance_round,build/balance,build/balance/slew2.odb,slew3,build/balance/balance.odb,$(REVB),flow/routed_slew.tcl)

revb-final: $(REVB)/final/mouflon_trk.def
$(REVB)/final/inputs.sha: FORCE
	$(call stamp,flow/finish.tcl $(FLOW_COMMON))
$(REVB)/final/mouflon_trk.def: $(REVB)/balance/balance.odb $(REVB)/final/inputs.sha
	$(call revb_layout,flow/finish.tcl,build/final/finish.log) > /dev/null || (tail -20 $(REVB)/final/finish.log; exit 1)

$(REVB)/final/mouflon_trk.gds: $(REVB)/final/mouflon_trk.def scripts/gds.py
	klayout -zz -r scripts/gds.py -rd design=$< -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" -rd cells="$(CELL_GDS) $(SRAM_GDS)" -rd out=$@ \
	  > $(REVB)/final/gds.log 2>&1 || (tail -20 $(REVB)/final/gds.log; exit 1)

picture-b: $(REVB)/final/layout.png
$(REVB)/final/layout.png: $(REVB)/final/mouflon_trk.def scripts/picture.tcl
	cd $(REVB) && QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -log build/final/picture.log scripts/picture.tcl > /dev/null

# The project's own checks on revision B: the floorplan and scan targets on the placed layout, with
# the raised notch edge and the higher starting utilization, and on the final netlist the scan shift,
# the four-state check after reset and the SRAM pin slew.
# Revision B's placement is also held to revision A's chain order, and its cells to bins of 100 um
# over the whole core: revision A's placed layout fills its fullest bin to 64.6% of the free sites on
# the outline of release 1.3 (61.6% on the earlier outline, which gave 69%), and revision B has nine
# tenths of the free area, so no bin may pass 72% (71.8%, rounded as 68.9% was to 69%).
REVB_BIN_SIZE := 100
REVB_BIN_LIMIT := 0.72
area-causes-b: $(REVB)/place/place.odb
	CHECK_DESIGN=$(REVB)/place/place.odb CHECK_REPORT=$(REVB)/place/area_causes.rpt \
	  $(call layout,scripts/area_causes.tcl,$(REVB)/place/area_causes.log) > /dev/null || (tail -3 $(REVB)/place/area_causes.log; exit 1)
	cat $(REVB)/place/area_causes.rpt

corner-nets-b: $(REVB)/groute/groute.odb scripts/corner_nets.tcl scripts/corner_nets.py
	$(call corner_nets,$(REVB))

check-floorplan-b: $(REVB)/place/place.odb
	CHECK_DESIGN=$(REVB)/place/place.odb CHECK_REVISION=B CHECK_TARGET_UTILIZATION=$(REVB_UTILIZATION) \
	  CHECK_CHAINS=build/place/chains.txt CHECK_BIN_SIZE=$(REVB_BIN_SIZE) CHECK_BIN_LIMIT=$(REVB_BIN_LIMIT) \
	  $(call layout,scripts/check_floorplan.tcl,$(REVB)/place/check_floorplan.log)

check-scan-b: $(REVB)/final/mouflon_trk.def
	python3 scripts/scan_shift.py --netlist $(REVB)/final/mouflon_trk.v --chains $(REVB)/place/chains.txt \
	  --models $(SCAN_MODELS) --out $(REVB)/scan_shift
	$(call simulate_scan,$(REVB)/scan_shift) || (grep -E '^chain|SCAN' $(REVB)/scan_shift/sim.log; exit 1)
	grep -E '^chain|SCAN' $(REVB)/scan_shift/sim.log

check-x-netlist-b: $(XCHECK_MODELS) $(REVB)/final/mouflon_trk.def
	$(call xcheck_run,$(REVB)/xcheck/netlist,$(REVB)/final/mouflon_trk.v,-nospecify) \
	  || (grep -E '^XCHECK|ERROR' $(REVB)/xcheck/netlist/sim.log | head -30; exit 1)
	grep '^XCHECK' $(REVB)/xcheck/netlist/sim.log

sram-pin-slew-b: $(REVB)/final/mouflon_trk.def
	CHECK_DESIGN=$(REVB)/final/mouflon_trk.odb CHECK_REPORT=$(REVB)/final/sram_pin_slew.rpt SRAM_PIN_SLEW=$(SRAM_PIN_SLEW) \
	  $(call layout,scripts/sram_pin_slew.tcl,$(REVB)/final/sram_pin_slew.log) > /dev/null || (tail -3 $(REVB)/final/sram_pin_slew.log; exit 1)
	tail -1 $(REVB)/final/sram_pin_slew.rpt

early-b: $(REVB)/place/place.def
	signoff run signoff/mouflon_trk_b.toml --early $(REVB)/place/place.def
