# Fill, the final database, its DEF and netlist, and timing on extracted wires

source flow/common.tcl

read_db $balance_db
set block [ord::get_db_block]

filler_placement $fill_cells
global_connect
check_supply_pins

utl::teeStringBegin
check_placement -verbose
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(ERROR|WARNING) DPL.*$} $messages found]} {
  error "the placement is not legal: $found"
}

write_db $final_db
write_def $final_def
write_verilog -remove_cells $physical_cells $final_netlist

# Timing at both corners in both modes, on wires extracted with the platform's rules. Sign-off extracts
# again with the kit's own rules, so these figures only guide the next run.
read_corner_views
set ::clock_tree_built 1
read_modes
set_wire_values
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef build/final/mouflon_trk.spef
read_spef build/final/mouflon_trk.spef
report_timing_figures build/final/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/final/electrical.rpt
report_design_area > build/final/area.rpt
