# Global routing, timing repair on the routes, and antenna diodes

source flow/common.tcl

read_db $cts_db
read_corner_views
set ::clock_tree_built 1
read_modes
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file build/groute/congestion.rpt

# Setup repair on the global routes changes only the cells of failing paths, unless the step that
# sources this one asks for all cells (revision B's ECO does).
if {![info exists ::setup_repair_all_cells]} {
  set ::setup_repair_all_cells 0
}
proc repair_setup_on_routes {} {
  if {$::setup_repair_all_cells} {
    repair_timing -setup -setup_margin $::setup_margin
  } else {
    repair_setup_failing_paths $::setup_margin
  }
}

# repair on the routes' parasitics, then route again round the cells that moved. Setup repair here
# changes only the cells of paths that miss the margin: sizing all cells together before detailed
# routing upsized thousands of cells on paths that already met it (the run record on area recovery).
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_setup_on_routes
repair_hold_to_margin $hold_margin $setup_margin

# Hold cells can land on long wires, so the limits are repaired once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
detailed_placement
global_route -congestion_report_file build/groute/congestion.rpt

# The buffering above ignores timing and the new routes move critical wires, so setup is repaired once
# more on them, and then hold once more, since these repairs and the new routes take hold slack from
# some ends again. Only the nets that this touches are routed again. The limits follow without their
# margins, which on these routes would buffer hundreds of nets blind to timing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_setup_on_routes
repair_hold_to_margin $hold_margin $setup_margin
repair_design -max_wire_length $max_wire_length
buffer_bare_ports
detailed_placement
global_route -end_incremental

repair_antennas $diode_cell -ratio_margin $antenna_margin
# The repair places its cells without the pads of the padded cells: one buffer against an and2_0 broke
# npc.2. Legalize again with the pads, and route the nets of the cells that moved.
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(ERROR|WARNING) DPL.*$} $messages found]} {
  error "the placement is not legal: $found"
}
check_supply_pins

estimate_parasitics -global_routing
report_timing_figures build/groute/timing.rpt
report_design_area > build/groute/area.rpt

write_db $groute_db
